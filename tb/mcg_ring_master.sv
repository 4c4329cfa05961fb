// Ring master for the testbench: one flit at a time on clk_ring
module mcg_ring_master
  import mcg_pkg::*;
(
  input  logic                 clk_ring,
  output logic                 ring_rst_n,
  output logic                 ring_in_valid,
  output logic [FLIT_BITS-1:0] ring_in_flit,
  input  logic                 ring_out_valid,
  input  logic [FLIT_BITS-1:0] ring_out_flit
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] READ_RESPONSE = 2'd2;

  // Set by the top before the first access
  real period_ns = 4.0;
  int unsigned random_state = 1;

  int errors = 0;
  int accesses = 0;
  bit busy = 0;
  longint unsigned edges = 0;

  logic reset_sampled = 1'b0;
  logic [FLIT_BITS-1:0] arrived [$];
  longint unsigned arrived_edge [$];
  longint unsigned sent_edge;

  // Time of the clk_ring edge at which the node took the last request
  realtime taken_ns = 0.0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR ring: %s (t=%0.3f ns)", message, $realtime);
    end
  endfunction

  function automatic logic [FLIT_BITS-1:0] junk_flit();
    return {next_random(), next_random()};
  endfunction

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
  end

  // Output monitor
  always @(posedge clk_ring) begin
    edges++;
    if (edges > 1) begin
      if (reset_sampled !== 1'b1) begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid high in a cycle after ring_rst_n was low");
        end
      end else if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid unknown");
      end else if (ring_out_valid) begin
        if (!busy) begin
          fail($sformatf("flit %h arrived with no request out", ring_out_flit));
        end
        arrived.push_back(ring_out_flit);
        arrived_edge.push_back(edges);
      end
    end
    reset_sampled = ring_rst_n;
  end

  // One flit out, and its answer back within the timeout. The node
  // registers a flit once, so the answer must come exactly one edge later.
  task automatic exchange(input logic [FLIT_BITS-1:0] flit, input int timeout, input bit now,
                          output bit answered, output logic [FLIT_BITS-1:0] answer);
    answered = 0;
    answer = '0;
    arrived.delete();
    arrived_edge.delete();
    if (!now) begin
      @(posedge clk_ring);
      #(period_ns / 4);
    end
    busy = 1;
    ring_in_valid = 1'b1;
    ring_in_flit = flit;
    @(posedge clk_ring);
    #(period_ns / 4);
    sent_edge = edges;
    taken_ns = $realtime - period_ns / 4;
    ring_in_valid = 1'b0;
    ring_in_flit = junk_flit();
    for (int i = 0; i < timeout && arrived.size() == 0; i++) begin
      @(posedge clk_ring);
      #(period_ns / 4);
    end
    busy = 0;
    accesses++;
    if (arrived.size() == 0) begin
      return;
    end
    answered = 1;
    answer = arrived.pop_front();
    if (arrived_edge[0] != sent_edge + 1) begin
      fail($sformatf("flit came back %0d clk_ring cycles after it was taken, not 1",
                     arrived_edge[0] - sent_edge));
    end
    if (arrived.size() != 0) begin
      fail("more than one flit came back for one request");
    end
  endtask

  // Any flit, with the answer that the interface description gives for it
  task automatic access(input logic [1:0] kind, input logic [3:0] hop, input logic [7:0] address,
                        input logic [31:0] data, output logic [31:0] answer_data, input bit now = 0);
    bit answered;
    logic [FLIT_BITS-1:0] answer;
    logic [FLIT_BITS-1:0] flit;
    logic [1:0] expected_kind;
    logic [3:0] expected_hop;

    flit = {kind, hop, address, data};
    exchange(flit, 16, now, answered, answer);
    answer_data = answer[31:0];
    if (!answered) begin
      fail($sformatf("no answer to flit %h", flit));
      return;
    end

    expected_kind = kind;
    expected_hop = hop;
    if (!kind[1] && hop == 0) begin
      expected_kind = kind + 2'd2;
    end else if (!kind[1]) begin
      expected_hop = hop - 4'd1;
    end
    if (answer[45:44] !== expected_kind || answer[43:40] !== expected_hop ||
        answer[39:32] !== address) begin
      fail($sformatf("flit %h came back as %h", flit, answer));
    end
    if (kind != READ_REQUEST || hop != 0) begin
      if (answer[31:0] !== data) begin
        fail($sformatf("flit %h came back with data %h", flit, answer[31:0]));
      end
    end else if ($isunknown(answer[31:0])) begin
      fail($sformatf("read of address %h returned %h", address, answer[31:0]));
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    access(READ_REQUEST, 4'd0, address, next_random(), data);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(WRITE_REQUEST, 4'd0, address, data, ignored);
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: address %h read %h, expected %h", what, address, data, expected));
    end
  endtask

  // A request that must be lost, as while the node is in reset
  task automatic lost(input logic [7:0] address);
    bit answered;
    logic [FLIT_BITS-1:0] answer;
    exchange({READ_REQUEST, 4'd0, address, 32'd0}, 8, 0, answered, answer);
    if (answered) begin
      fail($sformatf("flit answered while it should be lost: %h", answer));
    end
  endtask

  task automatic release_reset();
    @(posedge clk_ring);
    #(period_ns / 4);
    ring_rst_n = 1'b1;
  endtask

  // Node reset with a request sent into it that must be lost
  task automatic hold_reset();
    @(posedge clk_ring);
    #(period_ns / 4);
    ring_rst_n = 1'b0;
    lost(8'h00);
  endtask

  // Reset release with a read in the first cycle after it
  task automatic end_reset(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    @(posedge clk_ring);
    #(period_ns / 4);
    ring_rst_n = 1'b1;
    access(READ_REQUEST, 4'd0, address, next_random(), data, 1);
    if (data !== expected) begin
      fail($sformatf("first read after the node reset: address %h read %h, expected %h",
                     address, data, expected));
    end
  endtask

  // Node reset for a number of clk_ring cycles
  task automatic reset_node(input int cycles, input logic [7:0] address, input logic [31:0] expected);
    hold_reset();
    for (int i = 1; i < cycles; i++) begin
      @(posedge clk_ring);
      #(period_ns / 4);
    end
    end_reset(address, expected);
  endtask

  // Requests back to back in every clk_ring cycle, for polling
  task automatic poll(input logic [7:0] address, input int count, output logic [31:0] values [$]);
    values.delete();
    arrived.delete();
    arrived_edge.delete();
    @(posedge clk_ring);
    #(period_ns / 4);
    busy = 1;
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_flit = {READ_REQUEST, 4'd0, address, next_random()};
      @(posedge clk_ring);
      #(period_ns / 4);
    end
    ring_in_valid = 1'b0;
    ring_in_flit = junk_flit();
    repeat (2) begin
      @(posedge clk_ring);
      #(period_ns / 4);
    end
    busy = 0;
    if (arrived.size() != count) begin
      fail($sformatf("%0d reads polled, %0d answers", count, arrived.size()));
    end
    while (arrived.size() > 0) begin
      logic [FLIT_BITS-1:0] answer;
      answer = arrived.pop_front();
      if (answer[45:44] !== READ_RESPONSE || answer[39:32] !== address) begin
        fail($sformatf("polled read came back as %h", answer));
      end
      values.push_back(answer[31:0]);
    end
  endtask

endmodule
