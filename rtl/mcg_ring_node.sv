// The engine's node on the register ring, on clk_ring. Each flit is
// registered once: a request with hop zero is executed here and leaves as its
// response, any other request leaves with hop one less, and responses pass
// unchanged. The node also holds the configuration, sends it to the core and
// keeps a copy of the core's counters for reads.
module mcg_ring_node
  import mcg_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   in_valid,
  input  logic [FLIT_BITS-1:0]   in_flit,
  output logic                   out_valid,
  output logic [FLIT_BITS-1:0]   out_flit,
  output logic                   config_request,
  output config_t                config_data,
  input  logic                   config_ack,
  input  logic                   config_needed,
  output logic                   status_request,
  input  logic                   status_ack,
  input  logic [COUNTERS*32-1:0] status_data
);

  localparam logic [31:0] ID = 32'h4D434701;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_POSITIONS = 8'h03;
  localparam config_t CONFIG_RESET = 11'h209;

  // Flit fields
  logic [1:0]  kind;
  logic [3:0]  hop;
  logic [7:0]  address;
  config_t     write_settings;

  assign kind = in_flit[45:44];
  assign hop = in_flit[43:40];
  assign address = in_flit[39:32];
  assign write_settings = in_flit[10:0];

  logic request;
  logic execute;
  logic config_write;

  assign request = !kind[1];
  assign execute = request && (hop == 4'd0);
  assign config_write = in_valid && execute && kind[0] && (address == ADDRESS_CONFIG);

  // Configuration register
  config_t settings;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      settings <= CONFIG_RESET;
    end else if (config_write) begin
      settings <= write_settings;
    end
  end

  // Configuration to the core
  logic needed_synced;
  logic sending;

  mcg_config_sender u_config_sender (
    .clock        (clock),
    .reset_n      (reset_n),
    .written      (config_write),
    .settings     (settings),
    .ack          (config_ack),
    .needed       (config_needed),
    .request      (config_request),
    .data         (config_data),
    .needed_synced(needed_synced),
    .busy         (sending)
  );

  // Counters from the core
  logic [COUNTERS*32-1:0] counters;

  mcg_status_refresher u_status_refresher (
    .clock   (clock),
    .reset_n (reset_n),
    .ack     (status_ack),
    .snapshot(status_data),
    .request (status_request),
    .counters(counters)
  );

  // Register read
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID: read_data = ID;
      ADDRESS_CONFIG: read_data = 32'(settings);
      ADDRESS_STATUS: read_data = {30'd0, sending, needed_synced};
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
