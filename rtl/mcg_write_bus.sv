module mcg_write_bus
  import mcg_pkg::*;
(
  input  logic                 clock,
  input  logic [WBUS_BITS-1:0] bus_in,
  output logic [WBUS_BITS-1:0] bus_out
);
  // stub
endmodule
