// Status counters, wrapping at 32 bits
module mcg_counters
  import mcg_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   position,
  input  logic                   record,
  input  logic [1:0]             lookup_drops,
  input  logic [1:0]             insert_drops,
  input  logic [2:0]             verify_drops,
  input  logic                   framing_error,
  input  logic                   block_start,
  output logic [COUNTERS*32-1:0] counters
);

  // Event registers. Each count adds its events one cycle late, so that the
  // 32-bit adders start from flops rather than from the end of a stage.
  logic [2:0] increment [COUNTERS];

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else begin
      increment[COUNT_POSITIONS] <= {2'b00, position};
      increment[COUNT_RECORDS] <= {2'b00, record};
      increment[COUNT_LOOKUP_DROPS] <= {1'b0, lookup_drops};
      increment[COUNT_INSERT_DROPS] <= {1'b0, insert_drops};
      increment[COUNT_VERIFY_DROPS] <= verify_drops;
      increment[COUNT_FRAMING] <= {2'b00, framing_error};
      increment[COUNT_BLOCKS] <= {2'b00, block_start};
    end
  end

  // Counts. Each adder selects its upper half by the carry of the lower
  // half, because a plain 32-bit add comes out of synthesis as a carry chain
  // too long for one cycle.
  logic [31:0] count [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic [16:0] low_sum;
    logic [15:0] high_next;

    assign low_sum = {1'b0, count[i][15:0]} + 17'(increment[i]);
    assign high_next = low_sum[16] ? count[i][31:16] + 16'd1 : count[i][31:16];

    always_ff @(posedge clock) begin
      if (reset) begin
        count[i] <= '0;
      end else begin
        count[i] <= {high_next, low_sum[15:0]};
      end
    end

    assign counters[32*i +: 32] = count[i];
  end

endmodule
