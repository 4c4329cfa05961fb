#!/usr/bin/env python3
"""Testbench cases from the reference model, written to tests/cases."""

import argparse
import re
import random
import sys
import time
from dataclasses import replace
from pathlib import Path

from mcg_model import (
    BANKS, BLOCK_BYTES, BLOCK_LINES, COUNTER_NAMES, FAULT_KINDS, LINE_BITS, LINE_BYTES, LINE_WORDS,
    MACROS, TABLE_BYTES, WINDOW_LIMITS, Config, Fault, MemoryTest, Model, blocks_to_beats, byte_word,
    lane_fold, lane_unfold, macro_name, macro_shape, rotate_left8, rotate_left24, table_address,
    table_hash, test_word, unpack_record,
)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Chosen with the model because most phrases of ten bytes or more leave some
# phase whose bank queue fills, so that one table stops hitting there.
WORKLOAD_PHRASE = b"power for, "
WORKLOAD_HIT_SHARE = 0.98
LETTERS = b"abcdefghijklmnopqrstuvwxyz"
TEXT_BYTES = LETTERS + LETTERS.upper() + b"0123456789 ,.;:-'()"
WORDS = (
    "the a of to and in is for on with page block host flash write read queue "
    "engine record match table hash window byte offset length rank power clock "
    "ring data lane line bank entry word sector erase program status command "
    "buffer channel die plane controller error retry map cache"
).split()


# Stream builders

def repeated(unit, size=BLOCK_BYTES, start=0):
    count = (start + size) // len(unit) + 2
    return (unit * count)[start:start + size]


def random_bytes(generator, size):
    return bytes(generator.randrange(256) for _ in range(size))


def mixed_text(seed, size=BLOCK_BYTES):
    """Words, numbers and copies of earlier text, so offsets and lengths vary."""
    generator = random.Random(seed)
    text = bytearray()
    while len(text) < size:
        roll = generator.random()
        if roll < 0.12 and len(text) > 256:
            length = generator.randint(6, 48)
            start = generator.randrange(len(text) - length)
            text += text[start:start + length]
        elif roll < 0.22:
            text += str(generator.randrange(10 ** generator.randint(1, 6))).encode()
        else:
            text += generator.choice(WORDS).encode()
        text += generator.choice([b" ", b" ", b" ", b", ", b". ", b"\n"])
    return bytes(text[:size])


def bank_collision(pattern):
    data = repeated(pattern, len(pattern) + 8)
    for phase in range(len(pattern)):
        banks = [table_address(table_hash(data, phase, t), t)[0] for t in range(3)]
        if len(set(banks)) < 3:
            return True
    return False


def periodic_pattern(period):
    """First seeded pattern of lowercase letters in which two tables share a bank."""
    generator = random.Random(period)
    while True:
        pattern = bytes(generator.choice(LETTERS) for _ in range(period))
        if bank_collision(pattern):
            return pattern


class FastHash:
    """Table hashes from per-byte terms, for the byte-by-byte searches."""

    def __init__(self):
        self.terms = [[[rotate_left24(byte_word(b), 7 * i + 11 * t)
                        for b in range(256)] for i in range(8)] for t in range(3)]

    def value(self, data, x, table, count=None):
        value = 0
        for i in range(TABLE_BYTES[table] if count is None else count):
            value ^= self.terms[table][i][data[x + i]]
        return value

    @staticmethod
    def bank(value):
        return (((value >> 16) & 0xFF) * 6) >> 8


