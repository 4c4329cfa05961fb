// VDD_CMP is off from the start, comes up by the power-up order, takes one
// block and goes down again by the power-down order. Whenever it is off,
// every output port must be known, the write bus must pass its data and ring
// reads must answer. No always-on flop may be unknown once the resets acted.
module fourstate_cmp_off_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 3.97;
  localparam logic [31:0] ID = 32'h4D434701;
  localparam int REGISTERS = 10;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  in_data = '0;
  logic         in_last = 1'b0;
  logic [527:0] wbus_in = '0;
  logic [527:0] wbus_out;
  logic         rec_valid;
  logic         rec_ready = 1'b1;
  logic [63:0]  rec_data;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_flit = '0;
  logic         ring_out_valid;
  logic [45:0]  ring_out_flit;
  logic         ring_rst_n = 1'b0;
  logic         cmp_iso_en = 1'b1;
  logic         cmp_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mcg dut (.*);

  int errors = 0;
  bit domain_off = 1'b0;
  bit checking = 1'b0;
  string phase = "start";

  // Each kind of finding is printed twice at most
  int told [string];

  function automatic void fail(string message);
    errors++;
    if (told[message]++ < 2) begin
      $display("  %s at %0.1f ns: %s", phase, $realtime, message);
    end
  endfunction

  // Forces and dumps, written for the RTL or a netlist
  `include "forces.svh"
  `include "always_on.svh"

  // Write bus traffic
  // A new word goes in at every falling edge; two rising edges later it
  // must be on wbus_out.
  logic [527:0] sent [3];
  int unsigned words = 0;

  always @(negedge clk_core) begin
    if (checking && words >= 2) begin
      if (wbus_out !== sent[(words - 2) % 3]) begin
        fail("wbus_out is not wbus_in of two cycles earlier");
      end
    end
    for (int i = 0; i < 528; i += 32) begin
      wbus_in[i +: 32] = $urandom;
    end
    sent[words % 3] = wbus_in;
    words++;
  end

  // Output ports while the domain is off
  always @(negedge clk_core) begin
    if (checking && domain_off) begin
      if ($isunknown(in_ready)) fail("in_ready unknown");
      if ($isunknown(rec_valid)) fail("rec_valid unknown");
      if ($isunknown(rec_data)) fail("rec_data unknown");
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if ($isunknown(ring_out_flit)) fail("ring_out_flit unknown");
      if ($isunknown(scan_out)) fail("scan_out unknown");
      if ($isunknown(wbus_out)) fail("wbus_out unknown");
    end
  end

  // Ring reads
  // A read with hop zero leaves the node as its response one clk_ring
  // cycle after it went in.
  int reads = 0;

  task automatic ring_read(input logic [7:0] address);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_flit = {2'd0, 4'd0, address, 32'd0};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("no response to a read of register %0d", address));
    end else if (ring_out_flit[45:32] !== {2'd2, 4'd0, address}) begin
      fail($sformatf("read of register %0d answered with %h", address, ring_out_flit));
    end else if ($isunknown(ring_out_flit[31:0])) begin
      fail($sformatf("read of register %0d answered unknown data", address));
    end else if (address == 8'h00 && ring_out_flit[31:0] !== ID) begin
      fail($sformatf("ID read as %h", ring_out_flit[31:0]));
    end
    reads++;
  endtask

  task automatic ring_reads();
    for (int address = 0; address < REGISTERS; address++) begin
      ring_read(8'(address));
    end
  endtask

  // Records during the traffic
  int records = 0;

  always @(posedge clk_core) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      records++;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // One block of random bytes
  task automatic send_block();
    int beat = 0;
    int waited = 0;
    @(negedge clk_core);
    while (beat < 512) begin
      in_valid = 1'b1;
      for (int i = 0; i < 64; i += 32) begin
        in_data[i +: 32] = $urandom;
      end
      in_last = (beat == 511);
      @(posedge clk_core);
      if (in_ready === 1'b1) begin
        beat++;
        waited = 0;
      end else if (++waited > 2000) begin
        fail($sformatf("beat %0d not taken in 2000 cycles", beat));
        break;
      end
      @(negedge clk_core);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  initial begin
    // Power-on with VDD_CMP off
    phase = "off from power-on";
    domain_off = 1'b1;
    switch_off();
    repeat (5) @(posedge clk_ring);
    @(negedge clk_ring);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    core_cycles(4);
    watch_always_on();
    checking = 1'b1;
    ring_reads();
    core_cycles(400);
    ring_reads();

    // Power-up order
    phase = "power-up";
    switch_on();
    core_cycles(4);
    domain_off = 1'b0;
    @(negedge clk_core) cmp_iso_en = 1'b0;
    core_cycles(8);
    @(negedge clk_core) cmp_rst_n = 1'b1;
    fork
      begin : wait_ready
        wait (in_ready === 1'b1);
      end
      begin
        core_cycles(2000);
        fail("in_ready did not rise after the power-up");
      end
    join_any
    disable fork;

    // One block, then the records drain
    phase = "traffic";
    send_block();
    core_cycles(200);

    // Power-down order
    phase = "power-down";
    @(negedge clk_core) cmp_rst_n = 1'b0;
    core_cycles(4);
    @(negedge clk_core) cmp_iso_en = 1'b1;
    core_cycles(4);
    domain_off = 1'b1;
    switch_off();

    // Off again
    phase = "off after power-down";
    ring_reads();
    core_cycles(400);
    ring_reads();

    if (errors == 0 && reads == 4 * REGISTERS && words > 1000) begin
      $display("TESTBENCH PASS: %0d write-bus words, %0d ring reads, %0d records in between",
               words, reads, records);
    end else begin
      $display("TESTBENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("TESTBENCH FAIL: watchdog at %0.1f ns in %s", $realtime, phase);
    $finish;
  end

endmodule
