module mcg_config_receiver
  import mcg_pkg::*;
(
  input  logic    clock,
  input  logic    reset,
  input  logic    request,
  input  config_t data,
  output logic    ack,
  output logic    needed,
  output logic    configured,
  output config_t pending_config
);
  // stub
endmodule
