module mcg_table_banks
  import mcg_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        p1_valid,
  input  position_t   p1_info,
  input  lookup_t     p1_lookup [TABLES],
  output logic        p4_valid,
  output position_t   p4_info,
  output logic [11:0] p4_hit_position [TABLES*4],
  output logic        p4_hit_valid    [TABLES*4],
  output logic [2:0]  p4_table_hit,
  output logic [2:0]  p4_lookup_drop,
  output logic [2:0]  p4_table_active,
  output logic [1:0]  lookup_drops,
  output logic [1:0]  insert_drops
);
  // stub
endmodule
