// Host-to-flash write bus, two register stages across the slot
module mcg_write_bus
  import mcg_pkg::*;
(
  input  logic                 clock,
  input  logic [WBUS_BITS-1:0] bus_in,
  output logic [WBUS_BITS-1:0] bus_out
);

  logic [WBUS_BITS-1:0] stage1;
  logic [WBUS_BITS-1:0] stage2;

  always_ff @(posedge clock) begin
    stage1 <= bus_in;
    stage2 <= stage1;
  end

  assign bus_out = stage2;

endmodule
