Release 1.3.1, bench: 13-bit configurations, the window check on every
match, CONFIG bits 12:0 read back, windows through the resets and through
VDD_CMP off, the window case after the long_offset run, and the
window_change case after the periods run or alone.

diff --git a/design.json b/design.json
index 4c85bdb..e671a91 100644
--- a/design.json
+++ b/design.json
@@ -77,8 +77,8 @@
       "+test=workload +seed=1",
       "+test=random +seed=2 +then=two_letters",
       "+test=conflict +seed=3",
-      "+test=periods +seed=4",
-      "+test=long_offset +seed=5",
+      "+test=periods +seed=4 +then=window_change",
+      "+test=long_offset +seed=5 +then=window",
       "+test=gaps +seed=6",
       "+test=config_change +seed=7",
       "+test=framing +seed=8 +then=bypass",
diff --git a/tb/mcg_tb.sv b/tb/mcg_tb.sv
index fc202eb..9fefb48 100644
--- a/tb/mcg_tb.sv
+++ b/tb/mcg_tb.sv
@@ -14,7 +14,7 @@ module mcg_tb;
   localparam int MAX_SENT = 16;
   localparam int LATENCY_LIMIT = 24;
 
-  localparam logic [10:0] CONFIG_RESET = 11'h209;
+  localparam logic [12:0] CONFIG_RESET = 13'h209;
   localparam logic [31:0] ID_VALUE = 32'h4D434701;
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
@@ -146,6 +146,16 @@ module mcg_tb;
     return bytes < W ? bytes : W;
   endfunction
 
+  // Largest offset that CONFIG's window field allows
+  function automatic int offset_limit(logic [1:0] window);
+    case (window)
+      2'd1: return 2047;
+      2'd2: return 1023;
+      2'd3: return 511;
+      default: return 4095;
+    endcase
+  endfunction
+
   function automatic int ones(logic [31:0] bits);
     int count = 0;
     for (int i = 0; i < 32; i++) begin
@@ -157,7 +167,7 @@ module mcg_tb;
   // Case files from the reference model
   logic [71:0] stream [MAX_BEATS];
   logic [64:0] records [MAX_RECORDS];
-  logic [11:0] config_words [MAX_BLOCKS + 1];
+  logic [13:0] config_words [MAX_BLOCKS + 1];
   logic [32:0] count_words [COUNTERS + 1];
 
   string case_name;
@@ -168,7 +178,7 @@ module mcg_tb;
   int block_beats [MAX_BLOCKS];
   int block_first_record [MAX_BLOCKS];
   int block_records [MAX_BLOCKS];
-  logic [10:0] block_config [MAX_BLOCKS];
+  logic [12:0] block_config [MAX_BLOCKS];
   int case_counts [COUNTERS];
 
   function automatic bit file_exists(string path);
@@ -189,7 +199,7 @@ module mcg_tb;
     case_name = name;
     foreach (stream[i]) stream[i] = {1'b1, 71'd0};
     foreach (records[i]) records[i] = {1'b1, 64'd0};
-    foreach (config_words[i]) config_words[i] = 12'h800;
+    foreach (config_words[i]) config_words[i] = 14'h2000;
     foreach (count_words[i]) count_words[i] = {1'b1, 32'd0};
 
     foreach (block_first_beat[i]) begin
@@ -253,11 +263,11 @@ module mcg_tb;
     end
 
     for (int k = 0; k < block_count; k++) begin
