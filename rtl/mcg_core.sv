// Matcher on VDD_CMP: window (P0), hash (P1), tables (P2-P4), merge (P5-P6),
// verify lanes (P7-P10), rank (P11-P12) and the output FIFO. Positions move
// one stage a cycle and never stall; P0 admits only against a FIFO credit.
// The memory test controller drives the collars of all 14 macros.
module mcg_core
  import mcg_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         scan_enable,
  input  logic                         scan_mode,
  input  logic                         mid_block,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [63:0]                  in_data,
  input  logic                         in_last,

  output logic                         rec_valid,
  input  logic                         rec_ready,
  output logic [63:0]                  rec_data,

  input  logic                         config_request,
  input  config_t                      config_data,
  input  logic [3:0]                   config_tag,
  output logic                         config_ack,
  output logic                         config_needed,

  output logic [COUNTERS*32-1:0]       counters,
  output logic [MBIST_STATUS_BITS-1:0] mbist_status
);

  // Configuration
  logic       configured;
  config_t    pending_config;
  logic [3:0] pending_tag;

  mcg_config_receiver u_config (
    .clock         (clock),
    .reset         (reset),
    .request       (config_request),
    .data          (config_data),
    .tag           (config_tag),
    .ack           (config_ack),
    .needed        (config_needed),
    .configured    (configured),
    .pending_config(pending_config),
    .pending_tag   (pending_tag)
  );

  // Memory test
  logic              test_busy;
  test_command_t     test_command;
  logic [MACROS-1:0] test_fail;
  logic              block_open;
  logic              admit;

  mcg_mbist u_mbist (
    .clock         (clock),
    .reset         (reset),
    .configured    (configured),
    .engine_enable (pending_config.enable),
    .pending_tag   (pending_tag),
    .block_open    (block_open),
    .admit         (admit),
    .fail          (test_fail),
    .busy          (test_busy),
    .command       (test_command),
    .status        (mbist_status)
  );

  // P0: window and input
  logic            credit;
  position_t       p0_info;
  logic [63:0]     p0_bytes;
  logic [1023:0]   line_data;
  block_config_t   block_config [2];
  logic [1:0]      block_window [2];
  logic            framing_error;
  logic            block_start;

  mcg_window u_window (
    .clock         (clock),
    .reset         (reset),
    .mid_block     (mid_block),
    .configured    (configured),
    .pending_config(pending_config),
    .credit        (credit),
    .test_busy     (test_busy),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .p0_valid      (admit),
    .p0_info       (p0_info),
    .p0_bytes      (p0_bytes),
    .line_data     (line_data),
    .block_config  (block_config),
    .block_window  (block_window),
    .block_start   (block_start),
    .block_open    (block_open),
    .framing_error (framing_error)
  );

  // P1: hash
  logic      p1_valid;
  position_t p1_info;
  lookup_t   p1_lookup [TABLES];

  mcg_hash u_hash (
    .clock    (clock),
    .reset    (reset),
    .p0_valid (admit),
    .p0_info  (p0_info),
    .p0_bytes (p0_bytes),
    .p1_valid (p1_valid),
    .p1_info  (p1_info),
    .p1_lookup(p1_lookup)
  );

  // P2 to P4: table banks
  logic        p4_valid;
  position_t   p4_info;
  logic [11:0] p4_hit_position [TABLES*4];
  logic        p4_hit_valid    [TABLES*4];
  logic [2:0]  p4_table_hit;
  logic [2:0]  p4_lookup_drop;
  logic [2:0]  p4_table_active;
  logic [1:0]  lookup_drops;
  logic [1:0]  insert_drops;

  mcg_table_banks u_tables (
    .clock          (clock),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .test           (test_command),
    .test_fail      (test_fail[BANKS-1:0]),
    .p1_valid       (p1_valid),
    .p1_info        (p1_info),
    .p1_lookup      (p1_lookup),
    .p4_valid       (p4_valid),
    .p4_info        (p4_info),
    .p4_hit_position(p4_hit_position),
    .p4_hit_valid   (p4_hit_valid),
    .p4_table_hit   (p4_table_hit),
    .p4_lookup_drop (p4_lookup_drop),
    .p4_table_active(p4_table_active),
    .lookup_drops   (lookup_drops),
    .insert_drops   (insert_drops)
  );

  // P5 and P6: merge
  logic        p6_valid;
  position_t   p6_info;
  logic        p6_candidate_valid  [LANES];
  logic [11:0] p6_candidate_offset [LANES];
  logic [2:0]  p6_candidates;
  logic [8:0]  p6_table_flags;

  mcg_merge u_merge (
    .clock              (clock),
    .reset              (reset),
    .p4_valid           (p4_valid),
    .p4_info            (p4_info),
    .p4_hit_position    (p4_hit_position),
    .p4_hit_valid       (p4_hit_valid),
    .p4_table_flags     ({p4_table_hit, p4_lookup_drop, p4_table_active}),
    .p6_valid           (p6_valid),
    .p6_info            (p6_info),
    .p6_candidate_valid (p6_candidate_valid),
    .p6_candidate_offset(p6_candidate_offset),
    .p6_candidates      (p6_candidates),
    .p6_table_flags     (p6_table_flags)
  );

  // P7 to P10: verify lanes
  logic        p10_valid;
  position_t   p10_info;
  logic        p10_candidate_valid  [LANES];
  logic [11:0] p10_candidate_offset [LANES];
  logic [5:0]  p10_length           [LANES];
  logic [LANES-1:0] p10_verify_drop;
  logic [2:0]  p10_candidates;
  logic [8:0]  p10_table_flags;
  logic [2:0]  verify_drops;

  mcg_verify u_verify (
    .clock               (clock),
    .reset               (reset),
    .scan_enable         (scan_enable),
    .scan_mode           (scan_mode),
    .test                (test_command),
    .test_fail           (test_fail[MACROS-1:BANKS]),
    .line_data           (line_data),
    .p6_valid            (p6_valid),
    .p6_info             (p6_info),
    .p6_candidate_valid  (p6_candidate_valid),
    .p6_candidate_offset (p6_candidate_offset),
    .p6_candidates       (p6_candidates),
    .p6_table_flags      (p6_table_flags),
    .p10_valid           (p10_valid),
    .p10_info            (p10_info),
    .p10_candidate_valid (p10_candidate_valid),
    .p10_candidate_offset(p10_candidate_offset),
    .p10_length          (p10_length),
    .p10_verify_drop     (p10_verify_drop),
    .p10_candidates      (p10_candidates),
    .p10_table_flags     (p10_table_flags),
    .verify_drops        (verify_drops)
  );

  // P11 and P12: rank
  logic        p12_valid;
  logic [63:0] p12_record;

  mcg_rank u_rank (
    .clock               (clock),
    .reset               (reset),
    .block_config        (block_config),
    .block_window        (block_window),
    .p10_valid           (p10_valid),
    .p10_info            (p10_info),
    .p10_candidate_valid (p10_candidate_valid),
    .p10_candidate_offset(p10_candidate_offset),
    .p10_length          (p10_length),
    .p10_verify_drop     (p10_verify_drop),
    .p10_candidates      (p10_candidates),
    .p10_table_flags     (p10_table_flags),
    .p12_valid           (p12_valid),
    .p12_record          (p12_record)
  );

  // Output FIFO with admission credits
  logic record_sent;

  mcg_output_fifo u_fifo (
    .clock      (clock),
    .reset      (reset),
    .push       (p12_valid),
    .push_data  (p12_record),
    .admit      (admit),
    .credit     (credit),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .record_sent(record_sent)
  );

  // Status counters
  mcg_counters u_counters (
    .clock        (clock),
    .reset        (reset),
    .position     (admit),
    .record       (record_sent),
    .lookup_drops (lookup_drops),
    .insert_drops (insert_drops),
    .verify_drops (verify_drops),
    .framing_error(framing_error),
    .block_start  (block_start),
    .counters     (counters)
  );

endmodule
