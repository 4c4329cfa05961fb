Release 1.3.1, model: the window field in Config and rank, its unit tests,
the window and window_change cases and windows in config_change, and 13-bit
configuration words (4 hex digits) in the case files.

diff --git a/doc/model.rst b/doc/model.rst
index 33869fb..ad16fa7 100644
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -25,7 +25,7 @@ the pipeline:
 #. the history slot decides, per lane, which macros the lane reads, whether
    its due line is written and whether a write is forced;
 #. the lanes measure their lengths over ``W_x`` bytes and rank picks the
-   record.
+   record from the candidates whose offsets lie within the block's window.
 
 The table state is kept as the specification describes it: bank words with
 their valid bits, four-entry queues per bank whose entries hold either a full
@@ -48,14 +48,15 @@ Running it
 The self-test works small examples by hand (the window rule at the block end,
 a list insert seen by the next position, the view order, a queue-full drop, a
 fill read followed by an idle slot, a forced write, a framing error, the
-memory test's patterns, its tags and one fault of each kind)::
+window's bounds, the memory test's patterns, its tags and one fault of each
+kind)::
 
     cd model
     python3 -m unittest test_model
 
 The case generator writes the testbench inputs and expected outputs into
 ``tests/cases`` (formats in the README there) and prints a summary. It takes
-about 10 s::
+about 25 s::
 
     python3 generate_cases.py                      # all cases, COMPARE_BYTES 32
     python3 generate_cases.py --compare-bytes 24   # another window
@@ -65,8 +66,8 @@ Cases
 -----
 
 All cases start from a core reset and use the reset configuration (``0x209``:
-engine enabled, ``min_match`` 4, ``offset_cost`` 4) unless the table says
-otherwise. Every seed is fixed.
+engine enabled, ``min_match`` 4, ``offset_cost`` 4, ``window`` 0) unless the
+table says otherwise. Every seed is fixed.
 
 ==============  ======  ===============================================================
 Case            Blocks  Stream
@@ -77,10 +78,16 @@ conflict        2       text chosen byte by byte so that the tables of a positio
                         share a bank
 periods         4       period 1, 2, 3 and 8 (``s``, ``bc``, ``hsr``, ``hlmegwbc``)
 long_offset     2       1 KB of random bytes repeated four times per block
-config_change   3       mixed text; block 1 uses ``min_match`` 6 and ``offset_cost`` 9,
-                        block 2 ``min_match`` 3 and ``offset_cost`` 0
+config_change   3       mixed text; block 1 uses ``min_match`` 6, ``offset_cost`` 9 and
+                        ``window`` 3, block 2 ``min_match`` 3, ``offset_cost`` 0 and
+                        ``window`` 1
 framing         3       mixed text; the second block ends with ``in_last`` on beat 200
 two_letters     1       random choices between ``a`` and ``b``
+window          4       one repeated byte with random phrases at and one past each
+                        window bound; ``window`` 1, 2, 3, then 0
+window_change   3       one repeated byte with a phrase at position 3,500 that came
+                        300 bytes earlier in block 0 and 3,000 in blocks 1 and 2;
+                        ``window`` 0, 0, then 3
 one_bit         2       a zero line with bit 6 of byte 21 set, then one with bit 5 of
                         byte 6; ``min_match`` 1 and ``offset_cost`` 0
 held_bypass     1       lines whose bytes 16 to 31 repeat and whose bytes 8 to 15 set
@@ -102,6 +109,41 @@ of its bank in the same slot. The record then shows whether the insert of
 that slot was kept, which no other case does. The bench plays it after the
 random run.
 
