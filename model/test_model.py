"""Hand-worked examples from the specification."""

import unittest
from collections import Counter

from mcg_model import (
    EMPTY, MACROS, Config, Fault, HistoryLanes, Lookup, MemoryTest, Model, TableBanks,
    blocks_to_beats, completing_beat, held_match_length, lane_fold, lane_unfold, macro_shape,
    march_cycles, march_fails, pack_record, rank, table_address, table_hash, test_word,
    unpack_record, window_bytes,
)


def lookups_of(*requests):
    return {table: Lookup(bank, row, tag) for table, bank, row, tag in requests}


class WindowRule(unittest.TestCase):
    def test_block_end(self):
        self.assertEqual(completing_beat(4095), 511)
        self.assertEqual(window_bytes(4095), 1)
        self.assertEqual(window_bytes(4092), 4)

    def test_tail_rule_start(self):
        # both rules give beat 492 here, and the tail rule first shortens a window at 3945
        self.assertEqual(completing_beat(3905), 492)
        self.assertEqual(completing_beat(3906), 492)
        self.assertEqual(window_bytes(3906), 32)
        self.assertEqual(min(x for x in range(4096) if window_bytes(x) < 32), 3945)
        self.assertEqual(window_bytes(3945), 31)

    def test_windows_per_beat(self):
        for compare_bytes in (16, 24, 32):
            per_beat = Counter(completing_beat(x, compare_bytes) for x in range(4096))
            self.assertEqual(max(per_beat.values()), 10)
            self.assertEqual(per_beat[200], 8)
        self.assertEqual(completing_beat(0), 3)
        self.assertEqual(completing_beat(0, 16), 1)


class Hashing(unittest.TestCase):
    def test_zero_bytes(self):
        # word 0x00A53C rotated by 0, 7, 14 and 21
        expected = 0x00A53C ^ 0x529E00 ^ 0x4F0029 ^ 0x8014A7
        data = bytes(8)
        self.assertEqual(table_hash(data, 0, 0), expected)
        self.assertEqual(table_address(expected, 0), ((0x9D * 6) >> 8, expected & 0x7F, (expected >> 8) & 0xF))


    def test_full_rank(self):
        # Every hash bit must depend on the window, or tables lose buckets
        for table, length in enumerate((4, 5, 8)):
            base = table_hash(bytes(8), 0, table)
            rows = []
            for i in range(length):
                for bit in range(8):
                    data = bytearray(8)
                    data[i] = 1 << bit
                    rows.append(table_hash(bytes(data), 0, table) ^ base)
            rank = 0
            for bit in range(24):
                pivot = next((row for row in rows if row >> bit & 1), None)
                if pivot is None:
                    continue
                rows = [row ^ pivot if row >> bit & 1 else row for row in rows if row is not pivot]
                rank += 1
            self.assertEqual(rank, 24)


class Tables(unittest.TestCase):
    def test_list_insert_seen_by_next_position(self):
        banks = TableBanks()

        # position 0: table 0 loses bank 1 to table 2
        first = banks.slot(0, lookups_of((2, 1, 200, 7), (0, 1, 5, 3)))
        self.assertTrue(first[2].won)
        self.assertFalse(first[0].won)
        self.assertEqual(banks.lookup_drops, 1)

        # position 1: table 0 wins and sees the list of position 0
        second = banks.slot(1, lookups_of((0, 1, 5, 3)))
        self.assertTrue(second[0].won)
        self.assertEqual(second[0].bucket, [0x3000, EMPTY, EMPTY, EMPTY])
        self.assertEqual(second[0].hits, [0x3000])

    def test_view_order(self):
        banks = TableBanks()

        # two dropped lookups, then one that wins and sees both lists, newest first
        banks.slot(0, lookups_of((2, 1, 200, 7), (0, 1, 5, 3)))
        banks.slot(1, lookups_of((2, 1, 201, 7), (0, 1, 5, 3)))
        third = banks.slot(2, lookups_of((0, 1, 5, 3)))
        self.assertEqual(third[0].bucket, [0x3001, 0x3000, EMPTY, EMPTY])

    def test_no_merge_into_written_entry(self):
        banks = TableBanks()

        # position 0's bucket is written in slot 4, where position 1's insert joins
        banks.slot(0, lookups_of((0, 3, 7, 0)))
        second = banks.slot(1, lookups_of((0, 3, 7, 0)))
        self.assertEqual(second[0].bucket, [0x0000, EMPTY, EMPTY, EMPTY])
        for x in (2, 3, 4):
            banks.slot(x, {})
        self.assertEqual(banks.words[3][7], [0x0000, EMPTY, EMPTY, EMPTY])
        self.assertEqual(len(banks.queues[3]), 1)
        self.assertEqual(banks.queues[3][0].entries, [0x0001, 0x0000, EMPTY, EMPTY])

    def test_queue_full_drop(self):
        banks = TableBanks()

        # every table of every position on bank 0, so the queue never drains
        for x in range(5):
            banks.slot(x, lookups_of((2, 0, 192 + x, 1), (1, 0, 128 + x, 1), (0, 0, x, 1)))
        self.assertEqual(banks.lookup_drops, 10)

        # slot 3 takes three entries of position 0, slot 4 one of position 1
        self.assertEqual(len(banks.queues[0]), 4)
        self.assertEqual(banks.insert_drops, 2)
        self.assertEqual([entry.row for entry in banks.queues[0]], [192, 128, 0, 193])

    def test_fill_read_then_idle_then_write(self):
        banks = TableBanks()

        # position 0 loses bank 2, so its table 0 insert is a list
        banks.slot(0, lookups_of((2, 2, 192, 0), (0, 2, 9, 4)))
        banks.slot(1, {})
        banks.slot(2, {})

        # both join in slot 3, behind them come write, fill read, idle and write
        banks.slot(3, {})
        self.assertFalse(banks.queues[2][1].full)
        banks.slot(4, {})
        self.assertTrue(banks.valid[2][192])
        banks.slot(5, {})
        self.assertTrue(banks.queues[2][0].full)
        banks.slot(6, {})
        self.assertFalse(banks.valid[2][9])
        banks.slot(7, {})
        self.assertEqual(banks.words[2][9], [0x4000, EMPTY, EMPTY, EMPTY])
        self.assertEqual(banks.queues[2], [])


