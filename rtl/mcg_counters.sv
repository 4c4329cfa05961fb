module mcg_counters
  import mcg_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   position,
  input  logic                   record,
  input  logic [1:0]             lookup_drops,
  input  logic [1:0]             insert_drops,
  input  logic [2:0]             verify_drops,
  input  logic                   framing_error,
  input  logic                   block_start,
  output logic [COUNTERS*32-1:0] counters
);
  // stub
endmodule
