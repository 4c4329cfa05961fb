module mcg_rank
  import mcg_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  config_t          block_config [2],
  input  logic             p10_valid,
  input  position_t        p10_info,
  input  logic             p10_candidate_valid  [LANES],
  input  logic [11:0]      p10_candidate_offset [LANES],
  input  logic [5:0]       p10_length           [LANES],
  input  logic [LANES-1:0] p10_verify_drop,
  input  logic [2:0]       p10_candidates,
  input  logic [8:0]       p10_table_flags,
  output logic             p12_valid,
  output logic [63:0]      p12_record
);
  // stub
endmodule
