// The engine's node on the register ring, on clk_ring. Each flit is
// registered once: a request with hop zero is executed here and leaves as its
// response, any other request leaves with hop one less, and responses pass
// unchanged. The node also holds the configuration, sends it to the core and
// keeps a copy of the core's counters and memory test status for reads.
module mcg_ring_node
  import mcg_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     in_valid,
  input  logic [FLIT_BITS-1:0]     in_flit,
  output logic                     out_valid,
  output logic [FLIT_BITS-1:0]     out_flit,
  output logic                     config_request,
  output config_t                  config_data,
  output logic [3:0]               config_tag,
  input  logic                     config_ack,
  input  logic                     config_needed,
  output logic                     status_request,
  input  logic                     status_ack,
  input  logic [SNAPSHOT_BITS-1:0] status_data
);

  localparam logic [31:0] ID = 32'h4D434701;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_POSITIONS = 8'h03;
  localparam logic [7:0] ADDRESS_MBIST_CONTROL = 8'h0A;
  localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h0B;
  localparam config_t CONFIG_RESET = 13'h209;

  // Flit fields
  logic [1:0]  kind;
  logic [3:0]  hop;
  logic [7:0]  address;
  config_t     write_settings;

  assign kind = in_flit[45:44];
  assign hop = in_flit[43:40];
  assign address = in_flit[39:32];
  assign write_settings = in_flit[12:0];

  logic request;
  logic execute;
  logic config_write;
  logic test_start;

  assign request = !kind[1];
  assign execute = request && (hop == 4'd0);
  assign config_write = in_valid && execute && kind[0] && (address == ADDRESS_CONFIG);
  assign test_start = in_valid && execute && kind[0] && (address == ADDRESS_MBIST_CONTROL) && in_flit[0];

  // Configuration register
  config_t settings;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settings <= CONFIG_RESET;
    end else if (config_write) begin
      settings <= write_settings;
    end
  end

  // Run tag, stepped by each start. It skips 0, which only a ring reset
  // gives, so the core can tell a reset's tag from a host start.
  logic [3:0] run_tag;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      run_tag <= 4'd0;
    end else if (test_start) begin
      run_tag <= (run_tag == 4'd15) ? 4'd1 : run_tag + 4'd1;
    end
  end

  // Configuration and run tag to the core
  logic needed_synced;
  logic sending;

  mcg_config_sender u_config_sender (
    .clock        (clock),
    .reset_n      (reset_n),
    .written      (config_write),
    .settings     (settings),
    .run_tag      (run_tag),
    .ack          (config_ack),
    .needed       (config_needed),
    .request      (config_request),
    .data         (config_data),
    .tag          (config_tag),
    .needed_synced(needed_synced),
    .busy         (sending)
  );

  // Counters and memory test status from the core
  logic [SNAPSHOT_BITS-1:0] counters;
  logic                     status_loaded;

  mcg_status_refresher u_status_refresher (
    .clock   (clock),
    .reset_n (reset_n),
    .ack     (status_ack),
    .snapshot(status_data),
    .request (status_request),
    .counters(counters),
    .loaded  (status_loaded)
  );

  // Memory test status. The core's copy counts as busy until it answers
  // the newest start, so a read never shows an older run's result. The copy
  // reads 0 from a ring reset until its first refresh, which would look like
  // the core's answer to tag 0 while a run may still be going, so it counts
  // as busy until then too.
  logic [MBIST_STATUS_BITS-1:0] test_status;
  logic [3:0]                   returned_tag;
  logic                         test_busy;
  logic [31:0]                  test_read;

  assign test_status = counters[COUNTERS*32 +: MBIST_STATUS_BITS];
  assign returned_tag = test_status[20:17];
  assign test_busy = !status_loaded || test_status[14] || (returned_tag != run_tag);
  assign test_read = {8'd0, returned_tag, 1'b0, test_status[16], test_status[15], test_busy, 2'd0, test_status[13:0]};

  // Register read
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID: read_data = ID;
      ADDRESS_CONFIG: read_data = 32'(settings);
      ADDRESS_STATUS: read_data = {30'd0, sending, needed_synced};
      ADDRESS_MBIST_CONTROL: read_data = {28'd0, run_tag};
      ADDRESS_MBIST_STATUS: read_data = test_read;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (address == ADDRESS_POSITIONS + 8'(i)) begin
            read_data = counters[32*i +: 32];
          end
        end
      end
    endcase
  end

  // Outgoing flit
  logic [FLIT_BITS-1:0] next_flit;

  always_comb begin
    next_flit = in_flit;
    if (execute) begin
      next_flit[45] = 1'b1;
      if (!kind[0]) begin
        next_flit[31:0] = read_data;
      end
    end else if (request) begin
      next_flit[43:40] = hop - 4'd1;
    end
  end

  // Flit register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    out_flit <= next_flit;
  end

endmodule
