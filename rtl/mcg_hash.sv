// P1: bank, row and tag of the three table hashes
module mcg_hash
  import mcg_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        p0_valid,
  input  position_t   p0_info,
  input  logic [63:0] p0_bytes,
  output logic        p1_valid,
  output position_t   p1_info,
  output lookup_t     p1_lookup [TABLES]
);

  localparam int HASH_BYTES [TABLES] = '{4, 5, 8};

  function automatic logic [23:0] rotate_left(input logic [23:0] word, input int amount);
    return (word << amount) | (word >> (24 - amount));
  endfunction

  function automatic logic [7:0] rotate_byte(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // Byte words
  logic [23:0] byte_word [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_word[i] = {p0_bytes[8*i +: 8], rotate_byte(p0_bytes[8*i +: 8], 3) ^ 8'hA5, rotate_byte(p0_bytes[8*i +: 8], 5) ^ 8'h3C};
    end
  end

  // Hashes
  logic [23:0] hash    [TABLES];
  logic [10:0] scaled  [TABLES];
  lookup_t     lookup  [TABLES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      hash[t] = '0;
      for (int i = 0; i < HASH_BYTES[t]; i++) begin
        hash[t] = hash[t] ^ rotate_left(byte_word[i], (7 * i + 11 * t) % 24);
      end
    end
  end

  // Bank, row and tag
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      scaled[t] = {3'b000, hash[t][23:16]} * 11'd6;
      lookup[t].active = p0_info.length >= 6'(HASH_BYTES[t]);
      lookup[t].bank = scaled[t][10:8];
      lookup[t].tag = hash[t][11:8];
    end
    lookup[0].row = {1'b0, hash[0][6:0]};
    lookup[1].row = {2'b10, hash[1][5:0]};
    lookup[2].row = {2'b11, hash[2][5:0]};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge clock) begin
    p1_info <= p0_info;
    p1_lookup <= lookup;
  end

endmodule
