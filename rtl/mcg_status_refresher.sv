// Ring-side copy of the status counters and memory test status, refreshed by
// a four-phase handshake with the snapshot registers that runs without pause.
// The copy loads from the snapshot when the synchronized ack rises, and the
// request then falls.
module mcg_status_refresher
  import mcg_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     ack,
  input  logic [SNAPSHOT_BITS-1:0] snapshot,
  output logic                     request,
  output logic [SNAPSHOT_BITS-1:0] counters,
  output logic                     loaded
);

  // Ack into the ring domain
  logic ack_synced;

  mcg_sync u_ack_sync (
    .clock   (clock),
    .data_in (ack),
    .data_out(ack_synced)
  );

  // Handshake
  logic copy;

  assign copy = request && ack_synced;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= !ack_synced;
    end
  end

  // Copy
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      counters <= '0;
    end else if (copy) begin
      counters <= snapshot;
    end
  end

  // Copy taken since the reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else if (copy) begin
      loaded <= 1'b1;
    end
  end

endmodule
