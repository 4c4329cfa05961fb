// From all-X through the power-up order into a short burst of traffic. Once
// each reset has acted, no control output may be unknown: in_ready and
// rec_valid on clk_core, ring_out_valid on clk_ring, and the clamped scan
// outputs of the core while its reset holds their clamps.
module fourstate_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 3.97;
  localparam int BEATS = 96;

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
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;

  // Each kind of finding is printed twice at most
  int told [string];

  function automatic void fail(string message);
    errors++;
    if (told[message]++ < 2) begin
      $display("  at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // Core reset as the reset register holds it
  logic core_reset_held = 1'b1;

  always @(posedge clk_core) begin
    core_reset_held <= !cmp_rst_n;
  end

  // Control outputs
  // Once the clamps open, scan_out[k] shows the last flop of chain k, which
  // may be a data flop without reset, and chains 0 to 2 have no clamp.
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(in_ready)) fail("in_ready unknown");
      if ($isunknown(rec_valid)) fail("rec_valid unknown");
      if (core_reset_held && $isunknown(scan_out[15:3])) fail("scan_out unknown while clamped");
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
    end
  end

  // Records taken at random
  int records = 0;

  always @(negedge clk_core) begin
    rec_ready = ($urandom % 4) != 0;
  end

  always @(posedge clk_core) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      records++;
    end
  end

  // Ring reads of every register, one at a time
  task automatic ring_traffic(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_flit = {2'd0, 4'd0, 8'(i % 10), 32'd0};
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      repeat (2) @(negedge clk_ring);
    end
  endtask

  // Beats of random bytes, not a whole block
  int beats = 0;

  task automatic input_traffic();
    int waited = 0;
    @(negedge clk_core);
    while (beats < BEATS) begin
      in_valid = 1'b1;
      in_data = {$urandom, $urandom};
      @(posedge clk_core);
      if (in_ready === 1'b1) begin
        beats++;
        waited = 0;
      end else if (++waited > 2000) begin
        fail($sformatf("beat %0d not taken in 2000 cycles", beats));
        break;
      end
      @(negedge clk_core);
    end
    in_valid = 1'b0;
  endtask

  // Power-up order
  // Both resets act at the first edge of their clock. The outputs are
  // judged from the cycle after that to the end.
  initial begin
    fork
      begin
        repeat (2) @(posedge clk_ring);
        ring_checking = 1'b1;
        repeat (3) @(posedge clk_ring);
        @(negedge clk_ring) ring_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_core);
        core_checking = 1'b1;
        repeat (2) @(posedge clk_core);
        @(negedge clk_core) cmp_iso_en = 1'b0;
        repeat (6) @(posedge clk_core);
        @(negedge clk_core) cmp_rst_n = 1'b1;
      end
    join

    // Traffic on both ports
    fork
      input_traffic();
      ring_traffic(40);
    join
    repeat (300) @(posedge clk_core);

    if (errors == 0 && core_samples > 500 && ring_samples > 100) begin
      $display("TESTBENCH PASS: %0d clk_core and %0d clk_ring cycles judged, %0d beats, %0d records",
               core_samples, ring_samples, beats, records);
    end else begin
      $display("TESTBENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $display("TESTBENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
