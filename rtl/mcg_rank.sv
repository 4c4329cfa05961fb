// Rank picks the best of the four verified candidates and builds the record
// of the position. P11 scores every lane, eight bits for each byte of match
// less offset_cost bits for each bit of offset. P12 takes the best eligible
// score, the lower lane on a tie, and assembles the 64-bit record that goes
// into the output FIFO.
module mcg_rank
  import mcg_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  block_config_t    block_config [2],
  input  logic [1:0]       block_window [2],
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

  // Configuration and window of the position's block
  block_config_t configuration;
  logic [1:0]    window;

  assign configuration = block_config[p10_info.block[0]];
  assign window = block_window[p10_info.block[0]];

  // Offset bit length
  logic [3:0] offset_bits [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset_bits[lane] = '0;
      for (int b = 0; b < 12; b++) begin
        if (p10_candidate_offset[lane][b]) begin
          offset_bits[lane] = 4'(b + 1);
        end
      end
    end
  end

  // Offset bits 11 to 9 that must be 0 in the block's window. An offset is
  // the plain distance back, 1 to 4,095, so the bounds of 2,047, 1,023 and
  // 511 bytes are zero tests of its top bits.
  logic [2:0] window_mask;

  assign window_mask = {window != 2'd0, window[1], window == 2'd3};

  // Scores and eligibility
  logic [7:0]        offset_weight [LANES];
  logic signed [9:0] score         [LANES];
  logic [LANES-1:0]  in_window;
  logic [LANES-1:0]  eligible;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset_weight[lane] = 8'(configuration.offset_cost) * 8'(offset_bits[lane]);
      score[lane] = signed'({1'b0, p10_length[lane], 3'b000}) - signed'({2'b00, offset_weight[lane]});
      in_window[lane] = (p10_candidate_offset[lane][11:9] & window_mask) == 3'd0;
      eligible[lane] = (p10_length[lane] != 6'd0) && (p10_length[lane] >= configuration.min_match) && in_window[lane];
    end
  end

  // P11 registers
  logic              p11_valid;
  logic [11:0]       p11_position;
  logic [7:0]        p11_literal;
  logic              p11_first;
  logic              p11_last;
  logic [2:0]        p11_block;
  logic [11:0]       p11_offset [LANES];
  logic [5:0]        p11_length [LANES];
  logic signed [9:0] p11_score  [LANES];
  logic [LANES-1:0]  p11_eligible;
  logic [LANES-1:0]  p11_verify_drop;
  logic [2:0]        p11_candidates;
  logic [8:0]        p11_table_flags;

  always_ff @(posedge clock) begin
    if (reset) begin
      p11_valid <= 1'b0;
    end else begin
      p11_valid <= p10_valid;
    end
  end

  always_ff @(posedge clock) begin
    p11_position <= p10_info.position;
    p11_literal <= p10_info.literal;
    p11_first <= p10_info.first;
    p11_last <= p10_info.last;
    p11_block <= p10_info.block;
    p11_offset <= p10_candidate_offset;
    p11_length <= p10_length;
    p11_score <= score;
    p11_eligible <= eligible;
    p11_verify_drop <= p10_verify_drop;
    p11_candidates <= p10_candidates;
    p11_table_flags <= p10_table_flags;
  end

  // Best lane
  // Each pair of lanes is compared at once rather than in a tournament, so
  // the choice is one compare deep.
  logic [LANES-1:0] chosen;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chosen[lane] = p11_eligible[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && p11_eligible[other] && p11_score[other] >= p11_score[lane]) begin
          chosen[lane] = 1'b0;
        end
        if (other > lane && p11_eligible[other] && p11_score[other] > p11_score[lane]) begin
          chosen[lane] = 1'b0;
        end
      end
    end
  end

  // Match fields
  logic [11:0] match_offset;
  logic [5:0]  match_length;

  always_comb begin
    match_offset = '0;
    match_length = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) begin
        match_offset = match_offset | p11_offset[lane];
        match_length = match_length | p11_length[lane];
      end
    end
  end

  // Record
  logic [63:0] record;

  assign record = {
    p11_position,
    p11_literal,
    match_offset,
    match_length,
    |chosen,
    p11_first,
    p11_last,
    p11_block,
    p11_candidates,
    chosen,
    p11_verify_drop,
    p11_table_flags
  };

  // P12 registers
  always_ff @(posedge clock) begin
    if (reset) begin
      p12_valid <= 1'b0;
    end else begin
      p12_valid <= p11_valid;
    end
  end

  always_ff @(posedge clock) begin
    p12_record <= record;
  end

  // Verify never reports a length without a candidate or past the window
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    length_needs_candidate: assert property (@(posedge clock) disable iff (reset) p10_valid && !p10_candidate_valid[lane] |-> p10_length[lane] == 6'd0);
    length_within_window: assert property (@(posedge clock) disable iff (reset) p10_valid |-> p10_length[lane] <= p10_info.length);
  end

endmodule
