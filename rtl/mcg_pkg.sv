// Shared sizes and pipeline types of the match candidate generator
package mcg_pkg;

  // Compare window in bytes, 16 to 32
  parameter int COMPARE_BYTES = 16;

  parameter int TABLES = 3;
  parameter int BANKS = 6;
  parameter int LANES = 4;
  parameter int QUEUE_DEPTH = 4;
  parameter int FIFO_DEPTH = 16;
  parameter int FORCE_SLOTS = 16;
  parameter int BUFFER_BYTES = 56;
  parameter int WBUS_BITS = 528;
  parameter int FLIT_BITS = 46;
  parameter int SCAN_CHAINS = 16;
  parameter int COUNTERS = 7;

  // Memory test: fail bits of banks 0 to 5, then lane l even at 6+2l and odd
  // at 7+2l. Status is {tag, refused, done, busy, fail}.
  parameter int MACROS = 14;
  parameter int MBIST_STATUS_BITS = 21;

  // Status crossing to the ring node: counters, then the memory test status
  parameter int SNAPSHOT_BITS = COUNTERS * 32 + MBIST_STATUS_BITS;

  // Table entry: {tag, position}; all ones is the empty entry
  parameter logic [15:0] EMPTY_ENTRY = 16'hFFFF;

  // Position information carried down the pipeline
  typedef struct packed {
    logic        first;
    logic        last;
    logic [2:0]  block;
    logic [11:0] position;
    logic [5:0]  length;
    logic [7:0]  literal;
  } position_t;

  // Per-table lookup request from the hash stage
  typedef struct packed {
    logic       active;
    logic [2:0] bank;
    logic [7:0] row;
    logic [3:0] tag;
  } lookup_t;

  // Configuration of a block as the window unit keeps it. The window field
  // is kept apart there (block_window), so that every register of release
  // 1.3 keeps its name for the metal-only change.
  typedef struct packed {
    logic [3:0] offset_cost;
    logic [5:0] min_match;
    logic       enable;
  } block_config_t;

  // Core configuration, as held in the ring node. window limits a match's
  // offset to the whole block (0), 2,047 (1), 1,023 (2) or 511 bytes (3).
  typedef struct packed {
    logic [1:0] window;
    logic [3:0] offset_cost;
    logic [5:0] min_match;
    logic       enable;
  } config_t;

  // Memory test command, broadcast by mcg_mbist to every collar. Bit i of
  // the test word at address a is inverse ^ (background & (i[0] ^ a[0])).
  // Lanes take address[5:0] and are enabled only below address 64.
  typedef struct packed {
    logic       active;
    logic       bank_enable;
    logic       lane_enable;
    logic       write;
    logic [7:0] address;
    logic       background;
    logic       inverse;
    logic       clear;
  } test_command_t;

  // Counter order in the status crossing and the register map
  typedef enum int {
    COUNT_POSITIONS = 0,
    COUNT_RECORDS = 1,
    COUNT_LOOKUP_DROPS = 2,
    COUNT_INSERT_DROPS = 3,
    COUNT_VERIFY_DROPS = 4,
    COUNT_FRAMING = 5,
    COUNT_BLOCKS = 6
  } counter_index_t;

endpackage
