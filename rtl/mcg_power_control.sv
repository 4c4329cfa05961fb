// Always-on power control for VDD_CMP. The isolation and reset pins are each
// captured in one flop on the ungated clock, and only those flops drive the
// root clock gate, the VDD_CMP reset and the clamps. The isolation register
// stops the core clock and closes the clamps for the same cycles.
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

  // Pin capture
  logic iso_register;
  logic reset_register_n;

  always_ff @(posedge clock) begin
    iso_register <= iso_pin;
    reset_register_n <= reset_pin_n;
  end

  // Root clock gate of VDD_CMP
  mcg_clock_gate u_root_gate (
    .clock      (clock),
    .enable     (!iso_register),
    .test_enable(scan_enable),
    .gated_clock(core_clock)
  );

  // Reset and clamps
  assign core_reset = !reset_register_n;
  assign clamp_open = !iso_register && reset_register_n;

  // Both registers sit on a scan chain, so shifted values must never close
  // the clamps on the VDD_CMP scan outputs.
  assign scan_clamp_open = clamp_open || scan_enable;

  // Block framing at the west port, kept across a core reset and across an
  // isolation. It clears only while isolation and reset are both asserted,
  // which every power sequence passes and neither alone does.
  always_ff @(posedge clock) begin
    if (iso_register && !reset_register_n) begin
      mid_block <= 1'b0;
    end else if (in_valid && in_ready) begin
      mid_block <= !in_last;
    end
  end

endmodule
