// Merge turns the twelve table hits of a position into at most four distinct
// offsets, one for each verify lane. P5 takes the offset of every hit and marks
// the hits that repeat an earlier one in merge order (table 2 first, each
// bucket newest first). P6 numbers the hits that remain and hands the first
// four to lanes 0 to 3.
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

  localparam int HITS = TABLES * 4;

  // Hits in merge order
  logic [11:0] hit_position [HITS];
  logic        hit_valid    [HITS];

  always_comb begin
    for (int n = 0; n < HITS; n++) begin
      hit_position[n] = p4_hit_position[4 * (TABLES - 1 - n / 4) + n % 4];
      hit_valid[n] = p4_valid && p4_hit_valid[4 * (TABLES - 1 - n / 4) + n % 4];
    end
  end

  // Offsets
  logic [11:0] offset [HITS];

  always_comb begin
    for (int n = 0; n < HITS; n++) begin
      offset[n] = p4_info.position - hit_position[n];
    end
  end

  // Repeats of an earlier hit
  // Equal positions give equal offsets, so the compare runs beside the
  // subtraction instead of after it.
  logic [HITS-1:0] distinct;

  always_comb begin
    for (int n = 0; n < HITS; n++) begin
      distinct[n] = hit_valid[n];
      for (int m = 0; m < n; m++) begin
        if (hit_valid[m] && hit_position[m] == hit_position[n]) begin
          distinct[n] = 1'b0;
        end
      end
    end
  end

  // P5 registers
  logic            p5_valid;
  position_t       p5_info;
  logic [11:0]     p5_offset [HITS];
  logic [HITS-1:0] p5_distinct;
  logic [8:0]      p5_table_flags;

  always_ff @(posedge clock) begin
    if (reset) begin
      p5_valid <= 1'b0;
      p5_distinct <= '0;
    end else begin
      p5_valid <= p4_valid;
      p5_distinct <= distinct;
    end
  end

  always_ff @(posedge clock) begin
    p5_info <= p4_info;
    p5_offset <= offset;
    p5_table_flags <= p4_table_flags;
  end

  // Distinct hits ahead of each hit
  logic [3:0] ahead [HITS];

  always_comb begin
    for (int n = 0; n < HITS; n++) begin
      ahead[n] = '0;
      for (int m = 0; m < n; m++) begin
        ahead[n] = ahead[n] + 4'(p5_distinct[m]);
      end
    end
  end

  // First four to the lanes
  logic        lane_valid  [LANES];
  logic [11:0] lane_offset [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_offset[lane] = '0;
      for (int n = 0; n < HITS; n++) begin
        if (p5_distinct[n] && ahead[n] == 4'(lane)) begin
          lane_valid[lane] = 1'b1;
          lane_offset[lane] = lane_offset[lane] | p5_offset[n];
        end
      end
    end
  end

  // Candidate count
  logic [3:0] total;
  logic [2:0] candidates;

  assign total = ahead[HITS-1] + 4'(p5_distinct[HITS-1]);
  assign candidates = (total > 4'(LANES)) ? 3'(LANES) : total[2:0];

  // P6 registers
  always_ff @(posedge clock) begin
    if (reset) begin
      p6_valid <= 1'b0;
      p6_candidate_valid <= '{default: 1'b0};
    end else begin
      p6_valid <= p5_valid;
      p6_candidate_valid <= lane_valid;
    end
  end

  always_ff @(posedge clock) begin
    p6_info <= p5_info;
    p6_candidate_offset <= lane_offset;
    p6_candidates <= candidates;
    p6_table_flags <= p5_table_flags;
  end

endmodule
