module mcg_window
  import mcg_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          mid_block,
  input  logic          configured,
  input  config_t       pending_config,
  input  logic          credit,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [63:0]   in_data,
  input  logic          in_last,
  output logic          p0_valid,
  output position_t     p0_info,
  output logic [63:0]   p0_bytes,
  output logic [1023:0] line_data,
  output config_t       block_config [2],
  output logic          block_start,
  output logic          framing_error
);
  // stub
endmodule
