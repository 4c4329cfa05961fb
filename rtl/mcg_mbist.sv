// Memory test controller. It runs March C- at speed on the six bank macros
// and the eight history macros together, once with a solid and once with a
// checkerboard background, by broadcasting one registered command a cycle to
// the collars. A run starts when the ring's run tag changes by a host start,
// the held configuration has the engine disabled and no block is in flight.
module mcg_mbist
  import mcg_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         configured,
  input  logic                         engine_enable,
  input  logic [3:0]                   pending_tag,
  input  logic                         block_open,
  input  logic                         admit,
  input  logic [MACROS-1:0]            fail,
  output logic                         busy,
  output test_command_t                command,
  output logic [MBIST_STATUS_BITS-1:0] status
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] PIPELINE_CYCLES = 4'd15;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  // Positions in the pipeline
  // Every macro access of the function happens in the slot of a position at
  // P2 or P8, so a block is in flight while the window holds part of one or
  // an admitted position has not yet left P12, 13 cycles on. We count 15.
  logic [3:0] pipeline_count;
  logic       in_flight;

  always_ff @(posedge clock) begin
    if (reset) begin
      pipeline_count <= '0;
    end else if (admit) begin
      pipeline_count <= PIPELINE_CYCLES;
    end else if (pipeline_count != 4'd0) begin
      pipeline_count <= pipeline_count - 4'd1;
    end
  end

  assign in_flight = block_open | (pipeline_count != 4'd0);

  // Decision on the pending tag
  logic       tag_held;
  logic [3:0] held_tag;
  logic       done;
  logic       refused;
  logic       decide;
  logic       adopt;
  logic       host_start;
  logic       start;
  logic       finish;

  assign decide = configured & ~busy;
  assign adopt = decide & (~tag_held | ((pending_tag != held_tag) & (pending_tag == 4'd0)));
  assign host_start = decide & tag_held & (pending_tag != held_tag) & (pending_tag != 4'd0);
  assign start = host_start & ~engine_enable & ~in_flight;

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_held <= 1'b0;
      held_tag <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else if (adopt | host_start) begin
      tag_held <= 1'b1;
      held_tag <= pending_tag;
      busy <= start;
      done <= 1'b0;
      refused <= host_start & ~start;
    end else if (finish) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // March C- sequence
  // Elements 0 to 5: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0.
  // Elements 1 to 4 take two accesses at each address.
  logic       running;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [2:0] drain_count;
  logic       draining;

  logic       two_accesses;
  logic       descending;
  logic       write;
  logic       inverse;
  logic       last_address;
  logic       element_end;
  logic       next_descending;

  assign two_accesses = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign write = (element == 3'd0) | (two_accesses & second);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = (~two_accesses | second) & last_address;

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 the opposite
  always_comb begin
    if (two_accesses) begin
      inverse = ~element[0] ^ second;
    end else begin
      inverse = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (element_end & (element == LAST_ELEMENT) & background) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset | start) begin
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (running) begin
      if (two_accesses & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (~last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= next_descending ? 8'd255 : 8'd0;
        end else begin
          background <= 1'b1;
          element <= '0;
          address <= '0;
        end
      end
    end
  end

  // Drain
  // The last read reaches the collars' fail bits four cycles after it leaves
  // here (collar stage, macro, compare), so done waits six.
  assign draining = busy & ~running;
  assign finish = draining & (drain_count == DRAIN_CYCLES - 3'd1);

  always_ff @(posedge clock) begin
    if (reset | ~draining) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 3'd1;
    end
  end

  // Command broadcast
  always_ff @(posedge clock) begin
    if (reset) begin
      command <= '0;
    end else begin
      command.active <= running;
      command.bank_enable <= running;
      command.lane_enable <= running & (address[7:6] == 2'd0);
      command.write <= write;
      command.address <= address;
      command.background <= background;
      command.inverse <= inverse;
      command.clear <= start;
    end
  end

  // Fail bits, taken once at the run's end
  logic [MACROS-1:0] fail_status;

  always_ff @(posedge clock) begin
    if (reset | adopt | host_start) begin
      fail_status <= '0;
    end else if (finish) begin
      fail_status <= fail;
    end
  end

  assign status = {held_tag, refused, done, busy, fail_status};

endmodule
