// Takes OUTPUT_BYTES bytes of the input word from byte shift * STEP_BYTES on
module mcg_byte_aligner #(
  parameter int INPUT_BYTES  = 64,
  parameter int OUTPUT_BYTES = 32,
  parameter int SHIFT_BITS   = 5,
  parameter int STEP_BYTES   = 1
) (
  input  logic [8*INPUT_BYTES-1:0]  data,
  input  logic [SHIFT_BITS-1:0]     shift,
  output logic [8*OUTPUT_BYTES-1:0] aligned
);

  localparam int STEP_BITS = $clog2(8 * STEP_BYTES);

  assign aligned = (8 * OUTPUT_BYTES)'(data >> {shift, STEP_BITS'(0)});

endmodule
