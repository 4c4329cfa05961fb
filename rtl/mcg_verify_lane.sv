// One verify lane measures how far the candidate at one offset matches. The
// lane keeps its own copy of the block in two history macros, even lines and
// odd lines, and writes each line into them once the window has moved past
// it, in a slot in which it does not read that macro. A source line comes
// from the macros once the lane has written it and from the window unit's
// line registers before that.
module mcg_verify_lane
  import mcg_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_enable,
  input  logic                       scan_mode,
  input  test_command_t              test,
  output logic [1:0]                 test_fail,
  input  logic [1023:0]              line_data,
  input  logic [255:0]               write_data,
  input  logic [11:0]                p6_position,
  input  logic                       p6_candidate_valid,
  input  logic [11:0]                p6_candidate_offset,
  input  logic                       p7_valid,
  input  logic [11:0]                p7_position,
  input  logic [8*COMPARE_BYTES-1:0] p9_window,
  input  logic [COMPARE_BYTES-1:0]   p9_window_mask,
  output logic                       p10_candidate_valid,
  output logic [11:0]                p10_candidate_offset,
  output logic [5:0]                 p10_length,
  output logic                       p10_verify_drop
);

  // Line registers
  logic [255:0] line_register [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line_register[i] = line_data[256*i +: 256];
    end
  end

  // Source start
  logic [11:0] source;

  assign source = p6_position - p6_candidate_offset;

  // Source distance in lines
  // The source starts (offset >> 5) + borrow lines behind the window's line,
  // where borrow is set when the offset's low five bits exceed the
  // position's. Testing that distance against one, two and three lines here
  // keeps the subtraction out of the slot logic in P8.
  logic borrow;
  logic back_one;
  logic back_two;
  logic back_three;

  assign borrow = p6_candidate_offset[4:0] > p6_position[4:0];
  assign back_one = (p6_candidate_offset[11:5] != 7'd0) || borrow;
  assign back_two = (p6_candidate_offset[11:6] != 6'd0) || (p6_candidate_offset[5] && borrow);
  assign back_three = (p6_candidate_offset[11:7] != 5'd0) || (p6_candidate_offset[6] && (p6_candidate_offset[5] || borrow));

  // P7 registers
  logic        p7_candidate_valid;
  logic [11:0] p7_offset;
  logic [11:0] p7_source;
  logic [5:0]  p7_even_row;
  logic        p7_back_one;
  logic        p7_back_two;
  logic        p7_back_three;

  always_ff @(posedge clock) begin
    if (reset) begin
      p7_candidate_valid <= 1'b0;
    end else begin
      p7_candidate_valid <= p6_candidate_valid;
    end
  end

  always_ff @(posedge clock) begin
    p7_offset <= p6_candidate_offset;
    p7_source <= source;
    p7_even_row <= source[11:6] + 6'(source[5]);
    p7_back_one <= back_one;
    p7_back_two <= back_two;
    p7_back_three <= back_three;
  end

  // Pending line
  // Line D-1 falls due at the first position of line D and is written by the
  // slot of 32D+15, so the only line that can be pending is the one just
  // behind the window's line, and every older line is in the macros. Nothing
  // is due at a block's first position, which restarts the lane for the new
  // block.
  logic due_line_written;
  logic line_start;
  logic last_slot;
  logic pending;

  assign line_start = p7_position[4:0] == 5'd0;
  assign last_slot = p7_position[4:0] == 5'(FORCE_SLOTS - 1);
  assign pending = p7_valid && (line_start ? (p7_position[11:5] != 7'd0) : !due_line_written);

  // Macro reads
  // A source line is in the macros when it lies behind the pending line, or
  // behind the window's line when nothing is pending.
  logic read_low;
  logic read_high;
  logic even_read;
  logic odd_read;

  assign read_low = p7_candidate_valid && (pending ? p7_back_two : p7_back_one);
  assign read_high = p7_candidate_valid && (pending ? p7_back_three : p7_back_two);
  assign even_read = p7_source[5] ? read_high : read_low;
  assign odd_read = p7_source[5] ? read_low : read_high;

  // Line write
  // The pending line is even when the window's line is odd.
  logic conflict;
  logic write;
  logic force_write;
  logic even_write;
  logic odd_write;

  assign conflict = p7_position[5] ? even_read : odd_read;
  assign write = pending && (!conflict || last_slot);
  assign force_write = pending && conflict && last_slot;
  assign even_write = write && p7_position[5];
  assign odd_write = write && !p7_position[5];

  always_ff @(posedge clock) begin
    if (reset) begin
      due_line_written <= 1'b1;
    end else if (p7_valid) begin
      due_line_written <= !pending || write;
    end
  end

  // History macros, accessed at the edge that starts P8
  logic         even_enable;
  logic [5:0]   even_address;
  logic [255:0] even_data;
  logic         odd_enable;
  logic [5:0]   odd_address;
  logic [255:0] odd_data;

  assign even_enable = even_write || even_read;
  assign even_address = even_write ? p7_position[11:6] : p7_even_row;
  assign odd_enable = odd_write || odd_read;
  assign odd_address = odd_write ? (p7_position[11:6] - 6'd1) : p7_source[11:6];

  mcg_sram_64x256 u_even (
    .clock       (clock),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .scan_enable (scan_enable),
    .test        (test),
    .test_fail   (test_fail[0]),
    .enable      (even_enable),
    .write_enable(even_write),
    .address     (even_address),
    .write_data  (write_data),
    .read_data   (even_data)
  );

  mcg_sram_64x256 u_odd (
    .clock       (clock),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .scan_enable (scan_enable),
    .test        (test),
    .test_fail   (test_fail[1]),
    .enable      (odd_enable),
    .write_enable(odd_write),
    .address     (odd_address),
    .write_data  (write_data),
    .read_data   (odd_data)
  );

  // P8 registers
  logic        p8_candidate_valid;
  logic        p8_drop;
  logic [11:0] p8_offset;
  logic        p8_read_low;
  logic        p8_read_high;
  logic [6:0]  p8_source;

  always_ff @(posedge clock) begin
    if (reset) begin
      p8_candidate_valid <= 1'b0;
      p8_drop <= 1'b0;
    end else begin
      p8_candidate_valid <= p7_candidate_valid;
      p8_drop <= force_write;
    end
  end

  always_ff @(posedge clock) begin
    p8_offset <= p7_offset;
    p8_read_low <= read_low;
    p8_read_high <= read_high;
    p8_source <= p7_source[6:0];
  end

  // Source lines
  logic [255:0] low_line;
  logic [255:0] high_line;

  assign low_line = p8_read_low ? (p8_source[5] ? odd_data : even_data) : line_register[p8_source[6:5]];
  assign high_line = p8_read_high ? (p8_source[5] ? even_data : odd_data) : line_register[p8_source[6:5] + 2'd1];

  // Coarse alignment, four bytes a step
  logic [8*COMPARE_BYTES+23:0] coarse;

  mcg_byte_aligner #(
    .INPUT_BYTES (64),
    .OUTPUT_BYTES(COMPARE_BYTES + 3),
    .SHIFT_BITS  (3),
    .STEP_BYTES  (4)
  ) u_coarse (
    .data   ({high_line, low_line}),
    .shift  (p8_source[4:2]),
    .aligned(coarse)
  );

  // P9 registers
  logic                        data_clock;
  logic                        p9_candidate_valid;
  logic                        p9_drop;
  logic [11:0]                 p9_offset;
  logic [8*COMPARE_BYTES+23:0] p9_coarse;
  logic [1:0]                  p9_fine_shift;

  mcg_clock_gate u_clock_gate (
    .clock      (clock),
    .enable     (p8_candidate_valid && !p8_drop),
    .test_enable(scan_enable),
    .gated_clock(data_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      p9_candidate_valid <= 1'b0;
      p9_drop <= 1'b0;
    end else begin
      p9_candidate_valid <= p8_candidate_valid;
      p9_drop <= p8_drop;
    end
  end

  always_ff @(posedge clock) begin
    p9_offset <= p8_offset;
  end

  always_ff @(posedge data_clock) begin
    p9_coarse <= coarse;
    p9_fine_shift <= p8_source[1:0];
  end

  // Fine alignment
  logic [8*COMPARE_BYTES-1:0] source_bytes;

  mcg_byte_aligner #(
    .INPUT_BYTES (COMPARE_BYTES + 3),
    .OUTPUT_BYTES(COMPARE_BYTES),
    .SHIFT_BITS  (2),
    .STEP_BYTES  (1)
  ) u_fine (
    .data   (p9_coarse),
    .shift  (p9_fine_shift),
    .aligned(source_bytes)
  );

  // Byte compare
  logic [COMPARE_BYTES-1:0] equal;
  logic [COMPARE_BYTES-1:0] run;

  always_comb begin
    for (int i = 0; i < COMPARE_BYTES; i++) begin
      equal[i] = p9_window_mask[i] && (source_bytes[8*i +: 8] == p9_window[8*i +: 8]);
    end
  end

  for (genvar i = 0; i < COMPARE_BYTES; i++) begin : g_run
    assign run[i] = &equal[i:0];
  end

  // Leading equal bytes
  logic [5:0] match_length;

  always_comb begin
    match_length = '0;
    for (int i = 1; i < COMPARE_BYTES; i++) begin
      if (run[i-1] && !equal[i]) begin
        match_length = match_length | 6'(i);
      end
    end
    if (run[COMPARE_BYTES-1]) begin
      match_length = match_length | 6'(COMPARE_BYTES);
    end
  end

  // P10 registers
  always_ff @(posedge clock) begin
    if (reset) begin
      p10_candidate_valid <= 1'b0;
      p10_verify_drop <= 1'b0;
    end else begin
      p10_candidate_valid <= p9_candidate_valid;
      p10_verify_drop <= p9_drop;
    end
  end

  always_ff @(posedge clock) begin
    p10_candidate_offset <= p9_offset;
    p10_length <= (p9_candidate_valid && !p9_drop) ? match_length : 6'd0;
  end

  // Pending lines never outlive the sixteenth slot
  pending_in_time: assert property (@(posedge clock) disable iff (reset) pending |-> p7_position[4:0] <= 5'(FORCE_SLOTS - 1));

endmodule