class History(unittest.TestCase):
    def test_forced_write(self):
        lanes = HistoryLanes()

        # lane 0 reads lines 0 and 1 from slot 65 on, so line 2 is forced at 111
        forced = {}
        for x in range(120):
            offsets = [x] if x >= 64 else []
            forced[x] = lanes.slot(x, offsets)
        self.assertEqual(forced[111], [0])
        self.assertEqual(sum(len(lost) for lost in forced.values()), 1)
        self.assertTrue(lanes.written[0][2])
        self.assertTrue(lanes.written[1][2])


class Records(unittest.TestCase):
    def test_config_reset(self):
        self.assertEqual(Config.from_word(0x209), Config(1, 4, 4))
        self.assertEqual(Config(1, 6, 9).word, 0x48D)

    def test_window_field(self):
        # bits 12:11, so a window of 3 on the reset value reads 0x1A09
        self.assertEqual(Config(window=3).word, 0x1A09)
        self.assertEqual(Config.from_word(0x1209), Config(window=2))
        self.assertEqual(Config.from_word(0xFFFF).window, 3)

    def test_window_bounds(self):
        # each bound allowed, one byte past it not
        for window, bound in ((1, 2047), (2, 1023), (3, 511)):
            config = Config(window=window)
            self.assertEqual(rank([bound], [16], config), 0)
            self.assertIsNone(rank([bound + 1], [16], config))
        self.assertEqual(rank([4095], [16], Config()), 0)

    def test_far_candidate_keeps_its_lane(self):
        # the far one would win on score, but the near one in lane 1 is taken
        self.assertEqual(rank([600, 100], [16, 4], Config()), 0)
        self.assertEqual(rank([600, 100], [16, 4], Config(window=3)), 1)

    def test_fields(self):
        record = pack_record({"position": 4095, "literal": 0x41, "last": 1, "block": 5, "table_hit": 4})
        self.assertEqual(record, 0xFFF4100000D00100)
        self.assertEqual(unpack_record(record)["block"], 5)

    def test_period_one(self):
        records, counters = Model().run(blocks_to_beats([b"a" * 4096]), [Config()])
        self.assertEqual(len(records), 4096)
        middle = unpack_record(records[100])
        self.assertEqual(middle["match"], 1)
        self.assertEqual(middle["offset"], 1)
        self.assertEqual(middle["length"], 32)
        self.assertEqual(unpack_record(records[4095])["table_active"], 0)

    def test_framing(self):
        blocks = [b"x" * 4096, b"y" * 1608, b"z" * 4096]
        records, counters = Model().run(blocks_to_beats(blocks), [Config()] * 3)
        self.assertEqual(len(records), 4096 + 1577 + 4096)
        self.assertEqual(counters[5:], [1, 3])
        self.assertEqual(unpack_record(records[4096 + 1576])["position"], 1576)
        self.assertEqual(unpack_record(records[4096 + 1577])["block"], 2)


