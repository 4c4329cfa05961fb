module mcg_status_snapshot
  import mcg_pkg::*;
(
  input  logic                   clock,
  input  logic                   clear,
  input  logic                   load_open,
  input  logic [COUNTERS*32-1:0] counters,
  input  logic                   request,
  output logic                   ack,
  output logic [COUNTERS*32-1:0] snapshot
);
  // stub
endmodule
