"""Reference model of the match candidate generator.

The model walks the positions of each block in order and applies, per
position, the table slot and the history slot rules of the specification.
Every state change in the design is defined by position numbers, so no cycle
timing is needed, and the records and counters come out bit for bit.
"""

from dataclasses import dataclass, field

BLOCK_BYTES = 4096
BLOCK_BEATS = 512
BEAT_BYTES = 8
LINE_BYTES = 32
BLOCK_LINES = BLOCK_BYTES // LINE_BYTES
WRITTEN_LINES = BLOCK_LINES - 1
BANKS = 6
QUEUE_DEPTH = 4
FORCE_SLOTS = 16
LANES = 4
TABLE_BYTES = (4, 5, 8)
EMPTY = 0xFFFF
CONFIG_RESET = 0x209
COUNTER_NAMES = (
    "positions",
    "records",
    "lookup_drops",
    "insert_drops",
    "verify_drops",
    "framing",
    "blocks",
)

# Largest offset that each value of CONFIG's window field allows
WINDOW_LIMITS = (BLOCK_BYTES - 1, 2047, 1023, 511)


# Window rule

def completing_beat(x, compare_bytes=32):
    normal = (x + compare_bytes - 1) >> 3
    tail = BLOCK_BEATS - 1 - (BLOCK_BYTES - 1 - x) // 10
    return min(normal, tail)


def window_bytes(x, compare_bytes=32):
    beat = completing_beat(x, compare_bytes)
    return min(compare_bytes, BEAT_BYTES * beat + BEAT_BYTES - x)


# Hashing

def rotate_left24(word, amount):
    amount %= 24
    return ((word << amount) | (word >> (24 - amount))) & 0xFFFFFF


def rotate_left8(byte, amount):
    return ((byte << amount) | (byte >> (8 - amount))) & 0xFF


def byte_word(byte):
    return (byte << 16) | ((rotate_left8(byte, 3) ^ 0xA5) << 8) | (rotate_left8(byte, 5) ^ 0x3C)


def table_hash(data, x, table):
    value = 0
    for i in range(TABLE_BYTES[table]):
        value ^= rotate_left24(byte_word(data[x + i]), 7 * i + 11 * table)
    return value


def table_address(value, table):
    bank = (((value >> 16) & 0xFF) * 6) >> 8
    if table == 0:
        row = value & 0x7F
    elif table == 1:
        row = 128 + (value & 0x3F)
    else:
        row = 192 + (value & 0x3F)
    tag = (value >> 8) & 0xF
    return bank, row, tag


def first4(entries):
    return (list(entries) + [EMPTY] * 4)[:4]


# Configuration and record

@dataclass(frozen=True)
class Config:
    enable: int = 1
    min_match: int = 4
    offset_cost: int = 4
    window: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(word & 1, (word >> 1) & 0x3F, (word >> 7) & 0xF, (word >> 11) & 3)

    @property
    def word(self):
        return (self.window << 11) | (self.offset_cost << 7) | (self.min_match << 1) | self.enable


RECORD_FIELDS = (
    ("position", 52, 12),
    ("literal", 44, 8),
    ("offset", 32, 12),
    ("length", 26, 6),
    ("match", 25, 1),
    ("first", 24, 1),
    ("last", 23, 1),
    ("block", 20, 3),
    ("candidates", 17, 3),
    ("lane", 13, 4),
    ("verify_drop", 9, 4),
    ("table_hit", 6, 3),
    ("lookup_drop", 3, 3),
    ("table_active", 0, 3),
)


def pack_record(fields):
    record = 0
    for name, low, width in RECORD_FIELDS:
        value = fields.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        record |= value << low
    return record


def unpack_record(record):
    return {name: (record >> low) & ((1 << width) - 1)
            for name, low, width in RECORD_FIELDS}


# Table banks

@dataclass
class Insert:
    table: int
    bank: int
    row: int
    full: bool
    entries: list


@dataclass
class QueueEntry:
    row: int
    full: bool
    entries: list
    fill_slot: int = -2


@dataclass
class Lookup:
    bank: int
    row: int
    tag: int
    won: bool = False
    bucket: list = field(default_factory=list)
    hits: list = field(default_factory=list)


