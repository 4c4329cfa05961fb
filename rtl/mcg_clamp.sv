// Isolation clamp to 0 on the always-on supply
module mcg_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             open,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : bit_gate
    AND2x2_ASAP7_75t_R u_cell (
      .A(data_in[i]),
      .B(open),
      .Y(data_out[i])
    );
  end

endmodule
