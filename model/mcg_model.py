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

    @classmethod
    def from_word(cls, word):
        return cls(word & 1, (word >> 1) & 0x3F, (word >> 7) & 0xF)

    @property
    def word(self):
        return (self.offset_cost << 7) | (self.min_match << 1) | self.enable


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

    def slot(self, x, offsets):
        """History slot of position x; returns the lanes whose candidate is lost."""
        if x == 0:
            self.written = [[False] * BLOCK_LINES for _ in range(LANES)]

        forced = []
        for lane in range(LANES):
            written = self.written[lane]

            # macros this lane reads
            reads = set()
            if lane < len(offsets):
                first_line = (x - offsets[lane]) >> 5
                for line in (first_line, first_line + 1):
                    if line < BLOCK_LINES and written[line]:
                        reads.add(line & 1)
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


def rank(offsets, lengths, config):
    best_lane = None
    best_score = None
    for lane, (offset, length) in enumerate(zip(offsets, lengths)):
        if length < max(config.min_match, 1):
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
    def __init__(self, compare_bytes=32, queue_depth=QUEUE_DEPTH):
        assert 16 <= compare_bytes <= 32
        self.compare_bytes = compare_bytes
        self.tables = TableBanks(queue_depth)
        self.history = HistoryLanes()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.block_count = 0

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
            lengths.append(0 if lane in forced else match_length(data, x, offset, w))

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
        assert config.enable, "a block starts only with the engine enabled"
        records = []
        self.counters["blocks"] += 1
        if block.framing:
            self.counters["framing"] += 1
        for x in range(BLOCK_BYTES):
            if completing_beat(x, self.compare_bytes) >= block.beats:
                break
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
