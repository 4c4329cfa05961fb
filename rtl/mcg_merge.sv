module mcg_merge
  import mcg_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        p4_valid,
  input  position_t   p4_info,
  input  logic [11:0] p4_hit_position [TABLES*4],
  input  logic        p4_hit_valid    [TABLES*4],
  input  logic [8:0]  p4_table_flags,
  output logic        p6_valid,
  output position_t   p6_info,
  output logic        p6_candidate_valid  [LANES],
  output logic [11:0] p6_candidate_offset [LANES],
  output logic [2:0]  p6_candidates,
  output logic [8:0]  p6_table_flags
);
  // stub
endmodule
