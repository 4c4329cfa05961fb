// Verify runs the four lanes side by side and carries the position from P7 to
// P10. It also holds what the lanes share: the window of the position,
// aligned once from the line registers, and the line being written into the
// history, held in one register that feeds all eight macros so that its hold
// delay is paid once.
module mcg_verify
  import mcg_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               scan_mode,
  input  test_command_t      test,
  output logic [2*LANES-1:0] test_fail,
  input  logic [1023:0]      line_data,
  input  logic               p6_valid,
  input  position_t          p6_info,
  input  logic               p6_candidate_valid  [LANES],
  input  logic [11:0]        p6_candidate_offset [LANES],
  input  logic [2:0]         p6_candidates,
  input  logic [8:0]         p6_table_flags,
  output logic               p10_valid,
  output position_t          p10_info,
  output logic               p10_candidate_valid  [LANES],
  output logic [11:0]        p10_candidate_offset [LANES],
  output logic [5:0]         p10_length           [LANES],
  output logic [LANES-1:0]   p10_verify_drop,
  output logic [2:0]         p10_candidates,
  output logic [8:0]         p10_table_flags,
  output logic [2:0]         verify_drops
);

  // Line registers
  logic [255:0] line_register [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line_register[i] = line_data[256*i +: 256];
    end
  end

  // Position pipeline
  logic      p7_valid;
  logic      p8_valid;
  logic      p9_valid;
  position_t p7_info;
  position_t p8_info;
  position_t p9_info;
  logic [2:0] p7_candidates;
  logic [2:0] p8_candidates;
  logic [2:0] p9_candidates;
  logic [8:0] p7_table_flags;
  logic [8:0] p8_table_flags;
  logic [8:0] p9_table_flags;

  always_ff @(posedge clock) begin
    if (reset) begin
      p7_valid <= 1'b0;
      p8_valid <= 1'b0;
      p9_valid <= 1'b0;
      p10_valid <= 1'b0;
    end else begin
      p7_valid <= p6_valid;
      p8_valid <= p7_valid;
      p9_valid <= p8_valid;
      p10_valid <= p9_valid;
    end
  end

  always_ff @(posedge clock) begin
    p7_info <= p6_info;
    p8_info <= p7_info;
    p9_info <= p8_info;
    p10_info <= p9_info;
    p7_candidates <= p6_candidates;
    p8_candidates <= p7_candidates;
    p9_candidates <= p8_candidates;
    p10_candidates <= p9_candidates;
    p7_table_flags <= p6_table_flags;
    p8_table_flags <= p7_table_flags;
    p9_table_flags <= p8_table_flags;
    p10_table_flags <= p9_table_flags;
  end

  // Line to write
  // Line D falls due at position 32D+32. We copy it at its own last position,
  // when it is complete in its line register, and it then stays put for the
  // sixteen slots in which the lanes may write it.
  logic         write_load;
  logic         write_clock;
  logic [255:0] write_data;

  assign write_load = p7_valid && p7_info.position[4:0] == 5'd31;

  mcg_clock_gate u_write_gate (
    .clock      (clock),
    .enable     (write_load),
    .test_enable(scan_enable),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= line_register[p7_info.position[6:5]];
  end

  // Window of the position
  logic [1:0]                 window_line;
  logic [8*COMPARE_BYTES-1:0] window;
  logic                       window_clock;
  logic [8*COMPARE_BYTES-1:0] p9_window;

  assign window_line = p8_info.position[6:5];

  mcg_byte_aligner #(
    .INPUT_BYTES (64),
    .OUTPUT_BYTES(COMPARE_BYTES),
    .SHIFT_BITS  (5),
    .STEP_BYTES  (1)
  ) u_window (
    .data   ({line_register[window_line + 2'd1], line_register[window_line]}),
    .shift  (p8_info.position[4:0]),
    .aligned(window)
  );

  mcg_clock_gate u_window_gate (
    .clock      (clock),
    .enable     (p8_valid),
    .test_enable(scan_enable),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock) begin
    p9_window <= window;
  end

  // Bytes inside the window length
  logic [COMPARE_BYTES-1:0] p9_window_mask;

  always_comb begin
    for (int i = 0; i < COMPARE_BYTES; i++) begin
      p9_window_mask[i] = 6'(i) < p9_info.length;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mcg_verify_lane u_lane (
      .clock               (clock),
      .reset               (reset),
      .scan_enable         (scan_enable),
      .scan_mode           (scan_mode),
      .test                (test),
      .test_fail           (test_fail[2*lane +: 2]),
      .line_data           (line_data),
      .write_data          (write_data),
      .p6_position         (p6_info.position),
      .p6_candidate_valid  (p6_candidate_valid[lane]),
      .p6_candidate_offset (p6_candidate_offset[lane]),
      .p7_valid            (p7_valid),
      .p7_position         (p7_info.position),
      .p9_window           (p9_window),
      .p9_window_mask      (p9_window_mask),
      .p10_candidate_valid (p10_candidate_valid[lane]),
      .p10_candidate_offset(p10_candidate_offset[lane]),
      .p10_length          (p10_length[lane]),
      .p10_verify_drop     (p10_verify_drop[lane])
    );
  end

  // Forced writes this cycle
  always_comb begin
    verify_drops = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      verify_drops = verify_drops + 3'(p10_verify_drop[lane]);
    end
  end

endmodule
