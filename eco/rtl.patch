Release 1.3.1, RTL: CONFIG field window (bits 12:11) in config_t, the ring
node's reset value and write, the window of each block kept beside its
block configuration, and rank's window test at P10.

--- a/rtl/mcg_core.sv
+++ b/rtl/mcg_core.sv
@@ -74,7 +74,8 @@
   position_t       p0_info;
   logic [63:0]     p0_bytes;
   logic [1023:0]   line_data;
-  config_t         block_config [2];
+  block_config_t   block_config [2];
+  logic [1:0]      block_window [2];
   logic            framing_error;
   logic            block_start;
 
@@ -95,6 +96,7 @@
     .p0_bytes      (p0_bytes),
     .line_data     (line_data),
     .block_config  (block_config),
+    .block_window  (block_window),
     .block_start   (block_start),
     .block_open    (block_open),
     .framing_error (framing_error)
@@ -216,6 +218,7 @@
     .clock               (clock),
     .reset               (reset),
     .block_config        (block_config),
+    .block_window        (block_window),
     .p10_valid           (p10_valid),
     .p10_info            (p10_info),
     .p10_candidate_valid (p10_candidate_valid),
--- a/rtl/mcg_pkg.sv
+++ b/rtl/mcg_pkg.sv
@@ -45,11 +45,22 @@
     logic [3:0] tag;
   } lookup_t;
 
-  // Core configuration, as held in the ring node
+  // Configuration of a block as the window unit keeps it. The window field
+  // is kept apart there (block_window), so that every register of release
+  // 1.3 keeps its name for the metal-only change.
   typedef struct packed {
     logic [3:0] offset_cost;
     logic [5:0] min_match;
     logic       enable;
+  } block_config_t;
+
+  // Core configuration, as held in the ring node. window limits a match's
+  // offset to the whole block (0), 2,047 (1), 1,023 (2) or 511 bytes (3).
+  typedef struct packed {
+    logic [1:0] window;
+    logic [3:0] offset_cost;
+    logic [5:0] min_match;
+    logic       enable;
   } config_t;
 
   // Memory test command, broadcast by mcg_mbist to every collar. Bit i of
--- a/rtl/mcg_rank.sv
+++ b/rtl/mcg_rank.sv
@@ -8,7 +8,8 @@
 (
   input  logic             clock,
   input  logic             reset,
-  input  config_t          block_config [2],
+  input  block_config_t    block_config [2],
+  input  logic [1:0]       block_window [2],
   input  logic             p10_valid,
   input  position_t        p10_info,
   input  logic             p10_candidate_valid  [LANES],
@@ -21,10 +22,12 @@
   output logic [63:0]      p12_record
 );
 
-  // Configuration of the position's block
-  config_t configuration;
+  // Configuration and window of the position's block
+  block_config_t configuration;
+  logic [1:0]    window;
 
   assign configuration = block_config[p10_info.block[0]];
+  assign window = block_window[p10_info.block[0]];
 
   // Offset bit length
   logic [3:0] offset_bits [LANES];
@@ -40,16 +43,25 @@
     end
   end
 
+  // Offset bits 11 to 9 that must be 0 in the block's window. An offset is
+  // the plain distance back, 1 to 4,095, so the bounds of 2,047, 1,023 and
+  // 511 bytes are zero tests of its top bits.
+  logic [2:0] window_mask;
+
+  assign window_mask = {window != 2'd0, window[1], window == 2'd3};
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
 
--- a/rtl/mcg_ring_node.sv
+++ b/rtl/mcg_ring_node.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0] ADDRESS_POSITIONS = 8'h03;
   localparam logic [7:0] ADDRESS_MBIST_CONTROL = 8'h0A;
   localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h0B;
-  localparam config_t CONFIG_RESET = 11'h209;
+  localparam config_t CONFIG_RESET = 13'h209;
 
   // Flit fields
   logic [1:0]  kind;
@@ -40,7 +40,7 @@
   assign kind = in_flit[45:44];
   assign hop = in_flit[43:40];
   assign address = in_flit[39:32];
-  assign write_settings = in_flit[10:0];
+  assign write_settings = in_flit[12:0];
 
   logic request;
   logic execute;
--- a/rtl/mcg_window.sv
+++ b/rtl/mcg_window.sv
@@ -22,7 +22,8 @@
   output position_t     p0_info,
   output logic [63:0]   p0_bytes,
   output logic [1023:0] line_data,
-  output config_t       block_config [2],
+  output block_config_t block_config [2],
+  output logic [1:0]    block_window [2],
   output logic          block_start,
   output logic          block_open,
   output logic          framing_error
@@ -362,7 +363,8 @@
   // Configuration of each block, taken at its first position
   always_ff @(posedge clock) begin
     if (admit & (position == 12'd0)) begin
-      block_config[block[0]] <= pending_config;
+      block_config[block[0]] <= block_config_t'(pending_config[10:0]);
+      block_window[block[0]] <= pending_config.window;
     end
   end
 