def conflict_text(seed, size=BLOCK_BYTES):
    """Text chosen byte by byte so that the tables of each position share a bank.

    Byte y completes the 5-byte hash of y-4 and the 8-byte hash of y-7, so it
    is chosen to put them on the bank of the 4-byte hash of the same position.
    A third term keeps a byte for y+1 that can do the same for y-3, and a
    small one puts neighbouring positions on one bank, which fills queues.
    """
    fast = FastHash()
    reach = [{fast.bank((top << 16) ^ fast.terms[1][4][c]) for c in TEXT_BYTES} for top in range(256)]
    generator = random.Random(seed)
    text = bytearray()
    for y in range(size):
        choices = list(TEXT_BYTES)
        generator.shuffle(choices)
        best, best_score = None, -1
        for choice in choices:
            text.append(choice)
            score = 0
            if y >= 4 and fast.bank(fast.value(text, y - 4, 1)) == fast.bank(fast.value(text, y - 4, 0)):
                score += 4
            if y >= 7 and fast.bank(fast.value(text, y - 7, 2)) == fast.bank(fast.value(text, y - 7, 0)):
                score += 2
            if y >= 3:
                bank = fast.bank(fast.value(text, y - 3, 0))
                if bank in reach[(fast.value(text, y - 3, 1, 4) >> 16) & 0xFF]:
                    score += 4
                if y >= 4 and bank == fast.bank(fast.value(text, y - 4, 0)):
                    score += 1
            text.pop()
            if score > best_score:
                best, best_score = choice, score
        text.append(best)
    return bytes(text)


# Cases

def case_workload():
    blocks = [repeated(WORKLOAD_PHRASE, start=k * BLOCK_BYTES) for k in range(4)]
    return blocks, [Config()] * 4


def case_random():
    generator = random.Random(2)
    return [random_bytes(generator, BLOCK_BYTES) for _ in range(2)], [Config()] * 2


def case_conflict():
    return [conflict_text(31), conflict_text(32)], [Config()] * 2


def case_periods():
    return [repeated(periodic_pattern(p)) for p in (1, 2, 3, 8)], [Config()] * 4


def case_long_offset():
    generator = random.Random(5)
    return [repeated(random_bytes(generator, 1024)) for _ in range(2)], [Config()] * 2


# The reset and isolation runs take block 1's configuration, so its window
# of 511 bytes rides through every reset, and block 2 changes it to 2,047.
def case_config_change():
    blocks = [mixed_text(61), mixed_text(62), mixed_text(63)]
    return blocks, [Config(), Config(1, 6, 9, 3), Config(1, 3, 0, 1)]


def case_framing():
    blocks = [mixed_text(71), mixed_text(72)[:201 * 8], mixed_text(73)]
    return blocks, [Config()] * 3


# Block 2 runs on a value with the engine off, which the bench has arrive
# after its beat 0 and before its first position, and block 3 waits until
# the engine is on again. The two blocks before it set the bench's timing.
ENGINE_OFF = Config(0, 3, 5)


def case_engine_off():
    blocks = [mixed_text(seed) for seed in (91, 92, 93, 94)]
    return blocks, [Config(), Config(), ENGINE_OFF, Config()]


def engine_off_findings(configs, records, enabled_records):
    """A block that ran on CONFIG's reset value instead of its own must show in its records."""
    problems = []
    for block, config in enumerate(configs):
        if config.enable:
            continue
        changed = sum(record != other for record, other in zip(records, enabled_records)
                      if unpack_record(record)["block"] == block)
        if not changed:
            problems.append(f"engine_off block {block}: {config.word:03x} gives the records of {Config().word:03x}")
    return problems


# Over two letters every 4-byte string comes back within a few dozen bytes
# with another byte after it, so table 0 often holds a candidate alone. Its
# rows then meet the head write of their bank in the same slot, and the
# record shows whether that slot's insert was kept.
def case_two_letters():
    generator = random.Random(0)
    return [bytes(generator.choice(b"ab") for _ in range(BLOCK_BYTES))], [Config()]


# Window case. Each plant (x, offset, length) repeats the first bytes of a
# random phrase at x from x - offset. A filler of one repeated byte floods
# only its own buckets, so the phrases keep their table entries across the
# block. Every x lies past position 2,200, after the bench's mid-block
# write of the next block's configuration, so a write that acted at once
# would show.
WINDOW_FILLER = 0x2E
PHRASE_BYTES = 24
NEAR_BYTES = 4
WINDOW_POSITION = 3100
NEAR_OFFSET = 150


