// Table bank macro, 256 words of 64 bits, with its memory test collar and
// scan bypass. While the registered test command is active the collar drives
// the macro from the command, and it checks each test read in the next cycle
// against the expected pattern. With scan_mode high the read data comes from
// a bypass register that captures what the macro's inputs would write.
module mcg_sram_256x64
  import mcg_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_mode,
  input  logic          scan_enable,
  input  test_command_t test,
  output logic          test_fail,
  input  logic          enable,
  input  logic          write_enable,
  input  logic [7:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);

  // Command stage
  // These registers cut the broadcast from the controller, so the controller
  // gets a whole cycle to reach every collar across the die.
  logic       command_active;
  logic       command_enable;
  logic       command_write;
  logic [7:0] command_address;
  logic       command_background;
  logic       command_inverse;
  logic       command_clear;

  always_ff @(posedge clock) begin
    if (reset) begin
      command_active <= 1'b0;
      command_enable <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      command_active <= test.active;
      command_enable <= test.bank_enable;
      command_clear <= test.clear;
    end
  end

  always_ff @(posedge clock) begin
    command_write <= test.write;
    command_address <= test.address;
    command_background <= test.background;
    command_inverse <= test.inverse;
  end

  // Fields for the other macro kind
  logic unused_test;

  assign unused_test = ^{test.lane_enable};

  // Test pattern
  logic        even_value;
  logic        odd_value;
  logic [63:0] pattern;

  assign even_value = command_inverse ^ (command_background & command_address[0]);
  assign odd_value = command_inverse ^ (command_background & ~command_address[0]);
  assign pattern = {32{odd_value, even_value}};

  // Macro inputs
  // The select is the command's active bit, which holds still in functional
  // use, so each functional path sees one mux.
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  assign macro_enable = command_active ? command_enable : enable;
  assign macro_write = command_active ? command_write : write_enable;
  assign macro_address = command_active ? command_address : address;
  assign macro_write_data = command_active ? pattern : write_data;

  fakeram_256x64 u_macro (
    .clk    (clock),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (macro_read_data)
  );

  // Bypass
  logic        bypass_clock;
  logic [63:0] bypass_data;
  logic [63:0] bypass;

  mcg_clock_gate u_bypass_gate (
    .clock      (clock),
    .enable     (scan_mode & macro_enable),
    .test_enable(scan_enable),
    .gated_clock(bypass_clock)
  );

  always_comb begin
    bypass_data = macro_write_data;
    bypass_data[7:0] = macro_write_data[7:0] ^ macro_address;
    bypass_data[8] = macro_write_data[8] ^ macro_write;
  end

  always_ff @(posedge bypass_clock) begin
    bypass <= bypass_data;
  end

  // Read data, as the function sees it
  assign read_data = scan_mode ? bypass : macro_read_data;

  // Expected word beside the read
  logic compare;
  logic expected_even;
  logic expected_odd;

  always_ff @(posedge clock) begin
    if (reset) begin
      compare <= 1'b0;
    end else begin
      compare <= command_active & command_enable & ~command_write;
    end
  end

  always_ff @(posedge clock) begin
    expected_even <= even_value;
    expected_odd <= odd_value;
  end

  // Compare and sticky fail
  logic mismatch;

  assign mismatch = |(read_data ^ {32{expected_odd, expected_even}});

  always_ff @(posedge clock) begin
    if (reset | command_clear) begin
      test_fail <= 1'b0;
    end else if (compare & mismatch) begin
      test_fail <= 1'b1;
    end
  end

endmodule
