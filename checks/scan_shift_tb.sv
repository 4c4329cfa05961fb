// Shift through all 16 scan chains of a stitched netlist. Each chain gets
// its own random bits and must give every one of them back at its scan output
// after exactly its length in cycles, inverted when its inversions are odd.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 256;
  localparam int MOST_CYCLES = 8192;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #5 clk_core = !clk_core;
  always #5 clk_ring = !clk_ring;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  in_data = '0;
  logic         in_last = 1'b0;
  logic [527:0] wbus_in = '0;
  logic [527:0] wbus_out;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [63:0]  rec_data;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_flit = '0;
  logic         ring_out_valid;
  logic [45:0]  ring_out_flit;
  logic         ring_rst_n = 1'b1;
  logic         cmp_iso_en = 1'b0;
  logic         cmp_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mcg dut (
    .clk_core(clk_core), .clk_ring(clk_ring),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_last(in_last),
    .wbus_in(wbus_in), .wbus_out(wbus_out),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
    .ring_in_valid(ring_in_valid), .ring_in_flit(ring_in_flit),
    .ring_out_valid(ring_out_valid), .ring_out_flit(ring_out_flit), .ring_rst_n(ring_rst_n),
    .cmp_iso_en(cmp_iso_en), .cmp_rst_n(cmp_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Chain lengths and inversions, traced from the netlist
  integer length [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  `include "chains.svh"

  reg history [0:CHAINS-1][0:MOST_CYCLES-1];
  reg [31:0] state [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors = 0;
  integer cycles;
  integer longest;
  integer flops;
  reg expected;

  initial begin
    load_chains();
    longest = 0;
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9E3779B9 ^ (k * 32'h01000193);
      checked[k] = 0;
      flops += length[k];
      if (length[k] > longest) longest = length[k];
    end
    cycles = longest + PATTERN;
    if (cycles > MOST_CYCLES) begin
      $display("TESTBENCH FAIL: a chain of %0d flops is longer than the testbench takes", longest);
      $finish;
    end

    // Shift
    // Bit n goes in at falling edge n and must be at the output at falling
    // edge n + length, after that many rising edges.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k]) begin
          expected = history[k][n - length[k]] ^ inversions[k][0];
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("  chain %0d, cycle %0d: scan_out is %b, expected %b", k, n, scan_out[k], expected);
            end
          end
          checked[k]++;
        end
        state[k] ^= state[k] << 13;
        state[k] ^= state[k] >> 17;
        state[k] ^= state[k] << 5;
        history[k][n] = state[k][7];
        scan_in[k] = state[k][7];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] < PATTERN) errors++;
    end
    if (errors == 0) begin
      $display("TESTBENCH PASS: %0d flops on 16 chains of %0d to %0d, %0d bits through each",
               flops, shortest(), longest, PATTERN);
    end else begin
      $display("TESTBENCH FAIL: %0d wrong bits", errors);
    end
    $finish;
  end

  function automatic integer shortest();
    shortest = length[0];
    for (int k = 1; k < CHAINS; k++) begin
      if (length[k] < shortest) shortest = length[k];
    end
  endfunction

endmodule
