// Input side of the matcher. Beats from the block buffer go into four 32-byte
// line registers, each taken only shortly before a position needs it, and the
// next position X is admitted at P0 once the beat that completes its window has
// arrived and the output FIFO has a credit. The beat count runs on into the next
// block, so a new block's first beats arrive while the old block's last
// positions are still being admitted.
module mcg_window
  import mcg_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          mid_block,
  input  logic          configured,
  input  config_t       pending_config,
  input  logic          credit,
  input  logic          test_busy,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [63:0]   in_data,
  input  logic          in_last,
  output logic          p0_valid,
  output position_t     p0_info,
  output logic [63:0]   p0_bytes,
  output logic [1023:0] line_data,
  output block_config_t block_config [2],
  output logic [1:0]    block_window [2],
  output logic          block_start,
  output logic          block_open,
  output logic          framing_error
);

  localparam logic [11:0] LAST_POSITION = 12'd4095;
  localparam logic [8:0] LAST_BEAT = 9'd511;
  localparam logic [3:0] DRAIN_CYCLES = 4'd13;
  localparam logic [5:0] FULL_WINDOW = 6'(COMPARE_BYTES);
  localparam logic [5:0] SPAN_FIRST = 6'(8 * ((COMPARE_BYTES - 1) / 8) + 8);

  // Completing beats c(0), c(1) and c(2) of a block
  localparam logic [9:0] COMPLETE_FIRST = 10'((COMPARE_BYTES - 1) / 8);
  localparam logic [9:0] COMPLETE_SECOND = 10'(COMPARE_BYTES / 8);
  localparam logic [9:0] COMPLETE_THIRD = 10'((COMPARE_BYTES + 1) / 8);

  // Tail rule near a block's start: t(p) = 102 for p = 0 to 5, and
  // (4095 - p) mod 10 is 5 at p = 0 and 2 at p = 3
  localparam logic [8:0] TAIL_START = 9'd102;
  localparam logic [3:0] PHASE_AT_ZERO = 4'd5;
  localparam logic [3:0] PHASE_AT_THREE = 4'd2;

  // Position and beat state. Completing beats are kept for X, X+1 and X+2,
  // counted like N from the start of X's block, and the tail rule is followed
  // for X+3 by a divide-by-ten counter.
  logic [11:0] position;
  logic [9:0]  beats;
  logic [9:0]  complete_beat;
  logic [9:0]  next_complete_beat;
  logic [9:0]  later_complete_beat;
  logic [8:0]  tail_beat;
  logic [3:0]  tail_phase;
  logic [5:0]  span;
  logic [5:0]  window_length;
  logic [2:0]  block;
  logic        window_ready;
  logic        beat_ready;
  logic        beat_zero;
  logic        draining;
  logic [3:0]  drain_count;
  logic        discard;

  // Line registers as sixteen beat words, word w holding beat N with N mod 16 = w
  logic [63:0] line_words [16];

  // Bytes X to X+7
  logic [63:0] window_bytes;

  // Handshake and admission
  logic beat_taken;
  logic take;
  logic slot_open;
  logic admit;
  logic at_last;
  logic wrap;
  logic framing_beat;
  logic idle;
  logic drain_done;
  logic restart;

  assign in_ready = configured & (discard | (beat_ready & ~draining & ((pending_config.enable & ~test_busy) | ~beat_zero)));
  assign beat_taken = in_valid & in_ready;
  assign take = beat_taken & ~discard;
  assign slot_open = in_ready & ~discard;
  assign admit = credit & window_ready;
  assign at_last = position == LAST_POSITION;
  assign wrap = admit & at_last;
  assign framing_beat = take & in_last & (beats[8:0] != LAST_BEAT);
  assign idle = draining & ~window_ready;
  assign drain_done = idle & (drain_count == DRAIN_CYCLES - 4'd1);
  assign restart = reset | drain_done;

  // Beat rule for the next cycle, worked out for each of admit and take. The
  // 56-byte buffer limit needs no logic, because the other terms never let it
  // bind: the need rule keeps beats within X+40 bytes, and a new block's first
  // beats follow beat 511, which waits for X >= 4085. The assertion below
  // holds the design to it.
  logic [9:0] beats_after;
  logic       first_now;
  logic       first_after;
  logic       ready_stay_hold;
  logic       ready_stay_take;
  logic       ready_advance_hold;
  logic       ready_advance_take;
  logic       beat_ready_next;

  assign beats_after = beats + 10'd1;
  assign first_now = beats[8:0] < COMPLETE_FIRST[8:0];
  assign first_after = beats_after[8:0] < COMPLETE_FIRST[8:0];
  assign ready_stay_hold = first_now | (beats <= next_complete_beat);
  assign ready_stay_take = first_after | (beats < next_complete_beat);
  assign ready_advance_hold = first_now | (beats <= later_complete_beat);
  assign ready_advance_take = first_after | (beats < later_complete_beat);

  buffer_limit: assert property (@(posedge clock) disable iff (reset)
    take |-> {beats, 3'b000} + 13'd8 <= {1'b0, position} + 13'(BUFFER_BYTES));

  always_comb begin
    if (admit) begin
      beat_ready_next = take ? ready_advance_take : ready_advance_hold;
    end else begin
      beat_ready_next = take ? ready_stay_take : ready_stay_hold;
    end
  end

  // Window of X for the next cycle
  logic window_ready_next;

  always_comb begin
    if (admit) begin
      window_ready_next = take ? (beats >= next_complete_beat) : (beats > next_complete_beat);
    end else begin
      window_ready_next = take ? (beats >= complete_beat) : (beats > complete_beat);
    end
  end

  // Beat count, moved back by a block when X wraps
  logic [9:0] beats_counted;
  logic [9:0] beats_next;
  logic       beat_zero_next;

  assign beats_counted = take ? beats_after : beats;
  assign beats_next = {beats_counted[9] & ~wrap, beats_counted[8:0]};
  assign beat_zero_next = take ? (beats[8:0] == LAST_BEAT) : (beats[8:0] == 9'd0);

  // Completing beat of X+3
  logic        ahead_wraps;
  logic [9:0]  normal_sum;
  logic [9:0]  normal_beat;
  logic [8:0]  fresh_beat;
  logic [9:0]  fresh_complete_beat;

  assign ahead_wraps = position > LAST_POSITION - 12'd3;
  assign normal_sum = 10'(({1'b0, position} + 13'(COMPARE_BYTES + 2)) >> 3);
  assign normal_beat = {normal_sum[9] & ~ahead_wraps, normal_sum[8:0]};
  assign fresh_beat = (normal_beat < {1'b0, tail_beat}) ? normal_beat[8:0] : tail_beat;
  assign fresh_complete_beat = {ahead_wraps & ~at_last, fresh_beat};

  // Window length of X+1. The span 8 c(x) + 8 - x shrinks by one from one
  // position to the next, or grows by seven where c(x) steps, and c(x) steps
  // by one at most, so its lowest bit tells.
  logic [5:0] span_after;
  logic [5:0] length_after;

  always_comb begin
    if (at_last) begin
      span_after = SPAN_FIRST;
    end else if (next_complete_beat[0] != complete_beat[0]) begin
      span_after = span + 6'd7;
    end else begin
      span_after = span - 6'd1;
    end
  end

  assign length_after = (span_after < FULL_WINDOW) ? span_after : FULL_WINDOW;

  // Position state
  always_ff @(posedge clock) begin
    if (restart) begin
      position <= '0;
      complete_beat <= COMPLETE_FIRST;
      next_complete_beat <= COMPLETE_SECOND;
      later_complete_beat <= COMPLETE_THIRD;
      tail_beat <= TAIL_START;
      tail_phase <= PHASE_AT_THREE;
      span <= SPAN_FIRST;
      window_length <= FULL_WINDOW;
    end else if (admit) begin
      position <= position + 12'd1;
      complete_beat <= {next_complete_beat[9] & ~at_last, next_complete_beat[8:0]};
      next_complete_beat <= {later_complete_beat[9] & ~at_last, later_complete_beat[8:0]};
      later_complete_beat <= fresh_complete_beat;
      span <= span_after;
      window_length <= length_after;
      if (tail_phase != 4'd0) begin
        tail_phase <= tail_phase - 4'd1;
      end else if (tail_beat == LAST_BEAT) begin
        tail_phase <= PHASE_AT_ZERO;
        tail_beat <= TAIL_START;
      end else begin
        tail_phase <= 4'd9;
        tail_beat <= tail_beat + 9'd1;
      end
    end
  end

  // Beat state
  always_ff @(posedge clock) begin
    if (restart) begin
      beats <= '0;
      window_ready <= 1'b0;
      beat_ready <= 1'b1;
      beat_zero <= 1'b1;
    end else begin
      beats <= beats_next;
      window_ready <= window_ready_next;
      beat_ready <= beat_ready_next;
      beat_zero <= beat_zero_next;
    end
  end

  // Block count
  always_ff @(posedge clock) begin
    if (reset) begin
      block <= '0;
    end else if (wrap | drain_done) begin
      block <= block + 3'd1;
    end
  end

  // Framing error and drain. After an early in_last the remaining complete
  // positions are admitted, then the window waits for 13 idle cycles, which
  // empties P0 to P12, before it starts a new block at line 0.
  always_ff @(posedge clock) begin
    if (restart) begin
      draining <= 1'b0;
    end else if (framing_beat) begin
      draining <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (restart | ~idle) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= framing_beat;
    end
  end

  // Discard after a reset in mid-block. The flag comes from the always-on
  // side, which saw the beats before the reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      discard <= mid_block;
    end else if (beat_taken & in_last) begin
      discard <= 1'b0;
    end
  end

  // Line registers. The word of beat N is written whenever in_ready would
  // let beat N in, whether or not in_valid is high, so the late in_valid
  // drives no wide enables. Until beat N arrives no window reaches that word.
  always_ff @(posedge clock) begin
    if (slot_open) begin
      line_words[beats[3:0]] <= in_data;
    end
  end

  for (genvar w = 0; w < 16; w++) begin : line_export
    assign line_data[64*w +: 64] = line_words[w];
  end

  // Bytes X to X+7. They mirror the line registers at those bytes: they move
  // down a byte when X is admitted, byte X+8 is read from the line registers,
  // and bytes of beat N are replaced when its word is written. Admission and
  // input data come late, so both outcomes are made ready and chosen last.
  logic [3:0] low_word;
  logic [3:0] high_word;
  logic       beat_in_low;
  logic       beat_in_high;

  assign low_word = position[6:3];
  assign beat_in_low = slot_open & (beats[3:0] == low_word);
  assign beat_in_high = slot_open & (beats[3:0] == high_word);

  // Word number X/8+1, which selects the read of byte X+8
  always_ff @(posedge clock) begin
    if (restart) begin
      high_word <= 4'd1;
    end else if (admit & (position[2:0] == 3'd7)) begin
      high_word <= high_word + 4'd1;
    end
  end

  logic [7:0]  byte_ahead;
  logic [63:0] incoming_bytes;
  logic [63:0] window_next;

  assign byte_ahead = line_words[high_word][8*position[2:0] +: 8];
  assign incoming_bytes = 64'({in_data, in_data} >> {position[2:0], 3'b000});

  for (genvar j = 0; j < 8; j++) begin : window_byte
    localparam int NEXT = (j + 1) % 8;

    logic       stay_from_beat;
    logic       advance_from_beat;
    logic [7:0] stay_byte;
    logic [7:0] advance_byte;
    logic [7:0] advance_source;

    // X stays
    assign stay_from_beat = (4'(position[2:0]) + 4'(j) > 4'd7) ? beat_in_high : beat_in_low;
    assign stay_byte = stay_from_beat ? incoming_bytes[8*j +: 8] : window_bytes[8*j +: 8];

    // X is admitted
    if (j < 7) begin : held
      assign advance_source = window_bytes[8*j+8 +: 8];
    end else begin : read
      assign advance_source = byte_ahead;
    end
    assign advance_from_beat = (4'(position[2:0]) + 4'(j + 1) > 4'd7) ? beat_in_high : beat_in_low;
    assign advance_byte = advance_from_beat ? incoming_bytes[8*NEXT +: 8] : advance_source;

    assign window_next[8*j +: 8] = admit ? advance_byte : stay_byte;
  end

  always_ff @(posedge clock) begin
    window_bytes <= window_next;
  end

  // P0
  assign p0_valid = admit;
  assign p0_bytes = window_bytes;
  assign p0_info.first = position == 12'd0;
  assign p0_info.last = at_last;
  assign p0_info.block = block;
  assign p0_info.position = position;
  assign p0_info.length = window_length;
  assign p0_info.literal = window_bytes[7:0];

  // Blocks are counted as they start, at beat 0, so that a block ended by
  // in_last before its first position is counted too.
  assign block_start = take & beat_zero;

  // A block starts only while the newest configuration enables the engine.
  // Its positions may later run on a value with the engine off.
  block_enabled: assert property (@(posedge clock) disable iff (reset) block_start |-> pending_config.enable);

  // Block open for the memory test. Between blocks X and the beat count are
  // both 0, and a block being drained or dropped counts as open.
  assign block_open = (position != 12'd0) | (beats != 10'd0) | draining | discard;

  // Configuration of each block, taken at its first position
  always_ff @(posedge clock) begin
    if (admit & (position == 12'd0)) begin
      block_config[block[0]] <= block_config_t'(pending_config[10:0]);
      block_window[block[0]] <= pending_config.window;
    end
  end

endmodule
