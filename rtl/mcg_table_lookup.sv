// Lookup path of one table after the table slot, on the table's own gated
// clock. At P3 the bucket of the looked-up row is taken from its queue entry
// and the macro word, and at P4 the inserts of the two previous positions go in
// front of it, the tags are compared and the position's own insert is formed.
// The last two inserts stay in staging registers, and in each slot the one that
// joins its queue in the next slot is copied into a join register.
module mcg_table_lookup
  import mcg_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        p1_valid,
  input  logic        p1_active,
  input  logic        p1_won,
  input  logic [2:0]  p1_bank,
  input  logic [7:0]  p1_row,
  input  logic [3:0]  p1_tag,
  input  logic        p2_valid,
  input  logic        p3_valid,
  input  logic [11:0] p3_position,

  input  logic [63:0] read_data    [BANKS],
  input  logic        read_valid   [BANKS],
  input  logic        entry_valid  [BANKS][QUEUE_DEPTH],
  input  logic [7:0]  entry_row    [BANKS][QUEUE_DEPTH],
  input  logic        entry_full   [BANKS][QUEUE_DEPTH],
  input  logic [1:0]  entry_last   [BANKS][QUEUE_DEPTH],
  input  logic [63:0] entry_bucket [BANKS][QUEUE_DEPTH],

  output logic        join_active,
  output logic [2:0]  join_bank,
  output logic [7:0]  join_row,
  output logic        join_full,
  output logic [63:0] join_bucket,

  output logic [11:0] p4_hit_position [4],
  output logic        p4_hit_valid    [4],
  output logic        p4_table_hit,
  output logic        p4_lookup_drop,
  output logic        p4_table_active
);

  localparam logic [63:0] EMPTY_BUCKET = {4{EMPTY_ENTRY}};

  function automatic logic [63:0] append_word(input logic [63:0] list, input logic [1:0] last, input logic [47:0] word);
    case (last)
      2'd0:    return {word[47:0], list[15:0]};
      2'd1:    return {word[31:0], list[31:0]};
      2'd2:    return {word[15:0], list[47:0]};
      default: return list;
    endcase
  endfunction

  // Staged inserts, newest first
  logic        staged_active [2];
  logic        staged_full   [2];
  logic [2:0]  staged_bank   [2];
  logic [7:0]  staged_row    [2];
  logic [63:0] staged_bucket [2];

  // Insert joining in the next slot. In a slot at position x that is the
  // insert of x - 2: at P4 now if P3 and P4 are both occupied, in the staging
  // registers otherwise.
  logic        join_source_active;
  logic        p2_active;
  logic        p3_active;
  logic        p3_won;
  logic [2:0]  p3_bank;
  logic [7:0]  p3_row;
  logic [63:0] insert_bucket;

  always_comb begin
    case ({p2_valid, p3_valid})
      2'b11:   join_source_active = p3_active;
      2'b00:   join_source_active = staged_active[1];
      default: join_source_active = staged_active[0];
    endcase
  end

  // Table clock
  logic gated_clock;
  logic gate_enable;

  assign gate_enable = p1_active | p2_active | (p3_valid & (p3_active | staged_active[0])) | (p1_valid & join_source_active);

  mcg_clock_gate u_gate (
    .clock      (clock),
    .enable     (gate_enable),
    .test_enable(scan_enable),
    .gated_clock(gated_clock)
  );

  // P2 registers
  logic       p2_won;
  logic [2:0] p2_bank;
  logic [7:0] p2_row;
  logic [3:0] p2_tag;

  always_ff @(posedge clock) begin
    if (reset) begin
      p2_active <= 1'b0;
      p2_won <= 1'b0;
    end else begin
      p2_active <= p1_active;
      p2_won <= p1_won;
    end
  end

  always_ff @(posedge gated_clock) begin
    p2_bank <= p1_bank;
    p2_row <= p1_row;
    p2_tag <= p1_tag;
  end

  // P3: queue entry of the row
  logic        queue_hit;
  logic        queue_full;
  logic [1:0]  queue_last;
  logic [63:0] queue_bucket;
  logic        entry_match [BANKS][QUEUE_DEPTH];

  always_comb begin
    queue_hit = 1'b0;
    queue_full = 1'b0;
    queue_last = 2'd0;
    queue_bucket = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_match[b][i] = (p2_bank == 3'(b)) & entry_valid[b][i] & (entry_row[b][i] == p2_row);
        queue_hit = queue_hit | entry_match[b][i];
        queue_full = queue_full | (entry_match[b][i] & entry_full[b][i]);
        queue_last = queue_last | ({2{entry_match[b][i]}} & entry_last[b][i]);
        queue_bucket = queue_bucket | ({64{entry_match[b][i]}} & entry_bucket[b][i]);
      end
    end
  end

  // P3: macro word and base bucket
  logic [63:0] macro_word;
  logic [63:0] base_bucket;

  always_comb begin
    macro_word = EMPTY_BUCKET;
    for (int b = 0; b < BANKS; b++) begin
      if (p2_bank == 3'(b) && read_valid[b]) begin
        macro_word = read_data[b];
      end
    end
  end

  always_comb begin
    base_bucket = macro_word;
    if (queue_hit && queue_full) begin
      base_bucket = queue_bucket;
    end else if (queue_hit) begin
      base_bucket = append_word(queue_bucket, queue_last, macro_word[47:0]);
    end
  end

  // P3: same row as the inserts of the two previous positions. The previous
  // position is at P4 now or already staged.
  logic       previous_active;
  logic [2:0] previous_bank;
  logic [7:0] previous_row;
  logic       earlier_active;
  logic [2:0] earlier_bank;
  logic [7:0] earlier_row;
  logic       previous_same;
  logic       earlier_same;

  always_comb begin
    if (p3_valid) begin
      previous_active = p3_active;
      previous_bank = p3_bank;
      previous_row = p3_row;
      earlier_active = staged_active[0];
      earlier_bank = staged_bank[0];
      earlier_row = staged_row[0];
    end else begin
      previous_active = staged_active[0];
      previous_bank = staged_bank[0];
      previous_row = staged_row[0];
      earlier_active = staged_active[1];
      earlier_bank = staged_bank[1];
      earlier_row = staged_row[1];
    end
  end

  assign previous_same = previous_active & (previous_bank == p2_bank) & (previous_row == p2_row);
  assign earlier_same = earlier_active & (earlier_bank == p2_bank) & (earlier_row == p2_row);

  // P3 registers
  logic        p3_previous_same;
  logic        p3_earlier_same;
  logic [3:0]  p3_tag;
  logic [63:0] p3_base;

  always_ff @(posedge clock) begin
    if (reset) begin
      p3_active <= 1'b0;
      p3_won <= 1'b0;
    end else begin
      p3_active <= p2_active;
      p3_won <= p2_won;
    end
  end

  always_ff @(posedge gated_clock) begin
    p3_bank <= p2_bank;
    p3_row <= p2_row;
    p3_tag <= p2_tag;
    p3_base <= base_bucket;
    p3_previous_same <= previous_same;
    p3_earlier_same <= earlier_same;
  end

  // P4: inserts of the two previous positions in front, same block only
  logic        previous_match;
  logic        earlier_match;
  logic [63:0] view;

  assign previous_match = p3_previous_same & (p3_position >= 12'd1);
  assign earlier_match = p3_earlier_same & (p3_position >= 12'd2);

  always_comb begin
    view = p3_base;
    if (earlier_match && staged_full[1]) begin
      view = staged_bucket[1];
    end else if (earlier_match) begin
      view = {p3_base[47:0], staged_bucket[1][15:0]};
    end
    if (previous_match && staged_full[0]) begin
      view = staged_bucket[0];
    end else if (previous_match) begin
      view = {view[47:0], staged_bucket[0][15:0]};
    end
  end

  // P4: hits
  logic hit [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit[k] = p3_won & (view[16*k+12 +: 4] == p3_tag) & (view[16*k +: 16] != EMPTY_ENTRY);
    end
  end

  // P4: own insert
  logic [15:0] new_entry;

  assign new_entry = {p3_tag, p3_position};
  assign insert_bucket = p3_won ? {view[47:0], new_entry} : {{3{EMPTY_ENTRY}}, new_entry};

  // Outputs at the end of P4
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        p4_hit_valid[k] <= 1'b0;
      end
      p4_table_hit <= 1'b0;
      p4_lookup_drop <= 1'b0;
      p4_table_active <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        p4_hit_valid[k] <= hit[k];
      end
      p4_table_hit <= hit[0] | hit[1] | hit[2] | hit[3];
      p4_lookup_drop <= p3_active & ~p3_won;
      p4_table_active <= p3_active;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int k = 0; k < 4; k++) begin
      p4_hit_position[k] <= view[16*k +: 12];
    end
  end

  // Staging shift, one step per position leaving P4
  always_ff @(posedge clock) begin
    if (reset) begin
      staged_active[0] <= 1'b0;
      staged_active[1] <= 1'b0;
    end else if (p3_valid) begin
      staged_active[0] <= p3_active;
      staged_active[1] <= staged_active[0];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (p3_valid) begin
      staged_full[0] <= p3_won;
      staged_bank[0] <= p3_bank;
      staged_row[0] <= p3_row;
      staged_bucket[0] <= insert_bucket;
      staged_full[1] <= staged_full[0];
      staged_bank[1] <= staged_bank[0];
      staged_row[1] <= staged_row[0];
      staged_bucket[1] <= staged_bucket[0];
    end
  end

  // Join register, loaded in every slot
  always_ff @(posedge clock) begin
    if (reset) begin
      join_active <= 1'b0;
    end else if (p1_valid) begin
      join_active <= join_source_active;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (p1_valid) begin
      case ({p2_valid, p3_valid})
        2'b11: begin
          join_full <= p3_won;
          join_bank <= p3_bank;
          join_row <= p3_row;
          join_bucket <= insert_bucket;
        end
        2'b00: begin
          join_full <= staged_full[1];
          join_bank <= staged_bank[1];
          join_row <= staged_row[1];
          join_bucket <= staged_bucket[1];
        end
        default: begin
          join_full <= staged_full[0];
          join_bank <= staged_bank[0];
          join_row <= staged_row[0];
          join_bucket <= staged_bucket[0];
        end
      endcase
    end
  end

endmodule
