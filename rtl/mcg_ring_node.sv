module mcg_ring_node
  import mcg_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   in_valid,
  input  logic [FLIT_BITS-1:0]   in_flit,
  output logic                   out_valid,
  output logic [FLIT_BITS-1:0]   out_flit,
  output logic                   config_request,
  output config_t                config_data,
  input  logic                   config_ack,
  input  logic                   config_needed,
  output logic                   status_request,
  input  logic                   status_ack,
  input  logic [COUNTERS*32-1:0] status_data
);
  // stub
endmodule
