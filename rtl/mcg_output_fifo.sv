// Record FIFO in front of the east port. The head record has a register of its
// own, so rec_valid and rec_data leave straight from flops and rec_ready only
// steers the head. The other fifteen places form a ring behind it. Admission
// takes a credit for every position, so a record always finds a place.
module mcg_output_fifo (
  input  logic        clock,
  input  logic        reset,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        admit,
  output logic        credit,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        record_sent
);
  import mcg_pkg::FIFO_DEPTH;

  localparam int RING_DEPTH = FIFO_DEPTH - 1;
  localparam logic [3:0] RING_LAST = 4'(RING_DEPTH - 1);

  logic [63:0] ring [RING_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  ring_count;

  // Head and ring moves. rec_ready arrives late in the cycle, so it only
  // enables the head and the pointers, and the head's next record is chosen
  // without it.
  logic        head_open;
  logic        ring_empty;
  logic        head_load;
  logic        head_from_ring;
  logic        head_from_push;
  logic        ring_push;
  logic [63:0] ring_read [16];
  logic [63:0] head_next;

  assign record_sent = rec_valid & rec_ready;
  assign head_open = ~rec_valid | rec_ready;
  assign ring_empty = ring_count == 4'd0;
  assign head_load = head_open & (~ring_empty | push);
  assign head_from_ring = head_open & ~ring_empty;
  assign head_from_push = head_open & ring_empty & push;
  assign ring_push = push & ~head_from_push;

  for (genvar i = 0; i < 16; i++) begin : read_port
    if (i < RING_DEPTH) begin : place
      assign ring_read[i] = ring[i];
    end else begin : beyond
      assign ring_read[i] = '0;
    end
  end

  assign head_next = ring_empty ? push_data : ring_read[read_pointer];

  // Head
  always_ff @(posedge clock) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else if (head_open) begin
      rec_valid <= ~ring_empty | push;
    end
  end

  always_ff @(posedge clock) begin
    if (head_load) begin
      rec_data <= head_next;
    end
  end

  // Ring. A record is written at the write pointer even when it goes straight
  // to the head, because the pointer then stays and the place is reused.
  always_ff @(posedge clock) begin
    if (push) begin
      ring[write_pointer] <= push_data;
    end
  end

  // Ring count for a head that stays and for one that takes a record
  logic [3:0] count_kept;
  logic [3:0] count_moved;

  assign count_kept = ring_count + 4'(push);
  assign count_moved = ring_empty ? 4'd0 : count_kept - 4'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
    end else begin
      if (ring_push) begin
        write_pointer <= (write_pointer == RING_LAST) ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_from_ring) begin
        read_pointer <= (read_pointer == RING_LAST) ? 4'd0 : read_pointer + 4'd1;
      end
      ring_count <= head_open ? count_moved : count_kept;
    end
  end

  // Credits are held for positions admitted and not yet sent. The free
  // places are counted in a thermometer code, bit i set while more than i are
  // free, so the late rec_ready only shifts it.
  logic [FIFO_DEPTH-1:0] free_places;

  assign credit = free_places[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      free_places <= '1;
    end else begin
      case ({admit, record_sent})
        2'b10: free_places <= free_places >> 1;
        2'b01: free_places <= {free_places[FIFO_DEPTH-2:0], 1'b1};
        default: free_places <= free_places;
      endcase
    end
  end

  // Credits keep the ring from overflowing
  ring_overflow: assert property (@(posedge clock) disable iff (reset) !(ring_push && ring_count == 4'(RING_DEPTH)));

endmodule