class TableBanks:
    def __init__(self, queue_depth=QUEUE_DEPTH):
        self.queue_depth = queue_depth
        self.words = [[first4([]) for _ in range(256)] for _ in range(BANKS)]
        self.valid = [[False] * 256 for _ in range(BANKS)]
        self.queues = [[] for _ in range(BANKS)]
        self.staged = {}
        self.lookup_drops = 0
        self.insert_drops = 0

    def find(self, bank, row):
        for entry in self.queues[bank]:
            if entry.row == row:
                return entry
        return None

    def serve_head(self, bank, x):
        queue = self.queues[bank]
        if not queue:
            return
        head = queue[0]

        # data of a fill read in the previous slot is still arriving
        if head.fill_slot == x - 1:
            return

        if head.full:
            self.words[bank][head.row] = first4(head.entries)
            self.valid[bank][head.row] = True
            queue.pop(0)
        else:
            word = self.words[bank][head.row] if self.valid[bank][head.row] else []
            head.entries = first4(head.entries + list(word))
            head.full = True
            head.fill_slot = x

    def join(self, insert):
        queue = self.queues[insert.bank]
        entry = self.find(insert.bank, insert.row)
        if entry is not None:
            if insert.full:
                entry.entries = list(insert.entries)
                entry.full = True
            elif entry.full:
                entry.entries = first4(insert.entries + entry.entries)
            else:
                entry.entries = (insert.entries + entry.entries)[:4]
        elif len(queue) < self.queue_depth:
            queue.append(QueueEntry(insert.row, insert.full, list(insert.entries)))
        else:
            self.insert_drops += 1

    def view(self, x, table, lookup, word):
        entries = []
        for older in (x - 1, x - 2):
            for insert in self.staged.get(older, ()):
                if insert.table == table and insert.bank == lookup.bank and insert.row == lookup.row:
                    entries += insert.entries
                    if insert.full:
                        return first4(entries)

        entry = self.find(lookup.bank, lookup.row)
        if entry is not None:
            entries += entry.entries
            if entry.full:
                return first4(entries)

        if word is not None:
            entries += word
        return first4(entries)

    def slot(self, x, lookups):
        """Table slot of position x; lookups maps each active table to its Lookup."""

        # block start
        if x == 0:
            for bank in range(BANKS):
                self.valid[bank] = [False] * 256
                self.queues[bank] = []
            self.staged = {}

        # bank arbitration, table 2 first
        words = {}
        for bank in range(BANKS):
            contenders = [t for t in (2, 1, 0) if t in lookups and lookups[t].bank == bank]
            if not contenders:
                self.serve_head(bank, x)
                continue
            winner = lookups[contenders[0]]
            winner.won = True
            words[bank] = list(self.words[bank][winner.row]) if self.valid[bank][winner.row] else None
            self.lookup_drops += len(contenders) - 1

        # inserts of x-3 join, table 2 first
        for insert in self.staged.pop(x - 3, ()):
            self.join(insert)

        # buckets, hits and new inserts
        inserts = []
        for table in (2, 1, 0):
            if table not in lookups:
                continue
            lookup = lookups[table]
            entry = (lookup.tag << 12) | x
            if lookup.won:
                lookup.bucket = self.view(x, table, lookup, words[lookup.bank])
                lookup.hits = [e for e in lookup.bucket if e != EMPTY and e >> 12 == lookup.tag]
                inserts.append(Insert(table, lookup.bank, lookup.row, True, first4([entry] + lookup.bucket)))
            else:
                inserts.append(Insert(table, lookup.bank, lookup.row, False, [entry]))
        self.staged[x] = inserts
        return lookups


# History lanes

