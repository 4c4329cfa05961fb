Release 1.3.1, RTL: CONFIG field window (bits 12:11) in config_t, the ring
node's reset value and write, and rank's window test at P10.

diff --git a/rtl/mcg_pkg.sv b/rtl/mcg_pkg.sv
index d54b00a..68521b6 100644
--- a/rtl/mcg_pkg.sv
+++ b/rtl/mcg_pkg.sv
@@ -45,8 +45,10 @@ package mcg_pkg;
     logic [3:0] tag;
   } lookup_t;
 
-  // Core configuration, as held in the ring node
+  // Core configuration, as held in the ring node. window limits a match's
+  // offset to the whole block (0), 2,047 (1), 1,023 (2) or 511 bytes (3).
   typedef struct packed {
+    logic [1:0] window;
     logic [3:0] offset_cost;
     logic [5:0] min_match;
     logic       enable;
diff --git a/rtl/mcg_rank.sv b/rtl/mcg_rank.sv
index c7a1abb..60d269b 100644
--- a/rtl/mcg_rank.sv
+++ b/rtl/mcg_rank.sv
@@ -40,16 +40,25 @@ module mcg_rank
     end
   end
 
+  // Offset bits 11 to 9 that must be 0 in the block's window. An offset is
+  // the plain distance back, 1 to 4,095, so the bounds of 2,047, 1,023 and
+  // 511 bytes are zero tests of its top bits.
+  logic [2:0] window_mask;
+
+  assign window_mask = {configuration.window != 2'd0, configuration.window[1], configuration.window == 2'd3};
+
   // Scores and eligibility
   logic [7:0]        offset_weight [LANES];
   logic signed [9:0] score         [LANES];
+  logic [LANES-1:0]  in_window;
   logic [LANES-1:0]  eligible;
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       offset_weight[lane] = 8'(configuration.offset_cost) * 8'(offset_bits[lane]);
       score[lane] = signed'({1'b0, p10_length[lane], 3'b000}) - signed'({2'b00, offset_weight[lane]});
-      eligible[lane] = (p10_length[lane] != 6'd0) && (p10_length[lane] >= configuration.min_match);
+      in_window[lane] = (p10_candidate_offset[lane][11:9] & window_mask) == 3'd0;
+      eligible[lane] = (p10_length[lane] != 6'd0) && (p10_length[lane] >= configuration.min_match) && in_window[lane];
     end
   end
 
diff --git a/rtl/mcg_ring_node.sv b/rtl/mcg_ring_node.sv
index 6b4c921..2eab538 100644
--- a/rtl/mcg_ring_node.sv
+++ b/rtl/mcg_ring_node.sv
@@ -29,7 +29,7 @@ module mcg_ring_node
   localparam logic [7:0] ADDRESS_POSITIONS = 8'h03;
   localparam logic [7:0] ADDRESS_MBIST_CONTROL = 8'h0A;
   localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h0B;
-  localparam config_t CONFIG_RESET = 11'h209;
+  localparam config_t CONFIG_RESET = 13'h209;
 
   // Flit fields
   logic [1:0]  kind;
@@ -40,7 +40,7 @@ module mcg_ring_node
   assign kind = in_flit[45:44];
   assign hop = in_flit[43:40];
   assign address = in_flit[39:32];
-  assign write_settings = in_flit[10:0];
+  assign write_settings = in_flit[12:0];
 
   logic request;
   logic execute;
