// History macro, 64 lines of 32 bytes, with its memory test collar and scan
// bypass. The collar works as the table bank's does. Its bypass folds the
// 256 data bits onto 64 registers within byte groups, and byte k reads its
// group rotated by k/8 places, so bytes 8 apart differ in scan and the
// aligner's shift selects stay visible.
module mcg_sram_64x256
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
  input  logic [5:0]    address,
  input  logic [255:0]  write_data,
  output logic [255:0]  read_data
);

  // Command stage, cutting the broadcast
  logic       command_active;
  logic       command_enable;
  logic       command_write;
  logic [5:0] command_address;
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
      command_enable <= test.lane_enable;
      command_clear <= test.clear;
    end
  end

  always_ff @(posedge clock) begin
    command_write <= test.write;
    command_address <= test.address[5:0];
    command_background <= test.background;
    command_inverse <= test.inverse;
  end

  // Fields for the other macro kind
  logic unused_test;

  assign unused_test = ^{test.bank_enable, test.address[7:6]};

  // Test pattern
  logic         even_value;
  logic         odd_value;
  logic [255:0] pattern;

  assign even_value = command_inverse ^ (command_background & command_address[0]);
  assign odd_value = command_inverse ^ (command_background & ~command_address[0]);
  assign pattern = {128{odd_value, even_value}};

  // Macro inputs, one mux each on the functional paths
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;

  assign macro_enable = command_active ? command_enable : enable;
  assign macro_write = command_active ? command_write : write_enable;
  assign macro_address = command_active ? command_address : address;
  assign macro_write_data = command_active ? pattern : write_data;

  fakeram7_64x256 u_macro (
    .clk    (clock),
    .ce_in  (macro_enable),
    .we_in  (macro_write),
    .addr_in(macro_address),
    .wd_in  (macro_write_data),
    .rd_out (macro_read_data)
  );

  // Bypass fold
  // Register 8g+b takes bit (b + m) mod 8 of bytes g + 8m, m = 0 to 3. The
  // address goes into registers 0 to 5 and the write enable into 6.
  logic        bypass_clock;
  logic [63:0] bypass_data;
  logic [63:0] bypass;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 8; b++) begin
        bypass_data[8*g + b] = 1'b0;
        for (int m = 0; m < 4; m++) begin
          bypass_data[8*g + b] = bypass_data[8*g + b] ^ macro_write_data[8*(g + 8*m) + (b + m) % 8];
        end
      end
    end
    bypass_data[5:0] = bypass_data[5:0] ^ macro_address;
    bypass_data[6] = bypass_data[6] ^ macro_write;
  end

  mcg_clock_gate u_bypass_gate (
    .clock      (clock),
    .enable     (scan_mode & macro_enable),
    .test_enable(scan_enable),
    .gated_clock(bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass <= bypass_data;
  end

  // Bypass unfold: bit b of byte k reads register 8(k mod 8) + (b + k/8) mod 8
  logic [255:0] bypass_read;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      for (int b = 0; b < 8; b++) begin
        bypass_read[8*k + b] = bypass[8*(k % 8) + (b + k / 8) % 8];
      end
    end
  end

  // Read data, as the function sees it
  assign read_data = scan_mode ? bypass_read : macro_read_data;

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

  assign mismatch = |(read_data ^ {128{expected_odd, expected_even}});

  always_ff @(posedge clock) begin
    if (reset | command_clear) begin
      test_fail <= 1'b0;
    end else if (compare & mismatch) begin
      test_fail <= 1'b1;
    end
  end

endmodule