def planted_block(seed, plants):
    generator = random.Random(seed)
    data = bytearray([WINDOW_FILLER] * BLOCK_BYTES)
    taken = []
    for x, offset, length in plants:
        source = x - offset
        spans = [(source, source + length)]
        if data[x] == WINDOW_FILLER:
            data[x:x + PHRASE_BYTES] = bytes(generator.randrange(WINDOW_FILLER + 1, 256) for _ in range(PHRASE_BYTES))
            spans.append((x, x + PHRASE_BYTES))
        for low, high in spans:
            assert all(high < start or end < low for start, end in taken), (x, offset)
            taken.append((low, high))
        data[source:source + length] = data[x:x + length]

        # the earlier copy ends with its own bytes
        if data[source + length] == data[x + length]:
            data[source + length] ^= 0xFF
    return bytes(data)


def bound_plants(window, far_offset):
    """Offsets at and one past the bound, and a far candidate beside a near one at WINDOW_POSITION."""
    bound = WINDOW_LIMITS[window]
    return [(2300, bound, PHRASE_BYTES), (2700, bound + 1, PHRASE_BYTES),
            (WINDOW_POSITION, far_offset, PHRASE_BYTES),
            (WINDOW_POSITION, NEAR_OFFSET, NEAR_BYTES)]


WHOLE_BLOCK_PLANTS = [
    (2200, 2047, PHRASE_BYTES), (2400, 2048, PHRASE_BYTES),
    (2600, 1023, PHRASE_BYTES), (2800, 1024, PHRASE_BYTES),
    (3000, 511, PHRASE_BYTES), (3200, 512, PHRASE_BYTES),
    (3600, 3000, PHRASE_BYTES), (3600, NEAR_OFFSET, NEAR_BYTES),
]


def case_window():
    blocks = [planted_block(81, bound_plants(1, 2600)),
              planted_block(82, bound_plants(2, 1600)),
              planted_block(83, bound_plants(3, 1000)),
              planted_block(84, WHOLE_BLOCK_PLANTS)]
    return blocks, [Config(window=1), Config(window=2), Config(window=3), Config()]


def window_findings(name, configs, records, whole_records):
    """What the windows of a case show, against the same stream with window 0 everywhere."""
    problems = []
    for block, config in enumerate(configs):
        limit = WINDOW_LIMITS[config.window]
        windowed = {}
        whole = {}
        for record, other in zip(records, whole_records):
            fields = unpack_record(record)
            if fields["block"] == block:
                windowed[fields["position"]] = fields
                whole[fields["position"]] = unpack_record(other)
        offsets = {f["offset"] for f in windowed.values() if f["match"]}
        whole_offsets = {f["offset"] for f in whole.values() if f["match"]}
        changed = sum(windowed[x] != whole[x] for x in windowed)
        if max(offsets, default=0) > limit:
            problems.append(f"{name} block {block}: a match past the window's {limit} bytes")
        if config.window and not changed:
            problems.append(f"{name} block {block}: window {config.window} changes no record")
        if name != "window":
            continue

        # the window case must show each bound, and the far candidate beside the near one
        if config.window:
            if limit not in offsets or limit + 1 not in whole_offsets:
                problems.append(f"window block {block}: offsets {limit} and {limit + 1} not both seen")

            # lanes are one-hot: the far candidate in lane 0, the near one in lane 1
            beside = [x for x in range(WINDOW_POSITION - 4, WINDOW_POSITION + 1)
                      if (windowed[x]["lane"], windowed[x]["offset"]) == (2, NEAR_OFFSET)
                      and whole[x]["lane"] == 1 and whole[x]["offset"] > limit]
            if not beside:
                problems.append(f"window block {block}: no position near {WINDOW_POSITION} takes the near "
                                f"candidate in lane 1 beside a far one in lane 0")
        else:
            missing = {2047, 2048, 1023, 1024, 511, 512, 3000} - offsets
            if missing:
                problems.append(f"window block {block}: offsets {sorted(missing)} not seen with window 0")
    return problems
# Scan bypass cases

# A zero line with one bit set, sent over and over. With scan_mode high a lane
# reads the fold of the line behind its window, which here is the line itself,
# so most of what it reads is zero like the stream and the lengths are long.
# The bit sits in the fold's register 44 (bit 6 of byte 21) or 53 (bit 5 of
# byte 6), and the bench predicts each length from the fold.
def one_bit_line(byte, bit):
    line = bytearray(LINE_BYTES)
    line[byte] = 1 << bit
    return repeated(bytes(line))