class HistoryLanes:
    def __init__(self):
        self.written = [[False] * BLOCK_LINES for _ in range(LANES)]
        self.forced_writes = 0
        self.macro_reads = 0
        self.lines_read = [set() for _ in range(LANES)]

    def slot(self, x, offsets):
        """History slot of position x; returns the lanes whose candidate is lost."""
        if x == 0:
            self.written = [[False] * BLOCK_LINES for _ in range(LANES)]

        forced = []
        for lane in range(LANES):
            written = self.written[lane]

            # macros this lane reads
            reads = set()
            self.lines_read[lane] = set()
            if lane < len(offsets):
                first_line = (x - offsets[lane]) >> 5
                for line in (first_line, first_line + 1):
                    if line < BLOCK_LINES and written[line]:
                        reads.add(line & 1)
                        self.lines_read[lane].add(line)
            self.macro_reads += len(reads)

            # due line
            if x < LINE_BYTES:
                continue
            line = (x - LINE_BYTES) >> 5
            if line >= WRITTEN_LINES or written[line]:
                continue
            last_slot = LINE_BYTES * line + LINE_BYTES + FORCE_SLOTS - 1
            assert x <= last_slot
            if (line & 1) not in reads:
                written[line] = True
            elif x == last_slot:
                written[line] = True
                forced.append(lane)
                self.forced_writes += 1
        return forced


# Rank

def match_length(data, x, offset, length_limit):
    source = x - offset
    length = 0
    while length < length_limit and data[source + length] == data[x + length]:
        length += 1
    return length


def held_match_length(data, x, offset, length_limit, lines_read, held_line):
    """Length when every line that the lane reads from its macros comes back as held_line."""
    source = x - offset
    length = 0
    while length < length_limit:
        byte = source + length
        line = byte >> 5
        value = held_line[byte & 31] if line in lines_read else data[byte]
        if value != data[x + length]:
            break
        length += 1
    return length


# Scan bypass of a history macro

def lane_fold(line, row, write):
    """Bypass registers of a lane collar: register 8g+b is the XOR over m of bit (b+m) mod 8 of byte g+8m,
    with the row on registers 5:0 and the write enable on register 6."""
    registers = 0
    for g in range(8):
        for b in range(8):
            bit = 0
            for m in range(4):
                bit ^= (line[g + 8 * m] >> ((b + m) % 8)) & 1
            registers |= bit << (8 * g + b)
    return registers ^ (row & 0x3F) ^ (write << 6)


