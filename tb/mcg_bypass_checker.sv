// Scan bypass model, bound into every SRAM wrapper of the RTL

// Tells the bench that this build holds the checkers, so that a bind lost
// to a renamed wrapper fails instead of passing as a build without them
module mcg_bypass_core_probe;
  initial begin
    mcg_bypass_tally::cores++;
  end
endmodule

// The model folds the macro's inputs into its own 64 registers on each
// cycle that opens the bypass clock gate, and holds them otherwise. With
// scan_mode high the read data must be their unfold in every cycle.
module mcg_bypass_checker #(
  parameter int DATA_BITS = 64,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clock,
  input logic                    scan_mode,
  input logic                    scan_enable,
  input logic                    macro_enable,
  input logic                    macro_write,
  input logic [ADDRESS_BITS-1:0] macro_address,
  input logic [DATA_BITS-1:0]    macro_write_data,
  input logic [DATA_BITS-1:0]    read_data
);

  localparam bit LANE = DATA_BITS == 256;

  // Bit b of the result is bit (b + r) mod 8 of the byte
  function automatic logic [7:0] rotate_byte(logic [7:0] value, int r);
    logic [7:0] rotated;
    for (int b = 0; b < 8; b++) begin
      rotated[b] = value[(b + r) % 8];
    end
    return rotated;
  endfunction

  // Bank: write data, address on bits 7:0, write enable on bit 8. Lane: byte
  // k goes into group k mod 8 rotated by k/8. The specification gives the
  // lane no place for its address and write enable; the wrapper puts them on
  // registers 5:0 and 6, and so do we.
  function automatic logic [63:0] fold(logic [DATA_BITS-1:0] data, logic [ADDRESS_BITS-1:0] address,
                                       logic write);
    logic [63:0] registers;
    registers = '0;
    if (LANE) begin
      for (int k = 0; k < 32; k++) begin
        registers[8 * (k % 8) +: 8] ^= rotate_byte(data[8 * k +: 8], k / 8);
      end
      registers[5:0] ^= 6'(address);
      registers[6] ^= write;
    end else begin
      registers = 64'(data);
      registers[7:0] ^= 8'(address);
      registers[8] ^= write;
    end
    return registers;
  endfunction

  // Byte k of a lane reads group k mod 8 rotated by k/8
  function automatic logic [DATA_BITS-1:0] unfold(logic [63:0] registers);
    logic [DATA_BITS-1:0] data;
    if (LANE) begin
      for (int k = 0; k < 32; k++) begin
        data[8 * k +: 8] = rotate_byte(registers[8 * (k % 8) +: 8], k / 8);
      end
    end else begin
      data = DATA_BITS'(registers);
    end
    return data;
  endfunction

  int index;
  longint edges = 0;
  bit loaded = 0;
  logic [63:0] model;
  logic [63:0] folded;
  logic [DATA_BITS-1:0] expected;

  initial begin
    index = mcg_bypass_tally::collars;
    mcg_bypass_tally::collars++;
    if (index < mcg_bypass_tally::MAX_COLLARS) begin
      mcg_bypass_tally::names[index] = $sformatf("%m");
      mcg_bypass_tally::loads[index] = 0;
      mcg_bypass_tally::writes[index] = 0;
      mcg_bypass_tally::checks[index] = 0;
      mcg_bypass_tally::idle_changes[index] = 0;
      mcg_bypass_tally::mismatches[index] = 0;
    end
  end

  // Compare with the registers of the cycle that ends here, then load
  always @(posedge clock) begin
    edges++;
    if (index < mcg_bypass_tally::MAX_COLLARS) begin
      if (scan_mode === 1'b1 && loaded) begin
        mcg_bypass_tally::checks[index]++;
        expected = unfold(model);
        if (read_data !== expected) begin
          mcg_bypass_tally::mismatches[index]++;
          if (mcg_bypass_tally::mismatches[index] <= 5) begin
            $error("collar clock edge %0d, %0.1f ns: read data %h, bypass model %h, bits %h differ", edges,
                   $realtime, read_data, expected, read_data ^ expected);
          end
        end
      end

      folded = fold(macro_write_data, macro_address, macro_write);
      if (scan_mode === 1'b1 && macro_enable === 1'b1 || scan_enable === 1'b1) begin
        model = folded;
        loaded = 1;
        mcg_bypass_tally::loads[index]++;
        if (macro_write === 1'b1) begin
          mcg_bypass_tally::writes[index]++;
        end
      end else if (scan_mode === 1'b1 && loaded && folded !== model) begin
        mcg_bypass_tally::idle_changes[index]++;
      end
    end
  end

endmodule

bind mcg_core mcg_bypass_core_probe u_bypass_core_probe ();

bind mcg_sram_256x64 mcg_bypass_checker #(
  .DATA_BITS   (64),
  .ADDRESS_BITS(8)
) u_bypass_checker (
  .clock           (clock),
  .scan_mode       (scan_mode),
  .scan_enable     (scan_enable),
  .macro_enable    (macro_enable),
  .macro_write     (macro_write),
  .macro_address   (macro_address),
  .macro_write_data(macro_write_data),
  .read_data       (read_data)
);

bind mcg_sram_64x256 mcg_bypass_checker #(
  .DATA_BITS   (256),
  .ADDRESS_BITS(6)
) u_bypass_checker (
  .clock           (clock),
  .scan_mode       (scan_mode),
  .scan_enable     (scan_enable),
  .macro_enable    (macro_enable),
  .macro_write     (macro_write),
  .macro_address   (macro_address),
  .macro_write_data(macro_write_data),
  .read_data       (read_data)
);
