module mcg_power_control (
  input  logic clock,
  input  logic iso_pin,
  input  logic reset_pin_n,
  input  logic scan_enable,
  input  logic in_valid,
  input  logic in_ready,
  input  logic in_last,
  output logic core_clock,
  output logic core_reset,
  output logic clamp_open,
  output logic scan_clamp_open,
  output logic mid_block
);
  // stub
endmodule