+The window case shows each bound of ``CONFIG``'s window field. Its filler is
+one byte repeated, which floods only its own buckets, so 24-byte random
+phrases keep their table entries across the block. Block 0 has window 1 and
+repeats one phrase at offset 2,047 and another at 2,048, blocks 1 and 2 do
+the same at 1,023 and 1,024 and at 511 and 512, and block 3 holds all six
+offsets and one of 3,000 under window 0. Blocks 0 to 2 also have a far
+candidate beside a near one around position 3,100: the phrase came 2,600, 1,600
+or 1,000 bytes earlier, and its first four bytes 150 bytes earlier. The far
+candidate hits table 2 and takes lane 0, the near one hits only table 0 and
+takes lane 1, and although the far one scores higher, lane 1 wins because
+lane 0 is beyond the window. Every repeat lies past position 2,200, where the
+bench has already written the next block's configuration, so a write that
+acted at once would change records. The bench plays the case after the
+long_offset run.
+
+The window_change case sets a window between blocks instead, with the
+engine idle. Blocks 0 and 1 run on the reset value, and the bench writes
+block 2's value of ``0x1A09`` after block 1's last record and polls
+``STATUS`` until it reads 0 before block 2 starts. Blocks 1 and 2 repeat at
+position 3,500 the 16 bytes at position 500, and no other candidate reaches
+that position. Block 1 takes the match at offset 3,000, and block 2, on
+window 3, gives literals there. Block 0's phrase comes 300 bytes back, so
+no offset in it lies past 511 bytes and its records are the same under every
+window. The bench plays the case after the periods run, and alone as
+``+test=window_change``.
+
+The generator runs every case that has a window a second time with window 0
+and fails when a match lies past its block's window, when a window changes
+no record, when the window case misses a bound or the lane 1 choice, or when
+window_change has no match at offset 3,000 at position 3,500 of blocks 1 and 2
+under window 0, or a match there in block 2 under window 3. In
+config_change the windows change 814 records of block 1 and 120 of block 2,
+so the reset and isolation runs, which take block 1's configuration, see the
+window act.
+
 The last two cases serve the bench's scan bypass part (Test, Bypass in the
 bench). With ``min_match`` 1 and ``offset_cost`` 0 the longest candidate wins,
 so a length of one byte already reaches the record. In one_bit the lines fold
@@ -129,9 +171,11 @@ random          8192     0        3886          4575          0
 conflict        8192     0        12232         8658          0
 periods         16384    16354    9876          551           0
 long_offset     8192     5812     3876          4640          95
-config_change   12288    6119     5586          6930          25
+config_change   12288    5305     5586          6930          25
 framing         9785     5380     4491          5594          26
 two_letters     4096     3966     1655          1473          0
+window          16384    15705    15748         16770         5
+window_change   12288    12166    12136         4986          0
 one_bit         8192     8174     1149          1512          0
 held_bypass     4096     1408     2171          2428          0
 ==============  =======  =======  ============  ============  ============
diff --git a/model/generate_cases.py b/model/generate_cases.py
index ccf7a24..684769a 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -6,13 +6,14 @@ import re
 import random
 import sys
 import time
+from dataclasses import replace
 from pathlib import Path
 
 from mcg_model import (
     BANKS, BLOCK_BYTES, BLOCK_LINES, COUNTER_NAMES, FAULT_KINDS, LINE_BITS, LINE_BYTES, LINE_WORDS,
-    MACROS, TABLE_BYTES, Config, Fault, MemoryTest, Model, blocks_to_beats, byte_word, lane_fold,
-    lane_unfold, macro_name, macro_shape, rotate_left8, rotate_left24, table_address, table_hash,
-    test_word, unpack_record,
+    MACROS, TABLE_BYTES, WINDOW_LIMITS, Config, Fault, MemoryTest, Model, blocks_to_beats, byte_word,
+    lane_fold, lane_unfold, macro_name, macro_shape, rotate_left8, rotate_left24, table_address,
+    table_hash, test_word, unpack_record,
 )
 
 CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -157,9 +158,11 @@ def case_long_offset():
     return [repeated(random_bytes(generator, 1024)) for _ in range(2)], [Config()] * 2
 
 
+# The reset and isolation runs take block 1's configuration, so its window
+# of 511 bytes rides through every reset, and block 2 changes it to 2,047.
 def case_config_change():
     blocks = [mixed_text(61), mixed_text(62), mixed_text(63)]
-    return blocks, [Config(), Config(1, 6, 9), Config(1, 3, 0)]
+    return blocks, [Config(), Config(1, 6, 9, 3), Config(1, 3, 0, 1)]
 
 
 def case_framing():