def case_one_bit():
    return [one_bit_line(21, 6), one_bit_line(6, 5)], [Config(1, 1, 0)] * 2


# A memory test run with scan_mode high leaves every lane collar holding the
# fold of its last access, the checkerboard read of row 63.
def held_bypass_line():
    pattern = test_word(LINE_WORDS - 1, LINE_BITS, 1, 0).to_bytes(LINE_BYTES, "little")
    return lane_unfold(lane_fold(pattern, LINE_WORDS - 1, 0))


def rotate_right8(byte, amount):
    return rotate_left8(byte, 8 - amount % 8)


# Lines whose bytes 16 to 31 repeat, so that position 32D+16 finds the same
# bytes at offsets 32, 64, 96 and 128, one in each lane. Bytes 8 to 15 are
# chosen so that a fresh read of the fourth lane, which takes line D-4 from
# its macros while line D-1 is on their write data, unfolds to exactly those
# 16 bytes. The value held after the memory test matches none of them.
HELD_BYTES = bytes([0x5A, 0x17, 0xC3, 0x2E, 0x91, 0x6B, 0xF4, 0x08])


def held_lines(seed):
    generator = random.Random(seed)
    data = bytearray()
    for line_index in range(BLOCK_LINES):
        line = bytearray(LINE_BYTES)
        for g in range(8):
            line[g] = generator.randrange(256)
            line[16 + g] = HELD_BYTES[g]
            line[24 + g] = rotate_right8(HELD_BYTES[g], 1)
        row = ((line_index + 1 - 4) >> 1) & 0x3F
        for g in range(8):
            target = rotate_left8(HELD_BYTES[g], 2) ^ (row if g == 0 else 0)
            rest = line[g] ^ rotate_right8(HELD_BYTES[g], 2) ^ rotate_right8(HELD_BYTES[g], 4)
            line[8 + g] = rotate_left8(target ^ rest, 1)
        data += line
    return bytes(data)


def case_held_bypass():
    return [held_lines(81)], [Config(1, 1, 0)]


CASES = {
    "workload": case_workload,
    "random": case_random,
    "conflict": case_conflict,
    "periods": case_periods,
    "long_offset": case_long_offset,
    "config_change": case_config_change,
    "framing": case_framing,
    "two_letters": case_two_letters,
    "window": case_window,
    "one_bit": case_one_bit,
    "held_bypass": case_held_bypass,
    "engine_off": case_engine_off,
}

MODEL_OPTIONS = {
    "held_bypass": {"held_line": held_bypass_line()},
}


# Memory test runs, one after another from bring-up

def memory_test_runs():
    """(engine enable at the start, fault or None) for each run of the memory test case."""
    generator = random.Random(14)
    runs = [(0, None), (1, None), (0, None)]

    # each kind in one bank and one history macro
    for macro in (2, BANKS + 5):
        words, bits = macro_shape(macro)
        for kind in FAULT_KINDS:
            if kind == "stuck_output":
                continue
            address = generator.randrange(words)
            other = (address + 1 + generator.randrange(words - 1)) % words
            fault = Fault(macro, kind, address, generator.randrange(bits), generator.randrange(2),
                          other, generator.randrange(bits))
            runs.append((0, fault))

    # a stuck read data bit in every macro
    for macro in range(MACROS):
        bits = macro_shape(macro)[1]
        runs.append((0, Fault(macro, "stuck_output", bit=generator.randrange(bits), value=macro & 1)))
    runs.append((0, None))
    return runs


def memory_test_lines(runs):
    """One line a run: {4'b0, enable, kind, macro, address, bit, value, other address, other bit, MBIST_STATUS}."""
    test = MemoryTest()
    lines = []

    # bring-up: the core's first configuration carries the ring's tag 0
    test.decide(0)
    for enable, fault in runs:
        test.start()
        if test.decide(enable):
            test.finish([fault] if fault else [])
        kind = FAULT_KINDS.index(fault.kind) + 1 if fault else 0
        fault = fault or Fault(0xFF, "none")
        lines.append(f"0{enable:x}{kind:x}{fault.macro:02x}{fault.address:02x}{fault.bit:02x}{fault.value:x}"
                     f"{fault.other_address:02x}{fault.other_bit:02x}{test.status:08x}")
    return lines


