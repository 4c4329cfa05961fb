// Marocain-MCG top. The matcher (mcg_core) sits on the switched supply
// VDD_CMP behind the root clock gate, with the memory test and the collars of
// its 14 macros; the write bus, ring node, power control, status snapshots
// and every clamp stay on the always-on supply VDD.
module mcg
  import mcg_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_ring,

  // West: bytes in
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [63:0]           in_data,
  input  logic                  in_last,

  // West to east: write bus
  input  logic [WBUS_BITS-1:0]  wbus_in,
  output logic [WBUS_BITS-1:0]  wbus_out,

  // East: records out
  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [63:0]           rec_data,

  // North: register ring
  input  logic                  ring_in_valid,
  input  logic [FLIT_BITS-1:0]  ring_in_flit,
  output logic                  ring_out_valid,
  output logic [FLIT_BITS-1:0]  ring_out_flit,
  input  logic                  ring_rst_n,

  // North: isolation and domain reset
  input  logic                  cmp_iso_en,
  input  logic                  cmp_rst_n,

  // North: scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic clk_cmp;
  logic cmp_reset;
  logic clamp_open;
  logic scan_clamp_open;
  logic mid_block;

  logic core_in_ready;
  logic core_rec_valid;
  logic [63:0] core_rec_data;
  logic core_config_ack;
  logic core_config_needed;
  logic [COUNTERS*32-1:0] core_counters;
  logic [MBIST_STATUS_BITS-1:0] core_mbist_status;

  logic config_ack;
  logic config_needed;
  logic [COUNTERS*32-1:0] counters;
  logic [MBIST_STATUS_BITS-1:0] mbist_status;

  logic config_request;
  config_t config_data;
  logic [3:0] config_tag;
  logic status_request;
  logic status_ack;
  logic [SNAPSHOT_BITS-1:0] status_data;

  // Power control on VDD
  mcg_power_control u_power (
    .clock          (clk_core),
    .iso_pin        (cmp_iso_en),
    .reset_pin_n    (cmp_rst_n),
    .scan_enable    (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .core_clock     (clk_cmp),
    .core_reset     (cmp_reset),
    .clamp_open     (clamp_open),
    .scan_clamp_open(scan_clamp_open),
    .mid_block      (mid_block)
  );

  // Write bus on VDD
  mcg_write_bus u_wbus (
    .clock   (clk_core),
    .bus_in  (wbus_in),
    .bus_out (wbus_out)
  );

  // Matcher on VDD_CMP
  mcg_core u_core (
    .clock          (clk_cmp),
    .reset          (cmp_reset),
    .scan_enable    (scan_en),
    .scan_mode      (scan_mode),
    .mid_block      (mid_block),
    .in_valid       (in_valid),
    .in_ready       (core_in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .rec_valid      (core_rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (core_rec_data),
    .config_request (config_request),
    .config_data    (config_data),
    .config_tag     (config_tag),
    .config_ack     (core_config_ack),
    .config_needed  (core_config_needed),
    .counters       (core_counters),
    .mbist_status   (core_mbist_status)
  );

  // Clamps on every signal leaving VDD_CMP
  mcg_clamp #(.WIDTH(1)) u_clamp_in_ready (
    .data_in (core_in_ready),
    .open    (clamp_open),
    .data_out(in_ready)
  );

  mcg_clamp #(.WIDTH(1)) u_clamp_rec_valid (
    .data_in (core_rec_valid),
    .open    (clamp_open),
    .data_out(rec_valid)
  );

  mcg_clamp #(.WIDTH(64)) u_clamp_rec_data (
    .data_in (core_rec_data),
    .open    (clamp_open),
    .data_out(rec_data)
  );

  mcg_clamp #(.WIDTH(1)) u_clamp_config_ack (
    .data_in (core_config_ack),
    .open    (clamp_open),
    .data_out(config_ack)
  );

  mcg_clamp #(.WIDTH(1)) u_clamp_config_needed (
    .data_in (core_config_needed),
    .open    (clamp_open),
    .data_out(config_needed)
  );

  mcg_clamp #(.WIDTH(COUNTERS*32)) u_clamp_counters (
    .data_in (core_counters),
    .open    (clamp_open),
    .data_out(counters)
  );

  mcg_clamp #(.WIDTH(MBIST_STATUS_BITS)) u_clamp_mbist (
    .data_in (core_mbist_status),
    .open    (clamp_open),
    .data_out(mbist_status)
  );

  // Status snapshots on VDD, clk_core
  mcg_status_snapshot u_snapshot (
    .clock      (clk_core),
    .clear      (cmp_reset),
    .load_open  (clamp_open),
    .counters   ({mbist_status, counters}),
    .request    (status_request),
    .ack        (status_ack),
    .snapshot   (status_data)
  );

  // Ring node on VDD, clk_ring
  mcg_ring_node u_ring (
    .clock          (clk_ring),
    .reset_n        (ring_rst_n),
    .in_valid       (ring_in_valid),
    .in_flit        (ring_in_flit),
    .out_valid      (ring_out_valid),
    .out_flit       (ring_out_flit),
    .config_request (config_request),
    .config_data    (config_data),
    .config_tag     (config_tag),
    .config_ack     (config_ack),
    .config_needed  (config_needed),
    .status_request (status_request),
    .status_ack     (status_ack),
    .status_data    (status_data)
  );

  // Scan outputs. The chains are stitched after placement, which rewires the
  // data inputs below; chains 3 to 15 leave VDD_CMP and so pass a clamp that
  // scan_en holds open.
  logic [SCAN_CHAINS-1:3] core_scan_tail;

  assign core_scan_tail = '0;

  mcg_clamp #(.WIDTH(SCAN_CHAINS-3)) u_clamp_scan_out (
    .data_in (core_scan_tail),
    .open    (scan_clamp_open),
    .data_out(scan_out[SCAN_CHAINS-1:3])
  );

  assign scan_out[2:0] = '0;

endmodule