@@ -176,6 +179,132 @@ def case_two_letters():
     return [bytes(generator.choice(b"ab") for _ in range(BLOCK_BYTES))], [Config()]
 
 
+# Window case. Each plant (x, offset, length) repeats the first bytes of a
+# random phrase at x from x - offset. A filler of one repeated byte floods
+# only its own buckets, so the phrases keep their table entries across the
+# block. Every x lies past position 2,200, after the bench's mid-block
+# write of the next block's configuration, so a write that acted at once
+# would show.
+WINDOW_FILLER = 0x2E
+PHRASE_BYTES = 24
+NEAR_BYTES = 4
+WINDOW_POSITION = 3100
+NEAR_OFFSET = 150
+
+
+def planted_block(seed, plants):
+    generator = random.Random(seed)
+    data = bytearray([WINDOW_FILLER] * BLOCK_BYTES)
+    taken = []
+    for x, offset, length in plants:
+        source = x - offset
+        spans = [(source, source + length)]
+        if data[x] == WINDOW_FILLER:
+            data[x:x + PHRASE_BYTES] = bytes(generator.randrange(WINDOW_FILLER + 1, 256) for _ in range(PHRASE_BYTES))
+            spans.append((x, x + PHRASE_BYTES))
+        for low, high in spans:
+            assert all(high < start or end < low for start, end in taken), (x, offset)
+            taken.append((low, high))
+        data[source:source + length] = data[x:x + length]
+
+        # the earlier copy ends with its own bytes
+        if data[source + length] == data[x + length]:
+            data[source + length] ^= 0xFF
+    return bytes(data)
+
+
+def bound_plants(window, far_offset):
+    """Offsets at and one past the bound, and a far candidate beside a near one at WINDOW_POSITION."""
+    bound = WINDOW_LIMITS[window]
+    return [(2300, bound, PHRASE_BYTES), (2700, bound + 1, PHRASE_BYTES),
+            (WINDOW_POSITION, far_offset, PHRASE_BYTES),
+            (WINDOW_POSITION, NEAR_OFFSET, NEAR_BYTES)]
+
+
+WHOLE_BLOCK_PLANTS = [
+    (2200, 2047, PHRASE_BYTES), (2400, 2048, PHRASE_BYTES),
+    (2600, 1023, PHRASE_BYTES), (2800, 1024, PHRASE_BYTES),
+    (3000, 511, PHRASE_BYTES), (3200, 512, PHRASE_BYTES),
+    (3600, 3000, PHRASE_BYTES), (3600, NEAR_OFFSET, NEAR_BYTES),
+]
+
+
+def case_window():
+    blocks = [planted_block(81, bound_plants(1, 2600)),
+              planted_block(82, bound_plants(2, 1600)),
+              planted_block(83, bound_plants(3, 1000)),
+              planted_block(84, WHOLE_BLOCK_PLANTS)]
+    return blocks, [Config(window=1), Config(window=2), Config(window=3), Config()]
+
+
+# A window set between blocks. Blocks 1 and 2 repeat at position 3,500 the
+# bytes at 500, the only candidate there. Block 1 runs on window 0 and takes
+# the match at 3,000, block 2 on window 3 and must give a literal. Block 0
+# repeats its phrase from 300 bytes back only, so it has no offset past 511.
+CHANGE_POSITION = 3500
+CHANGE_OFFSET = 3000
+
+
+def case_window_change():
+    blocks = [planted_block(85, [(CHANGE_POSITION, 300, 16)]),
+              planted_block(86, [(CHANGE_POSITION, CHANGE_OFFSET, 16)]),
+              planted_block(87, [(CHANGE_POSITION, CHANGE_OFFSET, 16)])]
+    return blocks, [Config(), Config(), Config(window=3)]
+
+
+def window_findings(name, configs, records, whole_records):
+    """What the windows of a case show, against the same stream with window 0 everywhere."""
+    problems = []
+    for block, config in enumerate(configs):
+        limit = WINDOW_LIMITS[config.window]
+        windowed = {}
+        whole = {}
+        for record, other in zip(records, whole_records):
+            fields = unpack_record(record)
+            if fields["block"] == block:
+                windowed[fields["position"]] = fields
+                whole[fields["position"]] = unpack_record(other)
+        offsets = {f["offset"] for f in windowed.values() if f["match"]}
+        whole_offsets = {f["offset"] for f in whole.values() if f["match"]}
+        changed = sum(windowed[x] != whole[x] for x in windowed)
+        if max(offsets, default=0) > limit:
+            problems.append(f"{name} block {block}: a match past the window's {limit} bytes")
+        if config.window and not changed:
+            problems.append(f"{name} block {block}: window {config.window} changes no record")
+        # window_change: the far entry reaches rank in blocks 1 and 2, and
+        # block 2 gives a literal there
+        if name == "window_change":
+            if block == 0 and max(offsets, default=0) > WINDOW_LIMITS[3]:
+                problems.append("window_change block 0: an offset past 511 bytes")
+            if block > 0:
+                far = whole[CHANGE_POSITION]
+                if not far["match"] or far["offset"] != CHANGE_OFFSET:
+                    problems.append(f"window_change block {block}: no match {CHANGE_OFFSET} bytes back "
+                                    f"at {CHANGE_POSITION} with window 0")
+                if config.window and windowed[CHANGE_POSITION]["match"]:
+                    problems.append(f"window_change block {block}: a match at {CHANGE_POSITION} "
+                                    f"under window {config.window}")
+            continue
+        if name != "window":
+            continue
+
+        # the window case must show each bound, and the far candidate beside the near one
+        if config.window:
+            if limit not in offsets or limit + 1 not in whole_offsets:
+                problems.append(f"window block {block}: offsets {limit} and {limit + 1} not both seen")
+
+            # lanes are one-hot: the far candidate in lane 0, the near one in lane 1
+            beside = [x for x in range(WINDOW_POSITION - 4, WINDOW_POSITION + 1)
+                      if (windowed[x]["lane"], windowed[x]["offset"]) == (2, NEAR_OFFSET)
+                      and whole[x]["lane"] == 1 and whole[x]["offset"] > limit]
+            if not beside:
+                problems.append(f"window block {block}: no position near {WINDOW_POSITION} takes the near "
+                                f"candidate in lane 1 beside a far one in lane 0")
+        else:
+            missing = {2047, 2048, 1023, 1024, 511, 512, 3000} - offsets
+            if missing:
+                problems.append(f"window block {block}: offsets {sorted(missing)} not seen with window 0")
+    return problems
 # Scan bypass cases
 
 # A zero line with one bit set, sent over and over. With scan_mode high a lane
