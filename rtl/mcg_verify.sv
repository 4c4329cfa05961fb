module mcg_verify
  import mcg_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic [1023:0]    line_data,
  input  logic             p6_valid,
  input  position_t        p6_info,
  input  logic             p6_candidate_valid  [LANES],
  input  logic [11:0]      p6_candidate_offset [LANES],
  input  logic [2:0]       p6_candidates,
  input  logic [8:0]       p6_table_flags,
  output logic             p10_valid,
  output position_t        p10_info,
  output logic             p10_candidate_valid  [LANES],
  output logic [11:0]      p10_candidate_offset [LANES],
  output logic [5:0]       p10_length           [LANES],
  output logic [LANES-1:0] p10_verify_drop,
  output logic [2:0]       p10_candidates,
  output logic [8:0]       p10_table_flags,
  output logic [2:0]       verify_drops
);
  // stub
endmodule