def memory_test_summary(runs, lines):
    for (enable, fault), line in zip(runs, lines):
        status = int(line[-8:], 16)
        what = "engine enabled" if enable else "clean" if fault is None else \
            f"{fault.kind} in {macro_name(fault.macro)}"
        print(f"  {what:34s} MBIST_STATUS {status:08x}")


# Files

def case_files(beats, configs, records, counters):
    return {
        "stream": [f"{(last << 64) | word:018x}" for word, last in beats],
        "records": [f"{record:016x}" for record in records],
        "config": [f"{config.word:04x}" for config in configs],
        "counts": [f"{value:08x}" for value in counters],
    }


def hit_share(records):
    """Share of positions past each block's first 64 at which every active table hits."""
    fields = [unpack_record(r) for r in records]
    counted = [f for f in fields if f["position"] >= 64 and f["table_active"]]
    return sum(f["table_hit"] == f["table_active"] for f in counted) / len(counted)


def summary_line(name, records, counters):
    matches = sum((r >> 25) & 1 for r in records)
    values = dict(zip(COUNTER_NAMES, counters))
    return (f"{name:14s} {len(records):7d} {matches:7d} {values['lookup_drops']:7d} "
            f"{values['insert_drops']:7d} {values['verify_drops']:7d} {hit_share(records):8.3f}")


def package_compare_bytes():
    # The RTL's package holds the one value of COMPARE_BYTES
    package = CASES_DIRECTORY.parent.parent / "rtl" / "mcg_pkg.sv"
    found = re.search(r"parameter\s+int\s+COMPARE_BYTES\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise SystemExit(f"no COMPARE_BYTES in {package}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compare-bytes", type=int, default=package_compare_bytes(),
                        help="COMPARE_BYTES, 16 to 32 (default: the RTL package's)")
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY, help="case directory")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to build")
    args = parser.parse_args()
    if not 16 <= args.compare_bytes <= 32:
        parser.error("COMPARE_BYTES must be 16 to 32")
    for name in args.cases:
        if name not in CASES:
            parser.error(f"no case {name}, choose from {', '.join(CASES)}")

    start = time.time()
    failures = 0
    print(f"{'case':14s} {'records':>7s} {'matches':>7s} {'lookup':>7s} {'insert':>7s} {'verify':>7s} {'all hit':>8s}")
    for name in args.cases:
        blocks, configs = CASES[name]()
        beats = blocks_to_beats(blocks)
        records, counters = Model(args.compare_bytes, **MODEL_OPTIONS.get(name, {})).run(beats, configs)
        print(summary_line(name, records, counters))

        # the same stream with window 0, which changes only rank's choice
        if any(config.window for config in configs):
            whole_configs = [replace(config, window=0) for config in configs]
            whole_records, _ = Model(args.compare_bytes).run(beats, whole_configs)
            for problem in window_findings(name, configs, records, whole_records):
                print(problem)
                failures += 1

        # a block with the engine off must not give the records of the reset value
        if not all(config.enable for config in configs):
            enabled_configs = [config if config.enable else Config() for config in configs]
            enabled_records, _ = Model(args.compare_bytes).run(beats, enabled_configs)
            for problem in engine_off_findings(configs, records, enabled_records):
                print(problem)
                failures += 1

        # the workload must keep every table busy
        if name == "workload" and hit_share(records) < WORKLOAD_HIT_SHARE:
            print(f"workload: every table hits at only {hit_share(records):.3f} of positions")
            failures += 1

        for kind, lines in case_files(beats, configs, records, counters).items():
            path = args.out / f"{name}.{kind}.hex"
            text = "\n".join(lines) + "\n"
            if not args.check:
                args.out.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
            elif not path.exists() or path.read_text() != text:
                print(f"{path} differs from the model")
                failures += 1

    # memory test runs
    runs = memory_test_runs()
    lines = memory_test_lines(runs)
    memory_test_summary(runs, lines)
    path = args.out / "memory_test.runs.hex"
    text = "\n".join(lines) + "\n"
    if not args.check:
        path.write_text(text)
    elif not path.exists() or path.read_text() != text:
        print(f"{path} differs from the model")
        failures += 1

    print(f"{time.time() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