@@ -243,6 +372,8 @@ CASES = {
     "config_change": case_config_change,
     "framing": case_framing,
     "two_letters": case_two_letters,
+    "window": case_window,
+    "window_change": case_window_change,
     "one_bit": case_one_bit,
     "held_bypass": case_held_bypass,
 }
@@ -311,7 +442,7 @@ def case_files(beats, configs, records, counters):
     return {
         "stream": [f"{(last << 64) | word:018x}" for word, last in beats],
         "records": [f"{record:016x}" for record in records],
-        "config": [f"{config.word:03x}" for config in configs],
+        "config": [f"{config.word:04x}" for config in configs],
         "counts": [f"{value:08x}" for value in counters],
     }
 
@@ -362,6 +493,14 @@ def main():
         records, counters = Model(args.compare_bytes, **MODEL_OPTIONS.get(name, {})).run(beats, configs)
         print(summary_line(name, records, counters))
 
+        # the same stream with window 0, which changes only rank's choice
+        if any(config.window for config in configs):
+            whole_configs = [replace(config, window=0) for config in configs]
+            whole_records, _ = Model(args.compare_bytes).run(beats, whole_configs)
+            for problem in window_findings(name, configs, records, whole_records):
+                print(problem)
+                failures += 1
+
         # the workload must keep every table busy
         if name == "workload" and hit_share(records) < WORKLOAD_HIT_SHARE:
             print(f"workload: every table hits at only {hit_share(records):.3f} of positions")
diff --git a/model/mcg_model.py b/model/mcg_model.py
index a75e445..ffa2718 100644
--- a/model/mcg_model.py
+++ b/model/mcg_model.py
@@ -31,6 +31,9 @@ COUNTER_NAMES = (
     "blocks",
 )
 
