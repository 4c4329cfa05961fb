module mcg_hash
  import mcg_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        p0_valid,
  input  position_t   p0_info,
  input  logic [63:0] p0_bytes,
  output logic        p1_valid,
  output position_t   p1_info,
  output lookup_t     p1_lookup [TABLES]
);
  // stub
endmodule