def lane_unfold(registers):
    """Read data from bypass registers: bit b of byte k is register 8(k mod 8) + (b + k/8) mod 8."""
    line = bytearray(LINE_BYTES)
    for k in range(LINE_BYTES):
        for b in range(8):
            line[k] |= ((registers >> (8 * (k % 8) + (b + k // 8) % 8)) & 1) << b
    return bytes(line)


def rank(offsets, lengths, config):
    best_lane = None
    best_score = None
    for lane, (offset, length) in enumerate(zip(offsets, lengths)):
        if length < max(config.min_match, 1) or offset > WINDOW_LIMITS[config.window]:
            continue
        score = 8 * length - config.offset_cost * offset.bit_length()
        if best_score is None or score > best_score:
            best_lane = lane
            best_score = score
    return best_lane


# Stream

@dataclass
class Block:
    data: bytes
    beats: int
    framing: bool


def split_blocks(beats):
    """Cuts a list of (data, last) beats into blocks as the window unit does."""
    blocks = []
    data = bytearray()
    count = 0
    for word, last in beats:
        data += word.to_bytes(BEAT_BYTES, "little")
        count += 1
        if last or count == BLOCK_BEATS:
            blocks.append(Block(bytes(data), count, bool(last) and count < BLOCK_BEATS))
            data = bytearray()
            count = 0
    if count:
        blocks.append(Block(bytes(data), count, False))
    return blocks


def blocks_to_beats(blocks):
    """Beats of whole blocks, each given as bytes; a short block ends with in_last."""
    beats = []
    for data in blocks:
        assert len(data) % BEAT_BYTES == 0 and 0 < len(data) <= BLOCK_BYTES
        count = len(data) // BEAT_BYTES
        for b in range(count):
            word = int.from_bytes(data[BEAT_BYTES * b:BEAT_BYTES * b + BEAT_BYTES], "little")
            beats.append((word, b == count - 1))
    return beats


# Core

class Model:
    """held_line is for a bench that raises scan_mode for one cycle after each beat, in the history slot of
    the last position that the beat completes: that position reads every line that a lane takes from its
    macros as the bypass value held since the last access with scan_mode high."""

    def __init__(self, compare_bytes=32, queue_depth=QUEUE_DEPTH, held_line=None):
        assert 16 <= compare_bytes <= 32
        self.compare_bytes = compare_bytes
        self.tables = TableBanks(queue_depth)
        self.history = HistoryLanes()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.block_count = 0
        self.held_line = held_line
        self.held = False

    def position(self, data, x, config):
        w = window_bytes(x, self.compare_bytes)

        # hash
        lookups = {}
        for table in range(3):
            if w >= TABLE_BYTES[table]:
                lookups[table] = Lookup(*table_address(table_hash(data, x, table), table))

        # table slot
        self.tables.slot(x, lookups)

        # merge
        offsets = []
        for table in (2, 1, 0):
            if table in lookups:
                for entry in lookups[table].hits:
                    offset = x - (entry & 0xFFF)
                    if offset not in offsets:
                        offsets.append(offset)
        offsets = offsets[:LANES]

        # history slot
        forced = self.history.slot(x, offsets)

        # compare
        lengths = []
        for lane, offset in enumerate(offsets):
            if lane in forced:
                lengths.append(0)
            elif self.held:
                lengths.append(held_match_length(data, x, offset, w, self.history.lines_read[lane], self.held_line))
            else:
                lengths.append(match_length(data, x, offset, w))

        # rank
        lane = rank(offsets, lengths, config)
        fields = {
            "position": x,
            "literal": data[x],
            "first": int(x == 0),
            "last": int(x == BLOCK_BYTES - 1),
            "block": self.block_count % 8,
            "candidates": len(offsets),
            "verify_drop": sum(1 << i for i in forced),
            "table_hit": sum(1 << t for t in lookups if lookups[t].hits),
            "lookup_drop": sum(1 << t for t in lookups if not lookups[t].won),
            "table_active": sum(1 << t for t in lookups),
        }
        if lane is not None:
            fields.update(offset=offsets[lane], length=lengths[lane], match=1, lane=1 << lane)
        return pack_record(fields)

    def run_block(self, block, config):
        # The engine enable plays no part in the records. A block may run on a
        # value with it off, one that arrived after the block's beat 0.
        records = []
        self.counters["blocks"] += 1
        if block.framing:
            self.counters["framing"] += 1
        for x in range(BLOCK_BYTES):
            beat = completing_beat(x, self.compare_bytes)
            if beat >= block.beats:
                break
            last_of_beat = x == BLOCK_BYTES - 1 or completing_beat(x + 1, self.compare_bytes) != beat
            self.held = self.held_line is not None and last_of_beat
            records.append(self.position(block.data, x, config))
        self.block_count += 1

        self.counters["positions"] += len(records)
        self.counters["records"] += len(records)
        self.counters["lookup_drops"] = self.tables.lookup_drops
        self.counters["insert_drops"] = self.tables.insert_drops
        self.counters["verify_drops"] = self.history.forced_writes
        return records

    def run(self, beats, configs):
        """Records and counters for a stream of (data, last) beats after a core reset."""
        blocks = split_blocks(beats)
        assert len(configs) == len(blocks)
        records = []
        for block, config in zip(blocks, configs):
            records += self.run_block(block, config)
        return records, [self.counters[name] for name in COUNTER_NAMES]


# Memory test

MACROS = 14
BANK_WORDS = 256
BANK_BITS = 64
LINE_WORDS = 64
LINE_BITS = 256
TAG_LIMIT = 15
FAULT_KINDS = ("stuck_cell", "stuck_output", "address", "coupling")

# March C-: (direction, operations), with 0 and 1 the pattern and its inverse
MARCH = (
    ("up", "w0"),
    ("up", "r0", "w1"),
    ("up", "r1", "w0"),
    ("down", "r0", "w1"),
    ("down", "r1", "w0"),
    ("up", "r0"),
)


def macro_shape(macro):
    """(words, bits) of a macro by its fail bit: banks 0 to 5, then the lanes' even and odd macros."""
    assert 0 <= macro < MACROS
    return (BANK_WORDS, BANK_BITS) if macro < BANKS else (LINE_WORDS, LINE_BITS)


def macro_name(macro):
    if macro < BANKS:
        return f"bank {macro}"
    lane, odd = divmod(macro - BANKS, 2)
    return f"lane {lane} {'odd' if odd else 'even'}"


def test_word(address, bits, background, inverse):
    """Bit i of the word at address a is inverse ^ (background & (i[0] ^ a[0]))."""
    odd_bits = int("10" * (bits // 2), 2)
    word = odd_bits if background else 0
    if background and address & 1:
        word ^= (1 << bits) - 1
    return word ^ ((1 << bits) - 1 if inverse else 0)


@dataclass(frozen=True)
class Fault:
    macro: int
    kind: str
    address: int = 0
    bit: int = 0
    value: int = 0
    other_address: int = 0
    other_bit: int = 0


class FaultyMacro:
    """A macro's words with at most one fault, as the bench's macro models give it."""

    def __init__(self, words, bits, fault=None):
        self.words = [0] * words
        self.bits = bits
        self.fault = fault

    def reached(self, address):
        fault = self.fault
        if fault and fault.kind == "address" and address == fault.address:
            return fault.other_address
        return address

    def write(self, address, word):
        fault = self.fault
        if fault and fault.kind == "coupling" and address == fault.address:
            if (word ^ self.words[address]) >> fault.bit & 1:
                self.words[fault.other_address] ^= 1 << fault.other_bit
        self.words[self.reached(address)] = word

    def read(self, address):
        word = self.words[self.reached(address)]
        fault = self.fault
        if fault and (fault.kind == "stuck_output" or fault.kind == "stuck_cell" and address == fault.address):
            word = word & ~(1 << fault.bit) | fault.value << fault.bit
        return word


def march_fails(fault=None, macro=None):
    """True when March C- over both backgrounds finds a read that differs from its pattern."""
    macro = fault.macro if fault else macro
    words, bits = macro_shape(macro)
    memory = FaultyMacro(words, bits, fault)
    for background in (0, 1):
        for direction, *operations in MARCH:
            order = range(words) if direction == "up" else range(words - 1, -1, -1)
            for address in order:
                for operation in operations:
                    expected = test_word(address, bits, background, operation[1] == "1")
                    if operation[0] == "w":
                        memory.write(address, expected)
                    elif memory.read(address) != expected:
                        return True
    return False


def march_cycles():
    """Access cycles of a run: the bank sweep, which holds the lanes' accesses."""
    return 2 * sum(len(operations) for _, *operations in MARCH) * BANK_WORDS


@dataclass
class MemoryTest:
    """Run tag, start decision and MBIST_STATUS, with no cycle timing.

    held is the tag the core last acted on, None from a core reset until its
    first configuration. The ring node's tag is what MBIST_CONTROL reads.
    """
    ring_tag: int = 0
    held: int = None
    busy: bool = False
    done: bool = False
    refused: bool = False
    fails: int = 0

    def start(self):
        self.ring_tag = self.ring_tag % TAG_LIMIT + 1

    def ring_reset(self):
        self.ring_tag = 0

    def core_reset(self):
        self.held = None
        self.busy = self.done = self.refused = False
        self.fails = 0

    def decide(self, enable, in_flight=False):
        """The core takes a configuration carrying the ring's tag. True when a run starts."""
        tag = self.ring_tag
        if self.busy or tag == self.held:
            return False
        if self.held is None or tag == 0:
            self.held = tag
            self.done = self.refused = False
            self.fails = 0
            return False
        self.held = tag
        self.fails = 0
        self.done = False
        if enable or in_flight:
            self.refused = True
            return False
        self.busy = True
        self.refused = False
        return True

    def finish(self, faults=()):
        assert self.busy
        self.busy = False
        self.done = True
        for fault in faults:
            if march_fails(fault):
                self.fails |= 1 << fault.macro

    @property
    def status(self):
        """MBIST_STATUS as the ring node shows it once the core's copy has come back."""
        tag = self.held or 0
        busy = self.busy or tag != self.ring_tag
        return tag << 20 | self.refused << 18 | self.done << 17 | busy << 16 | self.fails

    @property
    def passed(self):
        return self.held == self.ring_tag != 0 and self.done and not self.refused and not self.fails
