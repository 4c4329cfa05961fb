// One table bank: a 256x64 macro, a valid bit per word and a queue of four
// pending inserts. In each table slot the bank serves its highest lookup, or
// else gives the slot to the queue head, which is written when it holds a full
// bucket and reads its row (a fill) when it holds only new entries. The inserts
// of the position three back then merge into the queue or take a free entry.
module mcg_table_bank
  import mcg_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_mode,
  input  logic          scan_enable,
  input  test_command_t test,
  output logic          test_fail,
  input  logic          slot,
  input  logic          block_first,

  input  logic          lookup_request [TABLES],
  input  logic [7:0]    lookup_row     [TABLES],
  output logic          lookup_won     [TABLES],

  input  logic          insert_valid  [TABLES],
  input  logic [7:0]    insert_row    [TABLES],
  input  logic          insert_full   [TABLES],
  input  logic [63:0]   insert_bucket [TABLES],
  output logic          insert_dropped [TABLES],

  output logic [63:0]   read_data,
  output logic          read_valid,
  output logic          entry_valid  [QUEUE_DEPTH],
  output logic [7:0]    entry_row    [QUEUE_DEPTH],
  output logic          entry_full   [QUEUE_DEPTH],
  output logic [1:0]    entry_last   [QUEUE_DEPTH],
  output logic [63:0]   entry_bucket [QUEUE_DEPTH]
);

  // A list entry keeps the index of its oldest entry in entry_last, so a fill
  // appends the word's newest entries after it.
  function automatic logic [63:0] append_word(input logic [63:0] list, input logic [1:0] last, input logic [47:0] word);
    case (last)
      2'd0:    return {word[47:0], list[15:0]};
      2'd1:    return {word[31:0], list[31:0]};
      2'd2:    return {word[15:0], list[47:0]};
      default: return list;
    endcase
  endfunction

  // Queue state
  logic [1:0]   head;
  logic [2:0]   count;
  logic [7:0]   row    [QUEUE_DEPTH];
  logic         full   [QUEUE_DEPTH];
  logic [1:0]   last   [QUEUE_DEPTH];
  logic [63:0]  bucket [QUEUE_DEPTH];
  logic         filled_last_slot;
  logic         fill_arriving;
  logic [255:0] word_valid;

  // Arbitration, table 2 first
  logic bank_busy;

  assign lookup_won[2] = lookup_request[2];
  assign lookup_won[1] = lookup_request[1] & ~lookup_request[2];
  assign lookup_won[0] = lookup_request[0] & ~lookup_request[1] & ~lookup_request[2];
  assign bank_busy = lookup_request[0] | lookup_request[1] | lookup_request[2];

  // Head write or fill read
  logic head_ready;
  logic head_write;
  logic head_fill;

  assign head_ready = slot & ~block_first & ~bank_busy & (count != 3'd0) & ~filled_last_slot;
  assign head_write = head_ready & full[head];
  assign head_fill = head_ready & ~full[head];

  // Macro access
  logic [7:0]  address;
  logic        read;
  logic [63:0] head_bucket;

  always_comb begin
    address = row[head];
    for (int t = 0; t < TABLES; t++) begin
      if (lookup_request[t]) begin
        address = lookup_row[t];
      end
    end
  end

  assign read = bank_busy | head_fill;
  assign head_bucket = bucket[head];

  mcg_sram_256x64 u_sram (
    .clock       (clock),
    .reset       (reset),
    .scan_mode   (scan_mode),
    .scan_enable (scan_enable),
    .test        (test),
    .test_fail   (test_fail),
    .enable      (read | head_write),
    .write_enable(head_write),
    .address     (address),
    .write_data  (head_bucket),
    .read_data   (read_data)
  );

  // Word valid bits
  always_ff @(posedge clock) begin
    if (reset | (slot & block_first)) begin
      word_valid <= '0;
    end else if (head_write) begin
      word_valid[address] <= 1'b1;
    end
  end

  // The valid bit of the word read is looked up in the cycle after the read.
  // The bank's own bits can't change in a slot that reads it, and a clear at a
  // block's first position is already in place then, as the read needs.
  logic [7:0] read_row;

  always_ff @(posedge clock) begin
    if (read) begin
      read_row <= address;
    end
  end

  assign read_valid = word_valid[read_row];

  // Fill tracking
  always_ff @(posedge clock) begin
    if (reset) begin
      fill_arriving <= 1'b0;
      filled_last_slot <= 1'b0;
    end else begin
      fill_arriving <= head_fill;
      if (slot) begin
        filled_last_slot <= head_fill;
      end
    end
  end

  // Entries with the arriving fill applied to the head. The head is skipped
  // if a full insert replaced it in the slot of its fill read.
  logic [47:0] fill_word;
  logic [63:0] filled_head;
  logic [63:0] current_bucket [QUEUE_DEPTH];
  logic        current_full   [QUEUE_DEPTH];

  assign fill_word = read_valid ? read_data[47:0] : {3{EMPTY_ENTRY}};
  assign filled_head = append_word(head_bucket, last[head], fill_word);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      current_bucket[i] = bucket[i];
      current_full[i] = full[i];
      if (fill_arriving && head == 2'(i) && !full[i]) begin
        current_bucket[i] = filled_head;
        current_full[i] = 1'b1;
      end
    end
  end

  // Queue positions
  logic [1:0] tail;
  logic       occupied [QUEUE_DEPTH];
  logic       at_head  [QUEUE_DEPTH];
  logic [1:0] rank     [QUEUE_DEPTH];

  assign tail = head + count[1:0];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      occupied[i] = {1'b0, 2'(i) - head} < count;
      at_head[i] = head == 2'(i);
      rank[i] = 2'(i) - tail;
    end
  end

  // Merges by row
  logic merge_early [TABLES][QUEUE_DEPTH];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        merge_early[t][i] = insert_valid[t] & occupied[i] & (row[i] == insert_row[t]);
      end
    end
  end

  // Joins are worked out both with and without a head write, since the write
  // depends on this slot's lookups and arrives last. A written head takes no
  // merge and becomes the last free entry. Free entries, ranked from the tail,
  // go to the inserts that need one in table order 2, 1, 0.
  logic       merge_if   [2][TABLES][QUEUE_DEPTH];
  logic       merged_if  [2][TABLES];
  logic       needs_if   [2][TABLES];
  logic       free_if    [2][QUEUE_DEPTH];
  logic       take_if    [2][TABLES][QUEUE_DEPTH];
  logic       dropped_if [2][TABLES];
  logic [1:0] taken_if   [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int t = 0; t < TABLES; t++) begin
        merged_if[w][t] = 1'b0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          merge_if[w][t][i] = merge_early[t][i] & ~(w[0] & at_head[i]);
          merged_if[w][t] = merged_if[w][t] | merge_if[w][t][i];
        end
        needs_if[w][t] = insert_valid[t] & ~merged_if[w][t];
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        free_if[w][i] = ~occupied[i] | (w[0] & at_head[i]);
        take_if[w][2][i] = 1'b0;
        take_if[w][1][i] = 1'b0;
        take_if[w][0][i] = 1'b0;
        case (rank[i])
          2'd0: begin
            take_if[w][2][i] = needs_if[w][2];
            take_if[w][1][i] = needs_if[w][1] & ~needs_if[w][2];
            take_if[w][0][i] = needs_if[w][0] & ~needs_if[w][1] & ~needs_if[w][2];
          end
          2'd1: begin
            take_if[w][1][i] = needs_if[w][1] & needs_if[w][2];
            take_if[w][0][i] = needs_if[w][0] & (needs_if[w][1] ^ needs_if[w][2]);
          end
          2'd2: begin
            take_if[w][0][i] = needs_if[w][0] & needs_if[w][1] & needs_if[w][2];
          end
          default: begin
          end
        endcase
        for (int t = 0; t < TABLES; t++) begin
          take_if[w][t][i] = take_if[w][t][i] & free_if[w][i];
        end
      end
      taken_if[w] = 2'd0;
      for (int t = 0; t < TABLES; t++) begin
        dropped_if[w][t] = needs_if[w][t] & ~(take_if[w][t][0] | take_if[w][t][1] | take_if[w][t][2] | take_if[w][t][3]);
        if (needs_if[w][t] && !dropped_if[w][t]) begin
          taken_if[w] = taken_if[w] + 2'd1;
        end
      end
    end
  end

  // Outcome of the slot
  logic       merge [TABLES][QUEUE_DEPTH];
  logic       take  [TABLES][QUEUE_DEPTH];
  logic [2:0] count_if [2];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        merge[t][i] = head_write ? merge_if[1][t][i] : slot & merge_if[0][t][i];
        take[t][i] = head_write ? take_if[1][t][i] : slot & take_if[0][t][i];
      end
      insert_dropped[t] = head_write ? dropped_if[1][t] : slot & dropped_if[0][t];
    end
    count_if[0] = count + 3'(taken_if[0]);
    count_if[1] = count - 3'd1 + 3'(taken_if[1]);
  end

  // Queue pointers
  always_ff @(posedge clock) begin
    if (reset | (slot & block_first)) begin
      head <= 2'd0;
      count <= 3'd0;
    end else if (slot) begin
      head <= head + 2'(head_write);
      count <= head_write ? count_if[1] : count_if[0];
    end
  end

  // Entry contents. A full insert and a new entry both load the insert's
  // bucket; a list insert goes in front of what the entry holds.
  always_ff @(posedge clock) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      bucket[i] <= current_bucket[i];
      full[i] <= current_full[i];
      for (int t = 0; t < TABLES; t++) begin
        if (take[t][i] || (merge[t][i] && insert_full[t])) begin
          bucket[i] <= insert_bucket[t];
          full[i] <= insert_full[t];
        end
        if (merge[t][i] && !insert_full[t]) begin
          bucket[i] <= {current_bucket[i][47:0], insert_bucket[t][15:0]};
          last[i] <= (last[i] == 2'd3) ? 2'd3 : last[i] + 2'd1;
        end
        if (take[t][i]) begin
          row[i] <= insert_row[t];
          last[i] <= 2'd0;
        end
      end
    end
  end

  // View for the lookups at P3
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_valid[i] = occupied[i];
      entry_row[i] = row[i];
      entry_full[i] = full[i];
      entry_last[i] = last[i];
      entry_bucket[i] = bucket[i];
    end
  end

endmodule