-      if (config_words[k][11] !== 1'b0) begin
+      if (config_words[k][13] !== 1'b0) begin
         fail($sformatf("case %s: no configuration for block %0d", name, k));
         return 0;
       end
-      block_config[k] = config_words[k][10:0];
+      block_config[k] = config_words[k][12:0];
     end
     for (int i = 0; i < COUNTERS; i++) begin
       if (count_words[i][32] !== 1'b0) begin
@@ -278,7 +288,7 @@ module mcg_tb;
   // Blocks sent in this run, in order
   int sent_count = 0;
   int sent_block [MAX_SENT];
-  logic [10:0] sent_config [MAX_SENT];
+  logic [12:0] sent_config [MAX_SENT];
   int sent_beats_taken [MAX_SENT];
   longint beat_cycle [MAX_SENT][BLOCK_BEATS];
 
@@ -471,6 +481,7 @@ module mcg_tb;
     int match_length;
     int lane_index;
     int min_match;
+    int limit;
     int beat;
     int latency;
 
@@ -509,6 +520,7 @@ module mcg_tb;
     lane = int'(got[16:13]);
     window = window_bytes(position);
     min_match = int'(sent_config[sent][6:1]);
+    limit = offset_limit(sent_config[sent][12:11]);
 
     beat = completing_beat(position);
     if (beat >= block_beats[block]) begin
@@ -564,6 +576,9 @@ module mcg_tb;
       if (length < 1 || length < min_match) begin
         fail($sformatf("position %0d: length %0d below min_match %0d", position, length, min_match));
       end
+      if (offset > limit) begin
+        fail($sformatf("position %0d: offset %0d past the window of %0d bytes", position, offset, limit));
+      end
     end else if (offset != 0 || length != 0 || lane != 0) begin
       fail($sformatf("position %0d: literal with offset %0d, length %0d, lane %b", position, offset,
                      length, lane));
@@ -727,7 +742,7 @@ module mcg_tb;
   endtask
 
   // Queue a block's beats, and its records if it will be processed
-  function automatic int feed_block(int block, logic [10:0] settings, bit beats = 1);
+  function automatic int feed_block(int block, logic [12:0] settings, bit beats = 1);
     int sent;
     if (sent_count == MAX_SENT) begin
       fail("too many blocks for one run");
@@ -770,7 +785,7 @@ module mcg_tb;
     core_blocks++;
   endfunction
 
-  function automatic int send_block(int block, logic [10:0] settings, bit from_start = 0);
+  function automatic int send_block(int block, logic [12:0] settings, bit from_start = 0);
     int sent;
     sent = feed_block(block, settings);
     expect_block(sent, from_start);
@@ -778,9 +793,9 @@ module mcg_tb;
   endfunction
 
   // Ring accesses
-  logic [10:0] ring_config = CONFIG_RESET;
+  logic [12:0] ring_config = CONFIG_RESET;
 
-  task automatic write_config(logic [10:0] settings);
+  task automatic write_config(logic [12:0] settings);
     u_ring.write(ADDRESS_CONFIG, 32'(settings));
     ring_config = settings;
   endtask
@@ -831,7 +846,7 @@ module mcg_tb;
   endtask
 
   // Power-up from both asserted, as the specification orders it
-  task automatic bring_up(logic [10:0] settings, bit poll_status = 0);
+  task automatic bring_up(logic [12:0] settings, bit poll_status = 0);
     logic [31:0] values [$];
     bit seen;
 
@@ -882,15 +897,18 @@ module mcg_tb;
       sent = first_sent + k;
       beats = block_beats[k];
       wait_beat(sent, beats / 3);
-      write_config(block_config[k + 1] ^ 11'h7FE);
+      write_config(block_config[k + 1] ^ 13'h1FFE);
       wait_beat(sent, beats / 2);
       write_config(block_config[k + 1]);
       settle_config();
     end
   endtask
 
-  // A whole case, blocks back to back, checked against the model
-  task automatic play_case();
+  // A whole case, checked against the model: blocks back to back with each
+  // next configuration written in mid-block, or with between set, each new
+  // configuration written after the records before it and settled before
+  // its block
+  task automatic play_case(bit between = 0);
     int first_sent;
     if (block_config[0] != ring_config) begin
       write_config(block_config[0]);
@@ -898,6 +916,11 @@ module mcg_tb;
     end
     first_sent = sent_count;
     for (int k = 0; k < block_count; k++) begin
+      if (between && k > 0 && block_config[k] != block_config[k - 1]) begin
+        drain();
+        write_config(block_config[k]);
+        settle_config();
+      end
       void'(send_block(k, block_config[k], 1));
     end
     for (int i = 0; i < COUNTERS; i++) begin
@@ -908,7 +931,9 @@ module mcg_tb;
     end
     expected_counts[COUNT_INSERT_DROPS] = case_counts[COUNT_INSERT_DROPS];
     insert_drops_known = 1;
-    change_configs(first_sent);
+    if (!between) begin
+      change_configs(first_sent);
+    end
     drain();
     check_counters(case_name);
   endtask
@@ -919,14 +944,27 @@ module mcg_tb;
     end
   endtask
 
-  // Configurations for the reset runs, from the config_change case
+  // Configurations for the reset runs, from the config_change case. The
+  // changed block has a window, so that every reset is seen to keep or
+  // clear it.
   function automatic int changed_block();
     for (int k = 0; k < block_count; k++) begin
-      if (block_config[k] != CONFIG_RESET && block_config[k][0]) begin
+      if (block_config[k] != CONFIG_RESET && block_config[k][0] && block_config[k][12:11] != 2'd0) begin
+        return k;
+      end
+    end
+    fail("config_change has no block with an enabled configuration and a window");
+    return -1;
+  endfunction
+
+  function automatic int other_window_block(int block);
+    for (int k = 0; k < block_count; k++) begin
+      if (block_config[k][0] && block_config[k][12:11] != 2'd0
+          && block_config[k][12:11] != block_config[block][12:11]) begin
         return k;
       end
     end
-    fail("config_change has no block with an enabled configuration other than the reset value");
+    fail($sformatf("config_change has no enabled block with a window other than block %0d's", block));
     return -1;
   endfunction
 
@@ -1048,7 +1086,7 @@ module mcg_tb;
 
   task automatic set_engine(bit enable);
     if (ring_config[0] != enable) begin
-      write_config({ring_config[10:1], enable});
+      write_config({ring_config[12:1], enable});
       settle_config();
     end
   endtask
@@ -1137,7 +1175,7 @@ module mcg_tb;
     int block;
     int sent;
     int mark;
-    logic [10:0] settings;
+    logic [12:0] settings;
 
     need_case("config_change");
     block = changed_block();
@@ -1265,21 +1303,21 @@ module mcg_tb;
 
   task automatic run_isolation();
     int block;
-    int plain;
+    int other;
     int sent;
     int early;
     int held;
     int mark;
     int refresh;
-    logic [10:0] settings;
+    logic [12:0] settings;
     logic [31:0] values [$];
     logic [31:0] first_read [COUNTERS];
     logic [31:0] second_read [COUNTERS];
 
     need_case("config_change");
     block = changed_block();
-    plain = reset_value_block();
-    if (block < 0 || plain < 0) return;
+    other = other_window_block(block);
+    if (block < 0 || other < 0) return;
     settings = block_config[block];
     bring_up(settings);
     ready_mode = READY_TOGGLE;
@@ -1379,40 +1417,46 @@ module mcg_tb;
     tick(int'(32.0 * ring_period_ns / period_ns));
     check_powered_down("with the core powered down", 32'd0);
 
-    // A CONFIG write while the core is down stays unacknowledged in STATUS
-    // bit 1, and the first block after power-up runs on it
+    // CONFIG writes while the core is down stay unacknowledged in STATUS
+    // bit 1, and the first block after power-up runs on the last one, with
+    // a window other than the one before power-down
     write_config(CONFIG_RESET);
-    repeat (3) begin
+    tick(int'(16.0 * ring_period_ns / period_ns));
+    check_powered_down("after a CONFIG write with the core powered down", 32'd2);
+    write_config(block_config[other]);
+    repeat (2) begin
       tick(int'(16.0 * ring_period_ns / period_ns));
       check_powered_down("after a CONFIG write with the core powered down", 32'd2);
     end
-    $display("power-up after %0d records", records_received);
+    $display("power-up after %0d records, CONFIG %h", records_received, ring_config);
     cmp_iso_en = 1'b0;
     tick(5);
     cmp_rst_n = 1'b1;
     settle_config();
-    sent = send_block(plain, CONFIG_RESET);
+    sent = send_block(other, block_config[other]);
     drain();
     check_counters("after power-up");
+    write_config(CONFIG_RESET);
+    settle_config();
   endtask
 
   // Register map, and a start held back by a disabled engine
   task automatic run_registers();
-    logic [10:0] disabled;
-    logic [10:0] pattern;
+    logic [12:0] disabled;
+    logic [12:0] pattern;
     logic [31:0] data;
     logic [7:0] unmapped [5] = '{8'h0C, 8'h0F, 8'h10, 8'h80, 8'hFF};
     int sent;
 
     need_case("random");
-    disabled = {4'hF, 6'd63, 1'b0};
+    disabled = {2'd3, 4'hF, 6'd63, 1'b0};
     bring_up(disabled, 1);
 
     u_ring.read_expect(ADDRESS_ID, ID_VALUE, "ID");
     u_ring.write(ADDRESS_ID, 32'h1234_5678);
     u_ring.read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
-    for (int i = 0; i < 11; i++) begin
-      pattern = 11'd1 << i;
+    for (int i = 0; i < 13; i++) begin
+      pattern = 13'd1 << i;
       write_config(pattern);
       u_ring.read_expect(ADDRESS_CONFIG, 32'(pattern), "CONFIG");
       pattern = ~pattern;
@@ -1433,6 +1477,8 @@ module mcg_tb;
     u_ring.access(2'd1, 4'd2, ADDRESS_CONFIG, 32'h0, data);
     u_ring.access(2'd3, 4'd0, ADDRESS_CONFIG, 32'h0, data);
     u_ring.read_expect(ADDRESS_CONFIG, 32'(pattern), "CONFIG after passing flits");
+    u_ring.write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
+    u_ring.read_expect(ADDRESS_CONFIG, 32'h0000_1FFF, "CONFIG bits 31:13 after a write of all ones");
     write_config(disabled);
     settle_config();
 
@@ -1674,7 +1720,7 @@ module mcg_tb;
     int block;
     int sent;
     longint begun;
-    logic [10:0] settings;
+    logic [12:0] settings;
     logic [31:0] status;
     string what;
 
@@ -1706,11 +1752,11 @@ module mcg_tb;
       tick(1000);
       write_config(settings);
       if (order == 0) begin
-        write_config({settings[10:1], 1'b0});
+        write_config({settings[12:1], 1'b0});
         start_memory_test();
       end else begin
         start_memory_test();
-        write_config({settings[10:1], 1'b0});
+        write_config({settings[12:1], 1'b0});
       end
       wait_memory_test(status, what, 4 * MARCH_CYCLES);
       expect_memory_status(status, memory_status(ring_tag, 1), what);
@@ -1777,7 +1823,7 @@ module mcg_tb;
   task automatic test_memory_core_reset();
     int block;
     int sent;
-    logic [10:0] settings;
+    logic [12:0] settings;
     logic [31:0] status;
 
     block = changed_block();
@@ -1961,8 +2007,17 @@ module mcg_tb;
     need_case(then_case);
     write_config(block_config[0]);
     settle_config();
+
+    // window_change starts from a reset of both sides
+    if (then_case == "window_change") begin
+      u_ring.reset_node(5, ADDRESS_CONFIG, 32'(CONFIG_RESET));
+      ring_config = CONFIG_RESET;
+    end
     core_reset(6);
-    play_case();
+    if (then_case == "window_change") begin
+      settle_config();
+    end
+    play_case(then_case == "window_change");
     $display("run %s: case %s after it, %0d records in all", test_name, then_case, records_received);
   endtask
 
@@ -2228,7 +2283,7 @@ module mcg_tb;
     wait (settings_done);
     case (test_name)
       "workload", "random", "periods", "long_offset", "framing", "conflict", "gaps", "config_change",
-      "core_reset", "ring_reset", "isolation", "registers", "bypass": ;
+      "core_reset", "ring_reset", "isolation", "registers", "bypass", "window_change": ;
       default: begin
         fail($sformatf("no run named %s", test_name));
         finish_run();
@@ -2259,6 +2314,18 @@ module mcg_tb;
     end
   end
 
+  // window_change alone, from power-up, for the netlist of the metal-only
+  // change
+  initial begin
+    wait (settings_done);
+    if (test_name == "window_change") begin
+      need_case(test_name);
+      bring_up(block_config[0]);
+      play_case(1);
+      finish_run();
+    end
+  end
+
   initial begin
     wait (settings_done);
     if (test_name == "bypass") begin
