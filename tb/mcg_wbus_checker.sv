// Write bus: random data in every cycle, checked two cycles later
module mcg_wbus_checker
  import mcg_pkg::*;
(
  input  logic                 clk_core,
  output logic [WBUS_BITS-1:0] wbus_in,
  input  logic [WBUS_BITS-1:0] wbus_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // Set by the top before the clock starts
  real period_ns = 1.0;
  int unsigned random_state = 1;

  int errors = 0;
  longint unsigned checked = 0;
  longint unsigned edges = 0;
  logic [WBUS_BITS-1:0] sampled [3];
  logic [WBUS_BITS+31:0] fresh;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    wbus_in = '0;
  end

  always @(posedge clk_core) begin
    edges++;
    sampled[2] = sampled[1];
    sampled[1] = sampled[0];
    sampled[0] = wbus_in;

    // The bus has no reset, so it is judged once two edges have filled it
    if (edges > 2) begin
      checked++;
      if (wbus_out !== sampled[2]) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH ERROR wbus: cycle %0d: out %h, in two cycles earlier %h, differing bits %h",
                   edges, wbus_out, sampled[2], wbus_out ^ sampled[2]);
        end
      end
    end

    // Every bit toggles with probability one half
    #(period_ns / 4);
    for (int i = 0; i < WBUS_BITS; i += 32) begin
      fresh[i +: 32] = next_random();
    end
    wbus_in = fresh[WBUS_BITS-1:0];
  end

endmodule
