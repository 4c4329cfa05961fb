// Status snapshots on the always-on supply, clocked by the ungated clk_core.
// The ring node runs a four-phase handshake with this module: a synchronized
// request with ack low loads the clamped counters and memory test status and
// raises ack, and ack falls after the request. The snapshot holds still while
// ack is high.
module mcg_status_snapshot
  import mcg_pkg::*;
(
  input  logic                     clock,
  input  logic                     clear,
  input  logic                     load_open,
  input  logic [SNAPSHOT_BITS-1:0] counters,
  input  logic                     request,
  output logic                     ack,
  output logic [SNAPSHOT_BITS-1:0] snapshot
);

  // Request from the ring domain
  logic request_synced;

  mcg_sync u_request_sync (
    .clock   (clock),
    .data_in (request),
    .data_out(request_synced)
  );

  // Acknowledge
  logic load;

  assign load = request_synced && !ack;

  always_ff @(posedge clock) begin
    ack <= request_synced;
  end

  // The ring side may be copying the snapshot while ack is high, so a clear
  // in that time is held back until ack falls.
  logic clear_pending;

  always_ff @(posedge clock) begin
    clear_pending <= clear || (clear_pending && ack);
  end

  // Snapshot
  always_ff @(posedge clock) begin
    if ((clear || clear_pending) && !ack) begin
      snapshot <= '0;
    end else if (load && load_open) begin
      snapshot <= counters;
    end
  end

endmodule