+# Largest offset that each value of CONFIG's window field allows
+WINDOW_LIMITS = (BLOCK_BYTES - 1, 2047, 1023, 511)
+
 
 # Window rule
 
@@ -90,14 +93,15 @@ class Config:
     enable: int = 1
     min_match: int = 4
     offset_cost: int = 4
+    window: int = 0
 
     @classmethod
     def from_word(cls, word):
-        return cls(word & 1, (word >> 1) & 0x3F, (word >> 7) & 0xF)
+        return cls(word & 1, (word >> 1) & 0x3F, (word >> 7) & 0xF, (word >> 11) & 3)
 
     @property
     def word(self):
-        return (self.offset_cost << 7) | (self.min_match << 1) | self.enable
+        return (self.window << 11) | (self.offset_cost << 7) | (self.min_match << 1) | self.enable
 
 
 RECORD_FIELDS = (
@@ -373,7 +377,7 @@ def rank(offsets, lengths, config):
     best_lane = None
     best_score = None
     for lane, (offset, length) in enumerate(zip(offsets, lengths)):
-        if length < max(config.min_match, 1):
+        if length < max(config.min_match, 1) or offset > WINDOW_LIMITS[config.window]:
             continue
         score = 8 * length - config.offset_cost * offset.bit_length()
         if best_score is None or score > best_score:
diff --git a/model/test_model.py b/model/test_model.py
index 171238e..fc62260 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,8 @@ from collections import Counter
 from mcg_model import (
     EMPTY, MACROS, Config, Fault, HistoryLanes, Lookup, MemoryTest, Model, TableBanks,
     blocks_to_beats, completing_beat, held_match_length, lane_fold, lane_unfold, macro_shape,
-    march_cycles, march_fails, pack_record, table_address, table_hash, test_word, unpack_record,
-    window_bytes,
+    march_cycles, march_fails, pack_record, rank, table_address, table_hash, test_word,
+    unpack_record, window_bytes,
 )
 
 
@@ -160,6 +160,25 @@ class Records(unittest.TestCase):
         self.assertEqual(Config.from_word(0x209), Config(1, 4, 4))
         self.assertEqual(Config(1, 6, 9).word, 0x48D)
 
+    def test_window_field(self):
+        # bits 12:11, so a window of 3 on the reset value reads 0x1A09
+        self.assertEqual(Config(window=3).word, 0x1A09)
+        self.assertEqual(Config.from_word(0x1209), Config(window=2))
+        self.assertEqual(Config.from_word(0xFFFF).window, 3)
+
+    def test_window_bounds(self):
+        # each bound allowed, one byte past it not
+        for window, bound in ((1, 2047), (2, 1023), (3, 511)):
+            config = Config(window=window)
+            self.assertEqual(rank([bound], [16], config), 0)
+            self.assertIsNone(rank([bound + 1], [16], config))
+        self.assertEqual(rank([4095], [16], Config()), 0)
+
+    def test_far_candidate_keeps_its_lane(self):
+        # the far one would win on score, but the near one in lane 1 is taken
+        self.assertEqual(rank([600, 100], [16, 4], Config()), 0)
+        self.assertEqual(rank([600, 100], [16, 4], Config(window=3)), 1)
+
     def test_fields(self):
         record = pack_record({"position": 4095, "literal": 0x41, "last": 1, "block": 5, "table_hit": 4})
         self.assertEqual(record, 0xFFF4100000D00100)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index b6d350c..b4119fb 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,7 +13,7 @@ File                   One line holds
 =====================  ==========================================================
 ``NAME.stream.hex``    one input beat, 18 hex digits ``{7'b0, in_last, in_data}``
 ``NAME.records.hex``   one expected record in order, 16 hex digits
-``NAME.config.hex``    the configuration of one block, 3 hex digits ``CONFIG[10:0]``
+``NAME.config.hex``    the configuration of one block, 4 hex digits ``CONFIG[12:0]``
 ``NAME.counts.hex``    one counter after the stream, 8 hex digits
 =====================  ==========================================================
 
