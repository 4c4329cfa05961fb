// The three hash tables, striped over six banks, from the table slot at P2 to
// the hits at the end of P4. In the slot each bank arbitrates the lookups that
// map to it and serves its queue when none does, and the inserts of the
// position three back join their queues. Each table then assembles its bucket
// and hits on its own gated clock.
module mcg_table_banks
  import mcg_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             scan_mode,
  input  test_command_t    test,
  output logic [BANKS-1:0] test_fail,
  input  logic             p1_valid,
  input  position_t        p1_info,
  input  lookup_t          p1_lookup [TABLES],
  output logic             p4_valid,
  output position_t        p4_info,
  output logic [11:0]      p4_hit_position [TABLES*4],
  output logic             p4_hit_valid    [TABLES*4],
  output logic [2:0]       p4_table_hit,
  output logic [2:0]       p4_lookup_drop,
  output logic [2:0]       p4_table_active,
  output logic [1:0]       lookup_drops,
  output logic [1:0]       insert_drops
);

  // Table slot
  logic block_first;
  logic join_open;

  assign block_first = p1_info.first;

  // Inserts of x - 3 join only within the block
  assign join_open = p1_info.position >= 12'd3;

  // Lookups and inserts per bank
  logic        active         [TABLES];
  logic        lookup_request [BANKS][TABLES];
  logic [7:0]  lookup_row     [TABLES];
  logic        join_active    [TABLES];
  logic [2:0]  join_bank      [TABLES];
  logic [7:0]  join_row       [TABLES];
  logic        join_full      [TABLES];
  logic [63:0] join_bucket    [TABLES];
  logic        insert_valid   [BANKS][TABLES];

  // Joins are qualified by the slot late, inside the banks, to keep the
  // valid bit off their longest path.
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      active[t] = p1_valid & p1_lookup[t].active;
      lookup_row[t] = p1_lookup[t].row;
      for (int b = 0; b < BANKS; b++) begin
        lookup_request[b][t] = active[t] & (p1_lookup[t].bank == 3'(b));
        insert_valid[b][t] = join_open & join_active[t] & (join_bank[t] == 3'(b));
      end
    end
  end

  // Banks
  logic        bank_won     [BANKS][TABLES];
  logic        bank_dropped [BANKS][TABLES];
  logic [63:0] read_data    [BANKS];
  logic        read_valid   [BANKS];
  logic        entry_valid  [BANKS][QUEUE_DEPTH];
  logic [7:0]  entry_row    [BANKS][QUEUE_DEPTH];
  logic        entry_full   [BANKS][QUEUE_DEPTH];
  logic [1:0]  entry_last   [BANKS][QUEUE_DEPTH];
  logic [63:0] entry_bucket [BANKS][QUEUE_DEPTH];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mcg_table_bank u_bank (
      .clock         (clock),
      .reset         (reset),
      .scan_mode     (scan_mode),
      .scan_enable   (scan_enable),
      .test          (test),
      .test_fail     (test_fail[b]),
      .slot          (p1_valid),
      .block_first   (block_first),
      .lookup_request(lookup_request[b]),
      .lookup_row    (lookup_row),
      .lookup_won    (bank_won[b]),
      .insert_valid  (insert_valid[b]),
      .insert_row    (join_row),
      .insert_full   (join_full),
      .insert_bucket (join_bucket),
      .insert_dropped(bank_dropped[b]),
      .read_data     (read_data[b]),
      .read_valid    (read_valid[b]),
      .entry_valid   (entry_valid[b]),
      .entry_row     (entry_row[b]),
      .entry_full    (entry_full[b]),
      .entry_last    (entry_last[b]),
      .entry_bucket  (entry_bucket[b])
    );
  end

  // Winners and dropped lookups
  logic won [TABLES];
  logic lost [TABLES];
  logic dropped [TABLES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      won[t] = 1'b0;
      dropped[t] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        won[t] = won[t] | bank_won[b][t];
        dropped[t] = dropped[t] | bank_dropped[b][t];
      end
      lost[t] = active[t] & ~won[t];
    end
  end

  // Shared pipeline
  logic      p2_valid;
  logic      p3_valid;
  position_t p2_info;
  position_t p3_info;

  always_ff @(posedge clock) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clock) begin
    p2_info <= p1_info;
    p3_info <= p2_info;
    p4_info <= p3_info;
  end

  // Tables
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [11:0] hit_position [4];
    logic        hit_valid    [4];

    mcg_table_lookup u_lookup (
      .clock          (clock),
      .reset          (reset),
      .scan_enable    (scan_enable),
      .p1_valid       (p1_valid),
      .p1_active      (active[t]),
      .p1_won         (won[t]),
      .p1_bank        (p1_lookup[t].bank),
      .p1_row         (p1_lookup[t].row),
      .p1_tag         (p1_lookup[t].tag),
      .p2_valid       (p2_valid),
      .p3_valid       (p3_valid),
      .p3_position    (p3_info.position),
      .read_data      (read_data),
      .read_valid     (read_valid),
      .entry_valid    (entry_valid),
      .entry_row      (entry_row),
      .entry_full     (entry_full),
      .entry_last     (entry_last),
      .entry_bucket   (entry_bucket),
      .join_active    (join_active[t]),
      .join_bank      (join_bank[t]),
      .join_row       (join_row[t]),
      .join_full      (join_full[t]),
      .join_bucket    (join_bucket[t]),
      .p4_hit_position(hit_position),
      .p4_hit_valid   (hit_valid),
      .p4_table_hit   (p4_table_hit[t]),
      .p4_lookup_drop (p4_lookup_drop[t]),
      .p4_table_active(p4_table_active[t])
    );

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign p4_hit_position[4*t + k] = hit_position[k];
      assign p4_hit_valid[4*t + k] = hit_valid[k];
    end
  end

  // Event counts, one cycle after the slot
  // At most two lookups lose, since one per bank wins.
  logic [1:0] lookup_drop_count;
  logic [1:0] insert_drop_count;

  always_comb begin
    lookup_drop_count = 2'd0;
    insert_drop_count = 2'd0;
    for (int t = 0; t < TABLES; t++) begin
      lookup_drop_count = lookup_drop_count + 2'(lost[t]);
      insert_drop_count = insert_drop_count + 2'(dropped[t]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_drops <= 2'd0;
      insert_drops <= 2'd0;
    end else begin
      lookup_drops <= lookup_drop_count;
      insert_drops <= insert_drop_count;
    end
  end

endmodule
