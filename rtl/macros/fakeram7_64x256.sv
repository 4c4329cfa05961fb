// Simulation model of the kit's 64x256 macro, which ships without one.
// The testbench can give one instance a fault through macro_faults.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Fail bit of this instance, for the fault hooks
  int number = macro_faults::macro_of($sformatf("%m"));

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      if (macro_faults::redirected(number, 8'(addr_in))) begin
        memory[macro_faults::other_address] <= wd_in;
      end else begin
        memory[addr_in] <= wd_in;
      end
      if (macro_faults::couples(number, 8'(addr_in), wd_in[macro_faults::bit_number],
                                memory[addr_in][macro_faults::bit_number])) begin
        memory[macro_faults::other_address][macro_faults::other_bit] <=
          !memory[macro_faults::other_address][macro_faults::other_bit];
      end
    end
    if (ce_in && !we_in) begin
      if (macro_faults::redirected(number, 8'(addr_in))) begin
        rd_out <= memory[macro_faults::other_address];
      end else begin
        rd_out <= memory[addr_in];
      end
      if (macro_faults::stuck(number, 8'(addr_in))) begin
        rd_out[macro_faults::bit_number] <= macro_faults::value;
      end
    end
  end

endmodule