class MemoryTestRuns(unittest.TestCase):
    def test_pattern(self):
        self.assertEqual(test_word(0, 64, 0, 0), 0)
        self.assertEqual(test_word(0, 64, 0, 1), (1 << 64) - 1)
        # checkerboard: odd bits set at even addresses, even bits at odd ones
        self.assertEqual(test_word(4, 64, 1, 0), 0xAAAA_AAAA_AAAA_AAAA)
        self.assertEqual(test_word(5, 64, 1, 0), 0x5555_5555_5555_5555)
        self.assertEqual(test_word(5, 64, 1, 1), 0xAAAA_AAAA_AAAA_AAAA)

    def test_length(self):
        self.assertEqual(march_cycles(), 5120)
        self.assertEqual(macro_shape(5), (256, 64))
        self.assertEqual(macro_shape(6), (64, 256))

    def test_clean_macros_pass(self):
        for macro in (0, 13):
            self.assertFalse(march_fails(macro=macro))

    def test_every_kind_found(self):
        faults = [
            Fault(1, "stuck_cell", address=200, bit=17, value=1),
            Fault(1, "stuck_output", bit=63, value=0),
            Fault(9, "address", address=3, other_address=40),
            Fault(9, "address", address=40, other_address=3),
            Fault(12, "coupling", address=10, bit=2, other_address=11, other_bit=200),
            Fault(12, "coupling", address=11, bit=2, other_address=10, other_bit=200),
        ]
        for fault in faults:
            self.assertTrue(march_fails(fault), fault)

    def test_tags(self):
        test = MemoryTest()

        # the core adopts the ring's tag 0 without a run
        self.assertFalse(test.decide(0))
        self.assertEqual(test.status, 0)

        # a start with the engine enabled is refused, the next one runs
        test.start()
        self.assertFalse(test.decide(1))
        self.assertEqual(test.status, 0x0014_0000)
        test.start()
        self.assertEqual(test.status >> 16 & 1, 1)
        self.assertTrue(test.decide(0))
        test.finish([Fault(7, "stuck_output", bit=3, value=1)])
        self.assertEqual(test.status, 0x0022_0080)
        self.assertFalse(test.passed)

        # a core reset adopts the tag without a run, and clears the result
        test.core_reset()
        self.assertEqual(test.status, 0x0001_0000)
        self.assertFalse(test.decide(0))
        self.assertEqual(test.status, 0x0020_0000)

        # the tag steps 1 to 15, then 1 again
        for _ in range(13):
            test.start()
        self.assertEqual(test.ring_tag, 15)
        test.start()
        self.assertEqual(test.ring_tag, 1)
        self.assertTrue(test.decide(0))
        test.finish()
        self.assertTrue(test.passed)
        self.assertEqual(test.status, 0x0012_0000)


class EngineOff(unittest.TestCase):
    def test_block_on_engine_off(self):
        # a value with the engine off that arrives after beat 0 still runs the block
        data = bytes(range(48)) * 86
        beats = blocks_to_beats([data[:4096]])
        off, off_counts = Model().run(beats, [Config(0, 3, 5)])
        on, on_counts = Model().run(beats, [Config(1, 3, 5)])
        self.assertEqual(off, on)
        self.assertEqual(off_counts, on_counts)


class ScanBypass(unittest.TestCase):
    def test_fold(self):
        # bit 6 of byte 21 is bit (4 + 2) mod 8 of byte 5 + 8 * 2, so register 8 * 5 + 4
        line = bytearray(32)
        line[21] = 0x40
        self.assertEqual(lane_fold(line, 0, 0), 1 << 44)
        self.assertEqual(lane_fold(bytes(32), 0x2A, 1), 0x6A)

    def test_unfold(self):
        # register 44 is read by bit 4 of byte 5, 3 of byte 13, 2 of byte 21 and 1 of byte 29
        read = lane_unfold(1 << 44)
        self.assertEqual({k: read[k] for k in range(32) if read[k]}, {5: 0x10, 13: 0x08, 21: 0x04, 29: 0x02})

    def test_memory_test_leaves(self):
        # the checkerboard read of row 63 folds to the row alone
        pattern = test_word(63, 256, 1, 0).to_bytes(32, "little")
        held = lane_unfold(lane_fold(pattern, 63, 0))
        self.assertEqual({k: held[k] for k in range(32) if held[k]}, {0: 0x3F, 8: 0x9F, 16: 0xCF, 24: 0xE7})

    def test_held_length(self):
        # the source starts in line 1, which the lane reads from a macro
        data = bytes(range(96)) + bytes(range(96))
        held = bytes(8) + bytes([40, 41, 42]) + bytes(21)
        self.assertEqual(held_match_length(data, 136, 96, 16, {1}, held), 3)
        self.assertEqual(held_match_length(data, 136, 96, 16, set(), held), 16)


if __name__ == "__main__":
    unittest.main()
