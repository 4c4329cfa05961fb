// Core side of the configuration handshake from the ring node
module mcg_config_receiver
  import mcg_pkg::*;
(
  input  logic       clock,
  input  logic       reset,
  input  logic       request,
  input  config_t    data,
  input  logic [3:0] tag,
  output logic       ack,
  output logic       needed,
  output logic       configured,
  output config_t    pending_config,
  output logic [3:0] pending_tag
);

  // Request synchronizer
  logic request_sync;

  mcg_sync #(.WIDTH(1)) u_request_sync (
    .clock   (clock),
    .data_in (request),
    .data_out(request_sync)
  );

  // Capture. The ring side holds data still while its request is high, so the
  // whole word is taken in the first cycle that the synchronized request shows.
  logic capture;

  assign capture = request_sync & ~ack;

  always_ff @(posedge clock) begin
    if (reset) begin
      ack <= 1'b0;
      needed <= 1'b1;
      configured <= 1'b0;
    end else begin
      ack <= request_sync;
      if (capture) begin
        needed <= 1'b0;
        configured <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (capture) begin
      pending_config <= data;
      pending_tag <= tag;
    end
  end

endmodule
