// Ring side of the configuration crossing. A four-phase handshake carries the
// whole configuration and the run tag to the core, with both held still while
// the request is high. One send follows another, so a CONFIG write, a start,
// a ring reset or the core's needed level is served by the next send.
module mcg_config_sender
  import mcg_pkg::*;
(
  input  logic       clock,
  input  logic       reset_n,
  input  logic       written,
  input  config_t    settings,
  input  logic [3:0] run_tag,
  input  logic       ack,
  input  logic       needed,
  output logic       request,
  output config_t    data,
  output logic [3:0] tag,
  output logic       needed_synced,
  output logic       busy
);

  // Core signals into the ring domain
  logic ack_synced;

  mcg_sync u_ack_sync (
    .clock   (clock),
    .data_in (ack),
    .data_out(ack_synced)
  );

  mcg_sync u_needed_sync (
    .clock   (clock),
    .data_in (needed),
    .data_out(needed_synced)
  );

  // Handshake. We never pause between sends, because isolation alone can stop
  // the core clock with its ack still high after we have seen it. The clamp
  // then shows a false low and the next send is lost, so the one after it
  // carries the configuration again.
  logic start;

  assign start = !request && !ack_synced;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= !ack_synced;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && start) begin
      data <= settings;
      tag <= run_tag;
    end
  end

  // New configuration not yet acknowledged
  logic pending;
  logic fresh;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending <= 1'b1;
    end else if (written) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fresh <= 1'b0;
    end else if (start) begin
      fresh <= pending;
    end else if (ack_synced) begin
      fresh <= 1'b0;
    end
  end

  assign busy = pending || fresh;

endmodule
