// Self-checking top-level testbench of mcg. It feeds the reference model's
// streams, compares every record with the model's, checks each record against
// the bytes that were sent, and exercises the ring, both resets and isolation.
module mcg_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import mcg_pkg::*;

  localparam int W = COMPARE_BYTES;
  localparam int BLOCK_BEATS = 512;
  localparam int MAX_BEATS = 8 * BLOCK_BEATS;
  localparam int MAX_RECORDS = 8 * 4096;
  localparam int MAX_BLOCKS = 8;
  localparam int MAX_SENT = 16;
  localparam int LATENCY_LIMIT = 24;

  localparam logic [12:0] CONFIG_RESET = 13'h209;
  localparam logic [31:0] ID_VALUE = 32'h4D434701;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_POSITIONS = 8'h03;
  localparam logic [7:0] ADDRESS_RECORDS = 8'h04;
  localparam logic [7:0] ADDRESS_MBIST_CONTROL = 8'h0A;
  localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h0B;

  // Access cycles of one memory test run, which ends no earlier
  localparam int MARCH_CYCLES = 5120;
  localparam int MAX_MEMORY_RUNS = 64;

  localparam int READY_ALWAYS = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_TOGGLE = 2;

  // Ports
  logic                   clk_core;
  logic                   clk_ring;
  logic                   in_valid;
  logic                   in_ready;
  logic [63:0]            in_data;
  logic                   in_last;
  logic [WBUS_BITS-1:0]   wbus_in;
  logic [WBUS_BITS-1:0]   wbus_out;
  logic                   rec_valid;
  logic                   rec_ready;
  logic [63:0]            rec_data;
  logic                   ring_in_valid;
  logic [FLIT_BITS-1:0]   ring_in_flit;
  logic                   ring_out_valid;
  logic [FLIT_BITS-1:0]   ring_out_flit;
  logic                   ring_rst_n;
  logic                   cmp_iso_en;
  logic                   cmp_rst_n;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  mcg dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .wbus_in       (wbus_in),
    .wbus_out      (wbus_out),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_flit  (ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit (ring_out_flit),
    .ring_rst_n    (ring_rst_n),
    .cmp_iso_en    (cmp_iso_en),
    .cmp_rst_n     (cmp_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  mcg_ring_master u_ring (
    .clk_ring      (clk_ring),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_flit  (ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit (ring_out_flit)
  );

  mcg_wbus_checker u_wbus (
    .clk_core(clk_core),
    .wbus_in (wbus_in),
    .wbus_out(wbus_out)
  );

  // Run settings
  string test_name;
  string case_folder;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  real watchdog_ns;
  int unsigned random_state;

  int errors = 0;
  longint cycle = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == 200) begin
      $display("BENCH ERROR too many errors, run stopped");
      finish_run();
    end
  endfunction

  // Window of a position
  function automatic int completing_beat(int position);
    int normal;
    int tail;
    normal = (position + W - 1) >> 3;
    tail = 511 - (4095 - position) / 10;
    return normal < tail ? normal : tail;
  endfunction

  function automatic int window_bytes(int position);
    int bytes;
    bytes = 8 * completing_beat(position) + 8 - position;
    return bytes < W ? bytes : W;
  endfunction

  // Largest offset that CONFIG's window field allows
  function automatic int offset_limit(logic [1:0] window);
    case (window)
      2'd1: return 2047;
      2'd2: return 1023;
      2'd3: return 511;
      default: return 4095;
    endcase
  endfunction

  function automatic int ones(logic [31:0] bits);
    int count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // Case files from the reference model
  logic [71:0] stream [MAX_BEATS];
  logic [64:0] records [MAX_RECORDS];
  logic [13:0] config_words [MAX_BLOCKS + 1];
  logic [32:0] count_words [COUNTERS + 1];

  string case_name;
  int stream_beats;
  int record_count;
  int block_count;
  int block_first_beat [MAX_BLOCKS];
  int block_beats [MAX_BLOCKS];
  int block_first_record [MAX_BLOCKS];
  int block_records [MAX_BLOCKS];
  logic [12:0] block_config [MAX_BLOCKS];
  int case_counts [COUNTERS];

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string base;
    int block;

    base = {case_folder, "/", name};
    case_name = name;
    foreach (stream[i]) stream[i] = {1'b1, 71'd0};
    foreach (records[i]) records[i] = {1'b1, 64'd0};
    foreach (config_words[i]) config_words[i] = 14'h2000;
    foreach (count_words[i]) count_words[i] = {1'b1, 32'd0};

    foreach (block_first_beat[i]) begin
      block_first_beat[i] = 0;
      block_beats[i] = 0;
      block_first_record[i] = 0;
      block_records[i] = 0;
      block_config[i] = CONFIG_RESET;
    end

    // Every file must be there
    if (!file_exists({base, ".stream.hex"}) || !file_exists({base, ".records.hex"}) ||
        !file_exists({base, ".config.hex"}) || !file_exists({base, ".counts.hex"})) begin
      fail($sformatf("case %s: files %s.*.hex missing", name, base));
      return 0;
    end
    $readmemh({base, ".stream.hex"}, stream);
    $readmemh({base, ".records.hex"}, records);
    $readmemh({base, ".config.hex"}, config_words);
    $readmemh({base, ".counts.hex"}, count_words);

    // Beats, split into blocks at in_last or after 512 beats
    stream_beats = 0;
    while (stream_beats < MAX_BEATS && stream[stream_beats][71:65] === 7'd0) begin
      stream_beats++;
    end
    block_count = 0;
    for (int beat = 0; beat < stream_beats; beat++) begin
      if (block_count == MAX_BLOCKS) begin
        fail($sformatf("case %s: more than %0d blocks", name, MAX_BLOCKS));
        return 0;
      end
      if (block_beats[block_count] == 0) begin
        block_first_beat[block_count] = beat;
      end
      block_beats[block_count]++;
      if (stream[beat][64] || block_beats[block_count] == BLOCK_BEATS) begin
        block_count++;
      end
    end
    if (block_count == 0 || block_count < MAX_BLOCKS && block_beats[block_count] != 0) begin
      fail($sformatf("case %s: stream of %0d beats does not end a block", name, stream_beats));
      return 0;
    end

    // Records, grouped by the block field (fewer than eight blocks per case)
    record_count = 0;
    while (record_count < MAX_RECORDS && records[record_count][64] === 1'b0) begin
      record_count++;
    end
    for (int i = 0; i < record_count; i++) begin
      block = int'(records[i][22:20]);
      if (block >= block_count || (i > 0 && block < int'(records[i - 1][22:20]))) begin
        fail($sformatf("case %s: record %0d has block field %0d", name, i, block));
        return 0;
      end
      if (block_records[block] == 0) begin
        block_first_record[block] = i;
      end
      block_records[block]++;
    end

    for (int k = 0; k < block_count; k++) begin
      if (config_words[k][13] !== 1'b0) begin
        fail($sformatf("case %s: no configuration for block %0d", name, k));
        return 0;
      end
      block_config[k] = config_words[k][12:0];
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (count_words[i][32] !== 1'b0) begin
        fail($sformatf("case %s: counter %0d missing", name, i));
        return 0;
      end
      case_counts[i] = int'(count_words[i][31:0]);
    end

    $display("case %s: %0d blocks, %0d beats, %0d records", name, block_count, stream_beats, record_count);
    return 1;
  endfunction

  function automatic logic [7:0] stream_byte(int block, int position);
    return stream[block_first_beat[block] + position / 8][8 * (position % 8) +: 8];
  endfunction

  // Blocks sent in this run, in order
  int sent_count = 0;
  int sent_block [MAX_SENT];
  logic [12:0] sent_config [MAX_SENT];
  int sent_beats_taken [MAX_SENT];
  longint beat_cycle [MAX_SENT][BLOCK_BEATS];

  // Beats still to offer, as sent * 1024 + beat
  int feed [$];

  // Records still expected, with the sent block they belong to
  logic [63:0] expect_record [$];
  int expect_sent [$];

  // Counters expected since the core's reset
  int expected_counts [COUNTERS];
  bit insert_drops_known;
  int core_blocks;

  function automatic void clear_expected_counts();
    foreach (expected_counts[i]) expected_counts[i] = 0;
    insert_drops_known = 1;
    core_blocks = 0;
  endfunction

  // Core-side state seen by the monitor
  longint last_progress = 0;
  longint first_record_cycle = -1;
  longint last_record_cycle = -1;
  int records_received = 0;
  int beats_taken = 0;
  int max_latency = 0;
  bit latency_limited = 0;
  int latency_misses = 0;
  logic reset_sampled = 1'b0;
  logic isolation_sampled = 1'b1;
  bit clamped_before = 1;
  logic [63:0] rec_data_before;

  // No beat may move before this cycle, set while a memory test runs
  longint beats_barred_until = 0;

  // With scan_mode high the lanes and tables read the bypass registers, so
  // a record keeps only the fields that no macro read decides
  localparam logic [63:0] RECORD_FIXED = 64'hFFFF_F000_01F0_003F;
  bit bypass_records = 0;

  // Lengths in scan mode
  // The lanes' macros all see line (x >> 5) - 1 of the block as write data in
  // the history slot of x, so a read there returns the unfold of that line's
  // fold, with the row read on registers 5:0 (specification, Memory test and
  // bypass). Line registers still give the bytes sent. Whether a lane has
  // written the line just behind the window is known only from position
  // 32D + 16 on, so before that both sources are allowed.
  function automatic logic [255:0] block_line(int block, int line);
    logic [255:0] bytes;
    for (int k = 0; k < 32; k++) begin
      bytes[8 * k +: 8] = stream_byte(block, 32 * line + k);
    end
    return bytes;
  endfunction

  function automatic logic [255:0] bypass_read(logic [255:0] written, int row);
    logic [63:0] registers;
    logic [255:0] bytes;
    registers = '0;
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 8; b++) begin
        for (int m = 0; m < 4; m++) begin
          registers[8 * g + b] ^= written[8 * (g + 8 * m) + (b + m) % 8];
        end
      end
    end
    registers[5:0] ^= 6'(row);
    for (int k = 0; k < 32; k++) begin
      for (int b = 0; b < 8; b++) begin
        bytes[8 * k + b] = registers[8 * (k % 8) + (b + k / 8) % 8];
      end
    end
    return bytes;
  endfunction

  // Length of a candidate with the due line still pending or not, -1 where a
  // read would return a line that no position of this block put on the
  // write data. Sets folded when a compared byte came from a macro.
  function automatic int bypass_length(int block, int position, int offset, bit pending, output bit folded);
    int line;
    int source;
    int source_line;
    int back;
    int length;
    int window;
    bit low_macro;
    bit high_macro;
    logic [511:0] bytes;

    line = position >> 5;
    source = (position - offset) & 12'hFFF;
    source_line = source >> 5;
    back = (offset >> 5) + int'((offset & 31) > (position & 31));
    low_macro = pending ? back >= 2 : back >= 1;
    high_macro = pending ? back >= 3 : back >= 2;
    folded = 0;
    if (line == 0 && (low_macro || high_macro)) begin
      return -1;
    end

    bytes[255:0] = low_macro ? bypass_read(block_line(block, line - 1), source_line >> 1)
                             : block_line(block, source_line);
    bytes[511:256] = high_macro ? bypass_read(block_line(block, line - 1), ((source_line + 1) % 128) >> 1)
                                : block_line(block, (source_line + 1) % 128);

    window = window_bytes(position);
    length = 0;
    while (length < window && bytes[8 * ((source & 31) + length) +: 8] == stream_byte(block, position + length)) begin
      length++;
    end
    for (int i = 0; i <= length && i < window; i++) begin
      if ((source & 31) + i < 32 ? low_macro : high_macro) begin
        folded = 1;
      end
    end
    return length;
  endfunction

  int bypass_lengths = 0;
  int bypass_folded [4] = '{default: 0};

  function automatic void check_bypass_length(int block, int position, int offset, int length, int lane);
    int written;
    int pending;
    bit folded_written;
    bit folded_pending;

    // The due line is pending at a line's first position and written by its sixteenth
    written = bypass_length(block, position, offset, 0, folded_written);
    pending = written;
    folded_pending = folded_written;
    if (position >= 32 && (position & 31) < 16) begin
      pending = bypass_length(block, position, offset, 1, folded_pending);
      if ((position & 31) == 0) begin
        written = pending;
        folded_written = folded_pending;
      end
    end
    if (written < 0 || pending < 0) begin
      return;
    end

    bypass_lengths++;
    if (length != written && length != pending) begin
      fail($sformatf("position %0d in scan mode: lane %0d length %0d at offset %0d, the folded lines give %0d, or %0d with the due line pending",
                     position, lane, length, offset, written, pending));
    end else if (length == written ? folded_written : folded_pending) begin
      bypass_folded[lane]++;
    end
  endfunction

  // Driver settings
  int in_gap_percent = 0;
  int in_gap_left = 0;
  int ready_mode = READY_ALWAYS;
  int ready_stall_left = 0;
  bit ready_hold_low = 0;

  // Held bypass values
  // In the held part every beat is an exposure: the last position that it
  // completes reads held bypass values in its history slot, and its record
  // must leave a fixed number of cycles after that slot.
  localparam int HELD_PULSE_CYCLES = 7;
  localparam int HELD_RECORD_CYCLES = 6;

  bit held_part = 0;
  int held_sent = -1;
  longint held_record_cycle [4096];
  int held_exposures = 0;
  int held_matches = 0;

  function automatic bit held_exposure(int sent, int position);
    return held_part && sent == held_sent && (position == 4095 || completing_beat(position + 1) != completing_beat(position));
  endfunction

  // Record checks
  function automatic void check_record(logic [63:0] got);
    logic [63:0] expected;
    int sent;
    int block;
    int position;
    int literal;
    int offset;
    int length;
    int lane;
    int window;
    int match_length;
    int lane_index;
    int min_match;
    int limit;
    int beat;
    int latency;

    if (expect_record.size() == 0) begin
      fail($sformatf("record %h with none expected", got));
      return;
    end
    expected = expect_record.pop_front();
    sent = expect_sent.pop_front();
    block = sent_block[sent];

    if (held_exposure(sent, int'(got[63:52]))) begin
      held_exposures++;
      held_matches += int'(got[25]);
      if (cycle != held_record_cycle[got[63:52]]) begin
        fail($sformatf("position %0d read held bypass values but left %0d cycles after its history slot", int'(got[63:52]),
                       cycle - held_record_cycle[got[63:52]] + HELD_RECORD_CYCLES));
      end
    end

    if (bypass_records) begin
      if ((got & RECORD_FIXED) !== (expected & RECORD_FIXED)) begin
        fail($sformatf("block %0d position %0d in scan mode: expected %h, got %h in the fields that no read decides",
                       sent, int'(expected[63:52]), expected & RECORD_FIXED, got & RECORD_FIXED));
      end
    end else if (got !== expected) begin
      fail($sformatf("block %0d position %0d: expected %h, got %h", sent, int'(expected[63:52]),
                     expected, got));
    end

    // Checks from the bytes sent, whatever the model says
    position = int'(got[63:52]);
    literal = int'(got[51:44]);
    offset = int'(got[43:32]);
    length = int'(got[31:26]);
    lane = int'(got[16:13]);
    window = window_bytes(position);
    min_match = int'(sent_config[sent][6:1]);
    limit = offset_limit(sent_config[sent][12:11]);

    beat = completing_beat(position);
    if (beat >= block_beats[block]) begin
      fail($sformatf("position %0d has a record, but its block ended at beat %0d", position,
                     block_beats[block] - 1));
      return;
    end
    if (literal != int'(stream_byte(block, position))) begin
      fail($sformatf("position %0d: literal %h, byte sent %h", position, literal,
                     stream_byte(block, position)));
    end
    if (got[24] !== (position == 0) || got[23] !== (position == 4095)) begin
      fail($sformatf("position %0d: first %b, last %b", position, got[24], got[23]));
    end
    if (got[2:0] !== {window >= 8, window >= 5, window >= 4}) begin
      fail($sformatf("position %0d: table_active %b with a %0d-byte window", position, got[2:0], window));
    end
    if (((got[8:6] | got[5:3]) & ~got[2:0]) != 0) begin
      fail($sformatf("position %0d: hit or lookup drop on an inactive table", position));
    end
    if (got[19:17] > 4 || (got[19:17] != 0) != (got[8:6] != 0)) begin
      fail($sformatf("position %0d: %0d candidates with table_hit %b", position, got[19:17], got[8:6]));
    end
    if ((got[12:9] >> got[19:17]) != 0) begin
      fail($sformatf("position %0d: verify drop on an empty lane", position));
    end

    if (got[25]) begin
      lane_index = $clog2(lane);
      match_length = 0;
      if (offset >= 1 && offset <= position) begin
        while (match_length < window && stream_byte(block, position - offset + match_length)
               == stream_byte(block, position + match_length)) begin
          match_length++;
        end
      end
      if (lane == 0 || (lane & (lane - 1)) != 0 || lane_index >= int'(got[19:17]) || got[9 + lane_index]) begin
        fail($sformatf("position %0d: match from lane %b with %0d candidates, verify drops %b",
                       position, lane, got[19:17], got[12:9]));
      end
      // In scan mode the offset comes from bypass values, and a held read
      // makes the length the model's alone
      if (bypass_records) begin
        check_bypass_length(block, position, offset, length, lane_index);
      end else if (!held_exposure(sent, position)) begin
        if (offset < 1 || offset > position) begin
          fail($sformatf("position %0d: offset %0d points outside the block", position, offset));
        end else if (length != match_length) begin
          fail($sformatf("position %0d: length %0d at offset %0d, the bytes match for %0d", position,
                         length, offset, match_length));
        end
      end
      if (length < 1 || length < min_match) begin
        fail($sformatf("position %0d: length %0d below min_match %0d", position, length, min_match));
      end
      if (offset > limit) begin
        fail($sformatf("position %0d: offset %0d past the window of %0d bytes", position, offset, limit));
      end
    end else if (offset != 0 || length != 0 || lane != 0) begin
      fail($sformatf("position %0d: literal with offset %0d, length %0d, lane %b", position, offset,
                     length, lane));
    end

    // Latency from the beat completing the window
    if (sent_beats_taken[sent] <= beat) begin
      fail($sformatf("position %0d left before its beat %0d was taken", position, beat));
      return;
    end
    latency = int'(cycle - beat_cycle[sent][beat]);
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (latency_limited && latency > LATENCY_LIMIT) begin
      latency_misses++;
      if (latency_misses <= 5) begin
        fail($sformatf("position %0d: %0d cycles after beat %0d", position, latency, beat));
      end
    end
  endfunction

  // Core-side monitor and drivers: sample at the edge, drive a quarter later
  always @(posedge clk_core) begin
    bit clamped;
    bit beat_moves;
    bit record_moves;
    int entry;

    cycle++;
    clamped = reset_sampled !== 1'b1 || isolation_sampled !== 1'b0;
    beat_moves = in_valid === 1'b1 && in_ready === 1'b1;
    record_moves = rec_valid === 1'b1 && rec_ready === 1'b1;

    // The clamps close one edge after the pins, and hold 0
    if (cycle > 1) begin
      if (clamped) begin
        if (in_ready !== 1'b0 || rec_valid !== 1'b0 || rec_data !== 64'd0) begin
          fail($sformatf("port open while the core is isolated or in reset: in_ready %b rec_valid %b rec_data %h",
                         in_ready, rec_valid, rec_data));
        end
        beat_moves = 0;
        record_moves = 0;
      end else if ($isunknown({in_ready, rec_valid}) || rec_valid === 1'b1 && $isunknown(rec_data)) begin
        fail($sformatf("unknown on the ports: in_ready %b rec_valid %b rec_data %h", in_ready, rec_valid,
                       rec_data));
      end

      // rec_data leaves the head register, which loads only with a record,
      // so it holds while rec_valid is low
      if (!clamped && !clamped_before && rec_valid === 1'b0 && rec_data !== rec_data_before) begin
        fail($sformatf("rec_data moved from %h to %h with rec_valid low", rec_data_before, rec_data));
      end
    end
    clamped_before = clamped;
    rec_data_before = rec_data;

    if (beat_moves) begin
      if (cycle < beats_barred_until) begin
        fail($sformatf("beat taken %0d cycles before a memory test run can have ended", beats_barred_until - cycle));
      end
      if (feed.size() == 0) begin
        fail("beat taken with none offered");
      end else begin
        entry = feed.pop_front();
        beat_cycle[entry / 1024][entry % 1024] = cycle;
        sent_beats_taken[entry / 1024] = entry % 1024 + 1;
      end
      beats_taken++;
      last_progress = cycle;
    end

    if (record_moves) begin
      check_record(rec_data);
      records_received++;
      if (first_record_cycle < 0) begin
        first_record_cycle = cycle;
      end
      last_record_cycle = cycle;
      last_progress = cycle;
    end

    reset_sampled = cmp_rst_n;
    isolation_sampled = cmp_iso_en;

    #(period_ns / 4);

    // Input beats, held until taken
    if (!(in_valid === 1'b1 && !beat_moves)) begin
      if (beat_moves && in_gap_percent > 0 && random_below(100) < in_gap_percent) begin
        in_gap_left = 1 + random_below(12);
      end
      if (feed.size() > 0 && in_gap_left == 0) begin
        entry = feed[0];
        in_valid = 1'b1;
        {in_last, in_data} = stream[block_first_beat[sent_block[entry / 1024]] + entry % 1024][64:0];
      end else begin
        if (in_gap_left > 0) begin
          in_gap_left--;
        end
        in_valid = 1'b0;
        in_data = {next_random(), next_random()};
        in_last = next_random() & 1;
      end
    end

    // Record acceptance
    case (ready_mode)
      READY_STALLS: begin
        if (ready_stall_left > 0) begin
          ready_stall_left--;
          rec_ready = 1'b0;
        end else begin
          rec_ready = 1'b1;
          if (random_below(100) < 6) begin
            ready_stall_left = 1 + random_below(random_below(4) == 0 ? 48 : 6);
          end
        end
      end
      READY_TOGGLE: rec_ready = next_random() & 1;
      default: rec_ready = 1'b1;
    endcase
    if (ready_hold_low) begin
      rec_ready = 1'b0;
    end

    scan_in = SCAN_CHAINS'(next_random());
  end

  // Sequence steps run an eighth of a cycle after the edge
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk_core);
      #(period_ns / 8);
    end
  endtask

  task automatic stalled(string what);
    fail($sformatf("%s: nothing moved for 5000 cycles; %0d beats to offer, %0d records expected",
                   what, feed.size(), expect_record.size()));
    finish_run();
  endtask

  task automatic wait_beat(int sent, int beat);
    while (sent_beats_taken[sent] <= beat) begin
      tick();
      if (cycle - last_progress > 5000) begin
        stalled($sformatf("waiting for beat %0d of block %0d", beat, sent));
      end
    end
  endtask

  task automatic drain();
    while (feed.size() > 0 || expect_record.size() > 0) begin
      tick();
      if (cycle - last_progress > 5000) begin
        stalled("draining");
      end
    end
    tick(4);
  endtask

  // Queue a block's beats, and its records if it will be processed
  function automatic int feed_block(int block, logic [12:0] settings, bit beats = 1);
    int sent;
    if (sent_count == MAX_SENT) begin
      fail("too many blocks for one run");
      finish_run();
    end
    sent = sent_count++;
    sent_block[sent] = block;
    sent_config[sent] = settings;
    sent_beats_taken[sent] = 0;
    for (int beat = 0; beat < block_beats[block] && beats; beat++) begin
      feed.push_back(sent * 1024 + beat);
    end
    return sent;
  endfunction

  // The model numbers blocks from the start of the case; the core from its
  // own reset, which composed runs move.
  function automatic void expect_block(int sent, bit from_start);
    int block;
    logic [63:0] record;
    block = sent_block[sent];
    if (from_start && block != core_blocks) begin
      fail($sformatf("block %0d sent as block %0d of the core", block, core_blocks));
    end
    for (int i = block_first_record[block]; i < block_first_record[block] + block_records[block]; i++) begin
      record = records[i][63:0];
      record[22:20] = 3'(core_blocks);
      expect_record.push_back(record);
      expect_sent.push_back(sent);
      expected_counts[COUNT_LOOKUP_DROPS] += ones(32'(record[5:3]));
      expected_counts[COUNT_VERIFY_DROPS] += ones(32'(record[12:9]));
    end
    insert_drops_known = 0;
    expected_counts[COUNT_POSITIONS] += block_records[block];
    expected_counts[COUNT_RECORDS] += block_records[block];
    expected_counts[COUNT_BLOCKS] += 1;
    if (block_beats[block] < BLOCK_BEATS) begin
      expected_counts[COUNT_FRAMING] += 1;
    end
    core_blocks++;
  endfunction

  function automatic int send_block(int block, logic [12:0] settings, bit from_start = 0);
    int sent;
    sent = feed_block(block, settings);
    expect_block(sent, from_start);
    return sent;
  endfunction

  // Ring accesses
  logic [12:0] ring_config = CONFIG_RESET;

  task automatic write_config(logic [12:0] settings);
    u_ring.write(ADDRESS_CONFIG, 32'(settings));
    ring_config = settings;
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    // The ring's copy follows within a few clk_ring cycles
    tick(int'(64.0 * ring_period_ns / period_ns));
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == COUNT_INSERT_DROPS && !insert_drops_known || i == COUNT_VERIFY_DROPS && bypass_records) begin
        continue;
      end
      u_ring.read(ADDRESS_POSITIONS + 8'(i), value);
      if (value !== 32'(expected_counts[i])) begin
        fail($sformatf("%s: counter %0d read %0d, expected %0d", what, i, value, expected_counts[i]));
      end
    end
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++) begin
      u_ring.read(ADDRESS_POSITIONS + 8'(i), values[i]);
    end
  endtask

  // Core reset alone, the pin low for a number of edges. Records still in
  // the core when the reset register takes the pin are lost with their block.
  task automatic core_reset(int cycles);
    cmp_rst_n = 1'b0;
    tick();
    expect_record.delete();
    expect_sent.delete();
    clear_expected_counts();
    tick(cycles - 1);
    cmp_rst_n = 1'b1;
  endtask

  // A configuration reaches the core within a few cycles of both clocks.
  // Traffic waits for STATUS to go idle, or a block could start on the value
  // that was on its way before.
  task automatic settle_config();
    logic [31:0] status;
    repeat (32) begin
      u_ring.read(ADDRESS_STATUS, status);
      if (status === 32'd0) return;
    end
    fail($sformatf("STATUS still %h after a CONFIG write", status));
  endtask

  // Power-up from both asserted, as the specification orders it
  task automatic bring_up(logic [12:0] settings, bit poll_status = 0);
    logic [31:0] values [$];
    bit seen;

    // The ring reset lasts long enough for the handshakes between the clocks
    // to settle, which a four-state start needs.
    tick(int'(16.0 * ring_period_ns / period_ns));
    u_ring.release_reset();
    tick(2);
    cmp_iso_en = 1'b0;
    tick(6);
    if (poll_status) begin
      // The node shows a configuration on its way while the core comes up
      fork
        u_ring.poll(ADDRESS_STATUS, 24, values);
        begin
          tick(4);
          cmp_rst_n = 1'b1;
        end
      join
      seen = 0;
      foreach (values[i]) begin
        if (values[i][31:2] != 0) begin
          fail($sformatf("STATUS read %h", values[i]));
        end
        seen |= values[i][1:0] != 0;
      end
      if (!seen) begin
        fail("STATUS never showed a configuration needed or being sent");
      end
    end else begin
      cmp_rst_n = 1'b1;
    end
    write_config(settings);
    settle_config();
    clear_expected_counts();
    tick(2);
  endtask

  // Configuration writes in mid-block for the next block: a stray value
  // first, then the right one, which must win.
  task automatic change_configs(int first_sent);
    int sent;
    int beats;
    for (int k = 0; k + 1 < block_count; k++) begin
      if (block_config[k + 1] == block_config[k]) begin
        continue;
      end
      sent = first_sent + k;
      beats = block_beats[k];
      wait_beat(sent, beats / 3);
      write_config(block_config[k + 1] ^ 13'h1FFE);
      wait_beat(sent, beats / 2);
      write_config(block_config[k + 1]);
      settle_config();
    end
  endtask

  // A whole case, blocks back to back, checked against the model
  task automatic play_case();
    int first_sent;
    if (block_config[0] != ring_config) begin
      write_config(block_config[0]);
      settle_config();
    end
    first_sent = sent_count;
    for (int k = 0; k < block_count; k++) begin
      void'(send_block(k, block_config[k], 1));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (i != COUNT_INSERT_DROPS && expected_counts[i] != case_counts[i]) begin
        fail($sformatf("case %s: counter %0d is %0d in the model, %0d in its records", case_name, i,
                       case_counts[i], expected_counts[i]));
      end
    end
    expected_counts[COUNT_INSERT_DROPS] = case_counts[COUNT_INSERT_DROPS];
    insert_drops_known = 1;
    change_configs(first_sent);
    drain();
    check_counters(case_name);
  endtask

  task automatic need_case(string name);
    if (!load_case(name)) begin
      finish_run();
    end
  endtask

  // Configurations for the reset runs, from the config_change case. The
  // changed block has a window, so that every reset is seen to keep or
  // clear it.
  function automatic int changed_block();
    for (int k = 0; k < block_count; k++) begin
      if (block_config[k] != CONFIG_RESET && block_config[k][0] && block_config[k][12:11] != 2'd0) begin
        return k;
      end
    end
    fail("config_change has no block with an enabled configuration and a window");
    return -1;
  endfunction

  function automatic int other_window_block(int block);
    for (int k = 0; k < block_count; k++) begin
      if (block_config[k][0] && block_config[k][12:11] != 2'd0
          && block_config[k][12:11] != block_config[block][12:11]) begin
        return k;
      end
    end
    fail($sformatf("config_change has no enabled block with a window other than block %0d's", block));
    return -1;
  endfunction

  function automatic int reset_value_block();
    for (int k = 0; k < block_count; k++) begin
      if (block_config[k] == CONFIG_RESET) begin
        return k;
      end
    end
    fail("config_change has no block with the reset configuration");
    return -1;
  endfunction

  // Memory test
  // ring_tag is what MBIST_CONTROL holds: stepped by each start, 0 after a
  // ring reset. start_cycle keeps each tag's latest start, and no run can end
  // sooner than MARCH_CYCLES after it.
  logic [3:0] ring_tag = 4'd0;
  longint start_cycle [16];
  int memory_starts = 0;
  logic [87:0] memory_test_runs [MAX_MEMORY_RUNS];

  always @(posedge clk_ring) begin
    if (ring_rst_n !== 1'b1) begin
      ring_tag = 4'd0;
    end
  end

  function automatic logic [31:0] memory_status(logic [3:0] tag, bit done, bit refused = 0, logic [13:0] fails = '0);
    return {8'd0, tag, 1'b0, refused, done, 1'b0, 2'b0, fails};
  endfunction

  function automatic string status_text(logic [31:0] status);
    return $sformatf("%h (tag %0d, busy %b, done %b, refused %b, fails %h)", status, status[23:20], status[16],
                     status[17], status[18], status[13:0]);
  endfunction

  // Rules that every MBIST_STATUS read keeps
  int early_passes = 0;

  function automatic void check_memory_status(logic [31:0] status, string what);
    if ($isunknown(status) || (status & 32'hFF08_C000) != 0) begin
      fail($sformatf("%s: MBIST_STATUS %h has unknown or reserved bits set", what, status));
      return;
    end
    if (status[23:20] != ring_tag && !status[16]) begin
      fail($sformatf("%s: MBIST_STATUS %s not busy while MBIST_CONTROL holds tag %0d", what, status_text(status),
                     ring_tag));
    end
    if (status[17] && (status[18] || status[23:20] == 4'd0)) begin
      fail($sformatf("%s: MBIST_STATUS %s", what, status_text(status)));
    end

    // A pass shows only for the run that made it
    if (status[23:20] == ring_tag && status[17] && cycle < start_cycle[ring_tag] + MARCH_CYCLES) begin
      early_passes++;
      fail($sformatf("%s: tag %0d shows done %0d cycles after its start", what, ring_tag,
                     cycle - start_cycle[ring_tag]));
    end
  endfunction

  int status_reads = 0;

  task automatic read_memory_status(output logic [31:0] status, input string what);
    u_ring.read(ADDRESS_MBIST_STATUS, status);
    check_memory_status(status, what);
    status_reads++;
  endtask

  // One line for each case group of the design review's findings
  int group_errors = 0;

  function automatic int error_total();
    return errors + u_ring.errors + u_wbus.errors;
  endfunction

  function automatic void group_begin();
    group_errors = error_total();
  endfunction

  function automatic void group_end(string finding, string what);
    int found;
    found = error_total() - group_errors;
    if (found == 0) begin
      $display("%s %s: pass", finding, what);
    end else begin
      $display("%s %s: %0d errors", finding, what, found);
    end
  endfunction

  task automatic expect_memory_status(logic [31:0] status, logic [31:0] expected, string what);
    if (status !== expected) begin
      fail($sformatf("%s: MBIST_STATUS %s, expected %s", what, status_text(status), status_text(expected)));
    end
  endtask

  task automatic start_memory_test();
    start_cycle[ring_tag % 15 + 1] = cycle;
    u_ring.write(ADDRESS_MBIST_CONTROL, 32'd1);
    ring_tag = ring_tag % 15 + 1;
    memory_starts++;
  endtask

  // Polls until MBIST_STATUS shows no run
  task automatic wait_memory_test(output logic [31:0] status, input string what, input int limit = 3 * MARCH_CYCLES);
    longint begun;
    begun = cycle;
    read_memory_status(status, what);
    while (status[16] === 1'b1) begin
      if (cycle - begun > limit) begin
        fail($sformatf("%s: MBIST_STATUS still busy after %0d cycles", what, limit));
        break;
      end
      tick(100);
      read_memory_status(status, what);
    end
    last_progress = cycle;
  endtask

  task automatic set_engine(bit enable);
    if (ring_config[0] != enable) begin
      write_config({ring_config[12:1], enable});
      settle_config();
    end
  endtask

  task automatic memory_test_pass(string what);
    logic [31:0] status;
    set_engine(0);
    start_memory_test();
    wait_memory_test(status, what);
    expect_memory_status(status, memory_status(ring_tag, 1), what);
  endtask

  // Status that must hold for a run's length, so that no run started. A run
  // would read busy for 5,120 cycles, so a read every 500 or so finds it.
  task automatic memory_test_still(logic [31:0] expected, string what);
    logic [31:0] status;
    repeat (11) begin
      tick(500);
      read_memory_status(status, what);
      if (status !== expected) begin
        expect_memory_status(status, expected, what);
        break;
      end
    end
  endtask

  // Runs
  task automatic run_straight(string name);
    need_case(name);
    latency_limited = 1;
    bring_up(block_config[0]);
    play_case();
  endtask

  task automatic run_workload();
    longint span;
    run_straight("workload");
    span = last_record_cycle - first_record_cycle;
    $display("FIGURE positions_per_cycle %0.4f", real'(records_received - 1) / real'(span));
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", span + 1);
    $display("FIGURE workload_start_ns %0.1f", real'(first_record_cycle) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(last_record_cycle) * period_ns);
    if (span > records_received - 1) begin
      fail($sformatf("%0d records over %0d cycles, below one position a cycle", records_received, span + 1));
    end
  endtask

  // The conflict case, then its blocks again until LOOKUP_DROPS has carried
  // into its upper half, which no single case reaches. Each block restarts
  // the tables, so its records and drops repeat.
  task automatic run_conflict();
    run_straight("conflict");
    while (expected_counts[COUNT_LOOKUP_DROPS] <= 32'h0001_0000) begin
      for (int k = 0; k < block_count; k++) begin
        if (block_config[k] != ring_config) begin
          fail($sformatf("case %s: block %0d has its own configuration", case_name, k));
          return;
        end
        void'(send_block(k, block_config[k]));
      end
      expected_counts[COUNT_INSERT_DROPS] += case_counts[COUNT_INSERT_DROPS];
      insert_drops_known = 1;
    end
    drain();
    check_counters("conflict repeated");
    $display("LOOKUP_DROPS at %0d after %0d blocks", expected_counts[COUNT_LOOKUP_DROPS], core_blocks);
  endtask

  // Two cases with input gaps and record stalls, a clean stop and a core
  // reset between them
  task automatic run_gaps();
    in_gap_percent = 30;
    ready_mode = READY_STALLS;
    need_case("conflict");
    bring_up(block_config[0]);
    play_case();
    need_case("long_offset");
    write_config(block_config[0]);
    settle_config();
    core_reset(6);
    play_case();
  endtask

  task automatic run_core_reset();
    int block;
    int sent;
    int mark;
    logic [12:0] settings;

    need_case("config_change");
    block = changed_block();
    if (block < 0) return;
    settings = block_config[block];
    bring_up(settings);

    for (int pulse = 0; pulse < 2; pulse++) begin
      sent = send_block(block, settings);
      wait_beat(sent, 300);
      core_reset(pulse == 0 ? 2 : 10);
      $display("core reset for %0d cycles in block %0d, %0d records in all", pulse == 0 ? 2 : 10, sent,
               records_received);

      // The first cycle after the reset must offer a beat
      if (in_valid !== 1'b1) begin
        fail("no beat offered in the first cycle after the core reset");
      end
      mark = beats_taken;
      repeat (400) begin
        if (beats_taken > mark) break;
        tick();
      end
      if (beats_taken == mark) begin
        fail("in_ready stayed low after the core reset");
      end
    end

    // Dropped rest, then a block under the programmed configuration
    sent = send_block(block, settings);
    drain();
    check_counters("after a core reset in mid-block");

    // A reset after a clean stop keeps the next block whole
    core_reset(6);
    sent = send_block(block, settings);
    drain();
    check_counters("after a core reset at a block end");
  endtask

  // Isolation in mid-block, then a core reset, with CONFIG at its reset
  // value. Isolation alone loses nothing, so the reset still finds the block
  // open and drops its rest up to in_last. Cycles count from the first one
  // with in_valid low after beat 147.
  task automatic run_reset_after_isolation();
    int interrupted;

    group_begin();
    need_case("workload");
    if (block_config[0] != CONFIG_RESET || block_config[1] != CONFIG_RESET || block_beats[0] != BLOCK_BEATS) begin
      fail("workload: blocks 0 and 1 must be whole and on CONFIG's reset value");
      return;
    end
    write_config(CONFIG_RESET);
    settle_config();

    interrupted = feed_block(0, CONFIG_RESET, 0);
    expect_block(interrupted, 0);
    for (int beat = 0; beat < 148; beat++) begin
      feed.push_back(interrupted * 1024 + beat);
    end
    wait_beat(interrupted, 147);
    cmp_iso_en = 1'b1;
    tick(20);
    cmp_iso_en = 1'b0;
    tick();
    core_reset(3);
    tick(6);
    $display("core reset after an isolation in mid-block, %0d records in all", records_received);

    // The rest of the block, then the next one
    for (int beat = 148; beat < block_beats[0]; beat++) begin
      feed.push_back(interrupted * 1024 + beat);
    end
    void'(send_block(1, CONFIG_RESET));
    drain();
    check_counters("after a core reset that follows an isolation in mid-block");
    group_end("R2-2", "core reset after an isolation in mid-block: the rest dropped up to in_last, the next block's records, BLOCKS and FRAMING as the model's");
  endtask

  // CONFIG with the engine off, reaching the core after beat 0 of block 2 is
  // taken and before block 2's first position is admitted, ten cycles at
  // full rate. Block 2 has started, so it runs on that value, and block 3
  // waits until the engine is on again.
  //
  // The ring node sends its configuration to the core over and over, one
  // handshake every few clk_ring cycles, so a write lands with the next send
  // and the sends fall on a fixed lattice. With no block open, in_ready
  // follows the engine enable and shows where the sends land. Block 1 starts
  // from idle in the cycle that puts a send ENGINE_OFF_AIM cycles after beat
  // 0 of block 2, and the write reaches the node half a handshake before
  // that send.
  localparam int ENGINE_OFF_AIM = 4;
  localparam int ENGINE_OFF_PAUSE = 16;
  localparam int ENGINE_OFF_HOLD = 100;

  // Time of the clk_core edge that counted cycle c
  function automatic realtime edge_time(longint c);
    return (real'(c) - 0.5) * period_ns;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Cycle from which in_ready reads value
  task automatic wait_in_ready(logic value, output longint seen);
    seen = -1;
    repeat (1000) begin
      if (in_ready === value) begin
        seen = cycle;
        return;
      end
      tick();
    end
    fail($sformatf("in_ready not %b within 1000 cycles", value));
  endtask

  task automatic run_engine_off();
    int sent [4];
    int span;
    int send;
    int handshake_edges;
    longint on_seen;
    longint off_seen;
    longint lattice;
    longint ready_seen;
    longint earliest;
    longint landing_cycle;
    longint start_one;
    longint beat_zero;
    logic [12:0] disabled;
    realtime handshake;
    realtime landing;
    realtime register_at;
    real sends;

    group_begin();
    need_case("engine_off");
    if (block_count != 4 || !block_config[0][0] || !block_config[1][0] || block_config[2][0] || !block_config[3][0]) begin
      fail("engine_off: blocks 0, 1 and 3 must have the engine on, block 2 off");
      return;
    end
    disabled = {block_config[0][12:1], 1'b0};

    // Sends seen at in_ready with no block open: on, off, on
    write_config(disabled);
    settle_config();
    core_reset(6);
    tick(ENGINE_OFF_HOLD);
    if (in_ready !== 1'b0) begin
      fail("engine_off: in_ready high with the engine off and no block open");
    end
    fork
      write_config(block_config[0]);
      wait_in_ready(1'b1, on_seen);
    join
    fork
      write_config(disabled);
      wait_in_ready(1'b0, off_seen);
    join
    fork
      write_config(block_config[0]);
      wait_in_ready(1'b1, lattice);
    join
    handshake_edges = int'((edge_time(off_seen) - edge_time(on_seen)) / ring_period_ns);
    handshake = real'(handshake_edges) * ring_period_ns;
    sends = (edge_time(lattice) - edge_time(off_seen)) / handshake;
    if (on_seen < 0 || off_seen < 0 || lattice < 0 || handshake_edges < 3
        || magnitude(edge_time(off_seen) - edge_time(on_seen) - handshake) > period_ns
        || magnitude(sends - real'(longint'(sends))) * handshake > period_ns) begin
      fail($sformatf("engine_off: sends seen in cycles %0d, %0d and %0d fall on no lattice", on_seen, off_seen,
                     lattice));
      return;
    end

    // Block 0 from idle gives the span from beat 0 to the next block's beat 0
    sent[0] = send_block(0, block_config[0], 1);
    wait_beat(sent[0], block_beats[0] - 1);
    wait_in_ready(1'b1, ready_seen);
    span = int'(ready_seen + 1 - beat_cycle[sent[0]][0]);

    // Block 1 from idle, and blocks 2 and 3 back to back after it
    earliest = ready_seen + ENGINE_OFF_PAUSE + span + ENGINE_OFF_AIM;
    send = int'($ceil((edge_time(earliest) - edge_time(lattice)) / handshake));
    landing = edge_time(lattice) + real'(send) * handshake;
    landing_cycle = longint'(landing / period_ns + 0.5);
    start_one = landing_cycle - ENGINE_OFF_AIM - span;
    beat_zero = start_one + span;
    tick(int'(start_one - 1 - cycle));
    for (int k = 1; k < block_count; k++) begin
      sent[k] = send_block(k, block_config[k], 1);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (i != COUNT_INSERT_DROPS && expected_counts[i] != case_counts[i]) begin
        fail($sformatf("case %s: counter %0d is %0d in the model, %0d in its records", case_name, i,
                       case_counts[i], expected_counts[i]));
      end
    end
    expected_counts[COUNT_INSERT_DROPS] = case_counts[COUNT_INSERT_DROPS];
    insert_drops_known = 1;

    // The node takes a write at the second clk_ring edge after the call
    register_at = landing - handshake / 2;
    @(posedge clk_ring);
    while ($realtime + 2.5 * ring_period_ns < register_at) begin
      @(posedge clk_ring);
    end
    write_config(block_config[2]);
    wait_beat(sent[2], 0);
    $display("engine_off: a send every %0d clk_ring cycles, CONFIG %h taken by the node %0.1f ns before the send due %0.1f cycles after beat 0 of block 2",
             handshake_edges, block_config[2], landing - u_ring.taken_ns, (landing - edge_time(beat_zero)) / period_ns);
    if (beat_cycle[sent[1]][0] != start_one || beat_cycle[sent[2]][0] != beat_zero) begin
      fail($sformatf("engine_off: beat 0 of blocks 1 and 2 taken in cycles %0d and %0d, expected %0d and %0d",
                     beat_cycle[sent[1]][0], beat_cycle[sent[2]][0], start_one, beat_zero));
    end

    // Block 3 waits for the engine
    wait_beat(sent[2], block_beats[2] - 1);
    tick(ENGINE_OFF_HOLD);
    if (sent_beats_taken[sent[3]] != 0) begin
      fail("engine_off: beat 0 of block 3 taken while the newest CONFIG has the engine off");
    end
    write_config(block_config[3]);
    settle_config();
    drain();
    check_counters("engine_off");
    group_end("engine off", "CONFIG with the engine off after beat 0 of a block: the block runs on it, the next waits, records and counters as the model's");
  endtask

  // A ring reset returns CONFIG to its reset value and sends that to the
  // core, so the block in progress keeps its configuration and the next one
  // runs on the reset value until CONFIG is written again.
  task automatic run_ring_reset();
    int changed;
    int plain;
    int sent;
    int mark;
    logic [31:0] data;
    logic [31:0] values [COUNTERS];

    need_case("config_change");
    changed = changed_block();
    plain = reset_value_block();
    if (changed < 0 || plain < 0) return;
    bring_up(block_config[changed]);

    sent = send_block(changed, block_config[changed]);
    wait_beat(sent, 250);
    u_ring.reset_node(5, ADDRESS_CONFIG, 32'(CONFIG_RESET));
    ring_config = CONFIG_RESET;
    $display("ring reset in block %0d, CONFIG back to %h", sent, CONFIG_RESET);

    // Flits that pass the node
    u_ring.access(2'd0, 4'd3, ADDRESS_CONFIG, 32'h1234_5678, data);
    u_ring.access(2'd1, 4'd1, ADDRESS_CONFIG, 32'(block_config[changed]), data);
    u_ring.access(2'd2, 4'd0, ADDRESS_CONFIG, 32'h0000_0123, data);
    u_ring.access(2'd3, 4'd0, ADDRESS_CONFIG, 32'h0000_0456, data);
    u_ring.read_expect(ADDRESS_CONFIG, 32'(CONFIG_RESET), "CONFIG after passing flits");

    sent = send_block(plain, CONFIG_RESET);
    wait_beat(sent, 250);
    write_config(block_config[changed]);
    sent = send_block(changed, block_config[changed]);
    drain();
    check_counters("after a ring reset");

    // Core reset, then isolation, while the node is held in reset, which
    // keeps the counter handshake idle. The node's copy then comes back from
    // snapshots that the clamps keep from loading, and these must have
    // cleared with the core reset.
    u_ring.hold_reset();
    core_reset(4);
    tick(2);
    cmp_iso_en = 1'b1;
    tick(2);
    u_ring.end_reset(ADDRESS_CONFIG, 32'(CONFIG_RESET));
    ring_config = CONFIG_RESET;
    tick(int'(16.0 * ring_period_ns / period_ns));
    read_counters(values);
    foreach (values[i]) begin
      if (values[i] !== 32'd0) begin
        fail($sformatf("counter %0d read %0d while isolated after a core reset", i, values[i]));
      end
    end
    cmp_iso_en = 1'b0;
    tick(4);
    settle_config();

    // Core reset while the node is held in reset. The core needs a
    // configuration until the node's first send after its reset, so STATUS
    // shows it in the first cycle and no beat is taken before.
    u_ring.hold_reset();
    core_reset(4);
    sent = send_block(plain, CONFIG_RESET);
    mark = beats_taken;
    tick(int'(8.0 * ring_period_ns / period_ns));
    if (beats_taken != mark) begin
      fail("beat taken before the core had a configuration");
    end
    u_ring.end_reset(ADDRESS_STATUS, 32'h3);
    settle_config();
    drain();
    check_counters("after a core reset inside a ring reset");
  endtask

  // Reads while VDD_CMP is off. The clamps hold the core's levels at 0, so
  // STATUS bit 0 reads 0 although the core sets it in reset.
  task automatic check_powered_down(string what, logic [31:0] status);
    u_ring.read_expect(ADDRESS_STATUS, status, {"STATUS ", what});
    for (int i = 0; i < COUNTERS; i++) begin
      u_ring.read_expect(ADDRESS_POSITIONS + 8'(i), 32'd0, $sformatf("counter %0d %s", i, what));
    end
  endtask

  task automatic run_isolation();
    int block;
    int other;
    int sent;
    int early;
    int held;
    int mark;
    int refresh;
    logic [12:0] settings;
    logic [31:0] values [$];
    logic [31:0] first_read [COUNTERS];
    logic [31:0] second_read [COUNTERS];

    need_case("config_change");
    block = changed_block();
    other = other_window_block(block);
    if (block < 0 || other < 0) return;
    settings = block_config[block];
    bring_up(settings);
    ready_mode = READY_TOGGLE;

    // Isolation with records in flight, while RECORDS is read back to back.
    // The ring's copy is refreshed every few clk_ring cycles, so a read while
    // isolated may show any count from the last refresh window.
    refresh = int'(16.0 * ring_period_ns / period_ns);
    sent = send_block(block, settings);
    wait_beat(sent, 150);
    fork
      u_ring.poll(ADDRESS_RECORDS, 48, values);
      begin
        tick(20);
        early = records_received;
        tick(refresh);
        cmp_iso_en = 1'b1;
        tick();
        held = records_received;
      end
    join
    $display("isolated after %0d records, %0d RECORDS reads around it", held, values.size());
    foreach (values[i]) begin
      if (i > 0 && values[i] < values[i - 1] || values[i] > 32'(records_received)) begin
        fail($sformatf("RECORDS read %0d after %0d, with %0d records sent", values[i],
                       i > 0 ? values[i - 1] : 0, records_received));
      end
    end
    read_counters(first_read);
    tick(40);
    read_counters(second_read);
    if (first_read != second_read) begin
      fail("counters moved while isolated");
    end
    if (first_read[COUNT_RECORDS] < 32'(early) || first_read[COUNT_RECORDS] > 32'(held)) begin
      fail($sformatf("RECORDS read %0d while isolated, %0d records sent by then and %0d a refresh earlier",
                     first_read[COUNT_RECORDS], held, early));
    end
    if (first_read[COUNT_BLOCKS] !== 32'd1) begin
      fail($sformatf("BLOCKS read %0d while isolated", first_read[COUNT_BLOCKS]));
    end
    if (records_received != held) begin
      fail("records moved while isolated");
    end
    cmp_iso_en = 1'b0;

    // With the port still for a while, the counters read the same before
    // and during isolation, and RECORDS is exact. The port stops at a count
    // ending in binary 11, since the counts read at block ends leave the low
    // bits at 0.
    wait_beat(sent, 350);
    mark = records_received;
    while (records_received % 4 != 3) begin
      tick();
      if (records_received - mark > 8) begin
        fail($sformatf("RECORDS went from %0d to %0d without ending in binary 11", mark, records_received));
        break;
      end
      if (cycle - last_progress > 5000) begin
        stalled("waiting for a record count ending in binary 11");
      end
    end
    ready_hold_low = 1;
    tick(2 * refresh);
    read_counters(first_read);
    cmp_iso_en = 1'b1;
    tick();
    held = records_received;
    tick(refresh);
    read_counters(second_read);
    if (first_read != second_read) begin
      fail("counters read differently before and during isolation");
    end
    if (second_read[COUNT_RECORDS] !== 32'(held)) begin
      fail($sformatf("RECORDS read %0d while isolated after %0d records", second_read[COUNT_RECORDS], held));
    end
    if (second_read[COUNT_POSITIONS] < 32'(held) || second_read[COUNT_POSITIONS] > 32'(held + FIFO_DEPTH)) begin
      fail($sformatf("POSITIONS read %0d while isolated with %0d records out", second_read[COUNT_POSITIONS],
                     held));
    end
    $display("isolated after %0d records with the port still", held);
    tick(100);
    cmp_iso_en = 1'b0;
    tick(4);
    ready_hold_low = 0;

    sent = send_block(block, settings);
    drain();
    check_counters("after isolation");

    // Power-down at a block end, VDD_CMP off, power-up and traffic
    cmp_rst_n = 1'b0;
    tick();
    clear_expected_counts();
    tick(2);
    cmp_iso_en = 1'b1;
    tick(int'(32.0 * ring_period_ns / period_ns));
    check_powered_down("with the core powered down", 32'd0);

    // CONFIG writes while the core is down stay unacknowledged in STATUS
    // bit 1, and the first block after power-up runs on the last one, with
    // a window other than the one before power-down
    write_config(CONFIG_RESET);
    tick(int'(16.0 * ring_period_ns / period_ns));
    check_powered_down("after a CONFIG write with the core powered down", 32'd2);
    write_config(block_config[other]);
    repeat (2) begin
      tick(int'(16.0 * ring_period_ns / period_ns));
      check_powered_down("after a CONFIG write with the core powered down", 32'd2);
    end
    $display("power-up after %0d records, CONFIG %h", records_received, ring_config);
    cmp_iso_en = 1'b0;
    tick(5);
    cmp_rst_n = 1'b1;
    settle_config();
    sent = send_block(other, block_config[other]);
    drain();
    check_counters("after power-up");
    write_config(CONFIG_RESET);
    settle_config();
  endtask

  // Register map, and a start held back by a disabled engine
  task automatic run_registers();
    logic [12:0] disabled;
    logic [12:0] pattern;
    logic [31:0] data;
    logic [7:0] unmapped [5] = '{8'h0C, 8'h0F, 8'h10, 8'h80, 8'hFF};
    int sent;

    need_case("random");
    disabled = {2'd3, 4'hF, 6'd63, 1'b0};
    bring_up(disabled, 1);

    u_ring.read_expect(ADDRESS_ID, ID_VALUE, "ID");
    u_ring.write(ADDRESS_ID, 32'h1234_5678);
    u_ring.read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 13; i++) begin
      pattern = 13'd1 << i;
      write_config(pattern);
      u_ring.read_expect(ADDRESS_CONFIG, 32'(pattern), "CONFIG");
      pattern = ~pattern;
      write_config(pattern);
      u_ring.read_expect(ADDRESS_CONFIG, 32'(pattern), "CONFIG");
    end
    foreach (unmapped[i]) begin
      u_ring.read_expect(unmapped[i], 32'd0, "unmapped address");
      u_ring.write(unmapped[i], 32'hFFFF_FFFF);
      u_ring.read_expect(unmapped[i], 32'd0, "unmapped address after a write");
    end
    for (int i = 0; i < COUNTERS; i++) begin
      u_ring.write(ADDRESS_POSITIONS + 8'(i), 32'hFFFF_FFFF);
      u_ring.read_expect(ADDRESS_POSITIONS + 8'(i), 32'd0, "counter before traffic");
    end
    u_ring.write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    u_ring.read_expect(ADDRESS_STATUS, 32'd0, "STATUS");
    u_ring.access(2'd1, 4'd2, ADDRESS_CONFIG, 32'h0, data);
    u_ring.access(2'd3, 4'd0, ADDRESS_CONFIG, 32'h0, data);
    u_ring.read_expect(ADDRESS_CONFIG, 32'(pattern), "CONFIG after passing flits");
    u_ring.write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    u_ring.read_expect(ADDRESS_CONFIG, 32'h0000_1FFF, "CONFIG bits 31:13 after a write of all ones");
    write_config(disabled);
    settle_config();

    // No block may start while the engine is disabled
    sent = feed_block(0, block_config[0]);
    tick(2000);
    if (records_received != 0) begin
      fail($sformatf("%0d records with the engine disabled", records_received));
    end
    expect_block(sent, 1);
    write_config(block_config[0]);
    for (int k = 1; k < block_count; k++) begin
      void'(send_block(k, block_config[k], 1));
    end
    expected_counts[COUNT_INSERT_DROPS] = case_counts[COUNT_INSERT_DROPS];
    insert_drops_known = 1;
    change_configs(sent);
    drain();
    check_counters("random");
  endtask

  // Macro names as the fail bits order them
  function automatic string macro_text(int macro);
    string side;
    if (macro < 6) begin
      return $sformatf("bank %0d", macro);
    end
    side = "even";
    if (macro % 2) begin
      side = "odd";
    end
    return $sformatf("lane %0d %s", (macro - 6) / 2, side);
  endfunction

  function automatic string fault_text(int kind);
    case (kind)
      macro_faults::STUCK_CELL: return "stuck cell";
      macro_faults::STUCK_OUTPUT: return "MT-4 stuck read data bit at the bypass mux";
      macro_faults::ADDRESS: return "address fault";
      macro_faults::COUPLING: return "coupling fault";
      default: return "no fault";
    endcase
  endfunction

  function automatic string verdict(bit good);
    if (good) begin
      return "pass";
    end
    return "fail";
  endfunction

  // Power window of a clean run, wholly inside the checkerboard half of the
  // march, its second 2,560 access cycles. The run starts in the core no
  // sooner than the start write, and the poll below shows it started within
  // 64 clk_ring cycles of it. Its first access reaches the macros three
  // cycles after that, and we allow eight.
  task automatic start_window_run(string what);
    realtime written;
    realtime limit;
    realtime seen_at;
    realtime from_ns;
    realtime to_ns;
    logic [31:0] status;
    bit seen;

    written = $realtime;
    start_memory_test();
    limit = written + 64.0 * ring_period_ns;
    seen = 0;
    seen_at = 0.0;
    while (!seen && $realtime <= limit) begin
      read_memory_status(status, what);
      if (status[23:20] == ring_tag && status[16] && $realtime <= limit) begin
        seen = 1;
        seen_at = $realtime;
      end
    end
    if (!seen) begin
      fail($sformatf("%s: run not seen busy with tag %0d within 64 clk_ring cycles of its start", what, ring_tag));
      return;
    end

    from_ns = limit + real'(MARCH_CYCLES / 2 + 8) * period_ns;
    to_ns = from_ns + 2000.0;
    if (to_ns > written + real'(MARCH_CYCLES) * period_ns) begin
      fail($sformatf("%s: power window ends at %0.1f ns, after the checkerboard half can have ended", what, to_ns));
    end
    $display("memory test run seen busy %0.1f ns after its start write at %0.1f ns", seen_at - written, written);
    $display("FIGURE checkerboard_from_ns %0.1f", from_ns);
    $display("FIGURE checkerboard_to_ns %0.1f", to_ns);
  endtask

  // The model's memory test runs, each with its fault, from bring-up
  task automatic run_memory_faults();
    logic [87:0] line;
    logic [31:0] status;
    logic [31:0] expected;
    string file;
    string what;
    int count;
    int flagged;
    int kind;
    int macro;
    bit windowed;
    bit [13:0] kind_macros [5];
    int kind_misses [5];
    string names;

    file = {case_folder, "/memory_test.runs.hex"};
    foreach (memory_test_runs[i]) memory_test_runs[i] = {4'hF, 84'd0};
    if (!file_exists(file)) begin
      fail($sformatf("%s missing", file));
      return;
    end
    $readmemh(file, memory_test_runs);
    count = 0;
    while (count < MAX_MEMORY_RUNS && memory_test_runs[count][87:84] === 4'd0) begin
      count++;
    end
    if (count == 0 || ring_tag != 4'd0) begin
      fail($sformatf("%0d memory test runs, from tag %0d", count, ring_tag));
      return;
    end

    flagged = 0;
    windowed = 0;
    foreach (kind_macros[k]) begin
      kind_macros[k] = '0;
      kind_misses[k] = 0;
    end
    for (int i = 0; i < count; i++) begin
      line = memory_test_runs[i];
      expected = line[31:0];
      kind = int'(line[79:76]);
      macro = int'(line[75:68]);
      what = $sformatf("memory test run %0d, fault %0d in macro %0d", i, kind, macro);
      set_engine(line[80]);
      if (kind != 0) begin
        macro_faults::inject(macro, kind, int'(line[67:60]), int'(line[59:52]), line[48], int'(line[47:40]),
                             int'(line[39:32]));
      end
      if (kind == 0 && expected[17] && !windowed) begin
        start_window_run(what);
        windowed = 1;
      end else begin
        start_memory_test();
      end
      if (expected[23:20] != ring_tag) begin
        fail($sformatf("%s: the model expects tag %0d, MBIST_CONTROL holds %0d", what, expected[23:20], ring_tag));
      end
      wait_memory_test(status, what);
      macro_faults::clear();
      expect_memory_status(status, expected, what);
      if (status === expected && expected[13:0] != 0) begin
        flagged++;
      end

      // Tally by fault kind; a clean run must pass on all 14 macros
      if (kind < 5) begin
        if (kind != 0) begin
          kind_macros[kind][macro] = 1'b1;
        end
        if (status !== expected || kind != 0 && expected[13:0] != 14'd1 << macro
            || kind == 0 && expected[17] && expected[13:0] != 0) begin
          kind_misses[kind]++;
        end
      end
    end
    $display("memory test: %0d runs as the model gives them, %0d faults each flagged on its own macro", count,
             flagged);

    $display("memory test clean runs, no fail bit on any of the 14 macros: %s", verdict(kind_misses[0] == 0));
    for (int k = 1; k < 5; k++) begin
      names = "";
      for (int m = 0; m < 14; m++) begin
        if (kind_macros[k][m]) begin
          if (names != "") begin
            names = {names, ", "};
          end
          names = {names, macro_text(m)};
        end
      end
      $display("%s in %s, each flagged on that macro alone: %s", fault_text(k), names,
               verdict(kind_misses[k] == 0 && names != ""));
    end
  endtask

  // MBIST_CONTROL and MBIST_STATUS, and reads at once after a start
  task automatic test_memory_registers();
    logic [31:0] status;
    logic [31:0] earlier;

    u_ring.read_expect(ADDRESS_MBIST_CONTROL, 32'(ring_tag), "MBIST_CONTROL");
    u_ring.write(ADDRESS_MBIST_CONTROL, 32'hFFFF_FFFE);
    u_ring.read_expect(ADDRESS_MBIST_CONTROL, 32'(ring_tag), "MBIST_CONTROL after a write with bit 0 clear");
    read_memory_status(earlier, "MBIST_STATUS");
    u_ring.write(ADDRESS_MBIST_STATUS, 32'hFFFF_FFFF);
    tick(200);
    read_memory_status(status, "MBIST_STATUS after a write");
    expect_memory_status(status, earlier, "MBIST_STATUS after writes to both registers");

    // After a pass
    group_begin();
    memory_test_pass("run before a start read at once");
    start_memory_test();
    read_memory_status(status, "read at once after a pass");
    if (status[16] !== 1'b1) begin
      fail($sformatf("read at once after a pass: MBIST_STATUS %s", status_text(status)));
    end
    wait_memory_test(status, "start after a pass");
    expect_memory_status(status, memory_status(ring_tag, 1), "start after a pass");
    group_end("MT-1", "start after a pass, read at once: busy, then its own pass");

    // A refusal, and after it
    group_begin();
    set_engine(1);
    start_memory_test();
    read_memory_status(status, "read at once after a refused start");
    if (status[16] !== 1'b1) begin
      fail($sformatf("read at once after a refused start: MBIST_STATUS %s", status_text(status)));
    end
    wait_memory_test(status, "start with the engine enabled");
    expect_memory_status(status, memory_status(ring_tag, 0, 1), "start with the engine enabled");
    set_engine(0);
    start_memory_test();
    read_memory_status(status, "read at once after a refusal");
    if (status[16] !== 1'b1) begin
      fail($sformatf("read at once after a refusal: MBIST_STATUS %s", status_text(status)));
    end
    wait_memory_test(status, "start after a refusal");
    expect_memory_status(status, memory_status(ring_tag, 1), "start after a refusal");
    group_end("MT-1", "refused start and a start after the refusal, each read at once: busy, then refused, then a pass");
  endtask

  // A block offered during runs, with CONFIG written in them. The second
  // start of each pair follows the run in progress, on the configuration
  // that the core holds when it ends.
  task automatic test_memory_configuration();
    int block;
    int sent;
    longint begun;
    logic [12:0] settings;
    logic [31:0] status;
    string what;

    block = changed_block();
    if (block < 0) return;
    settings = block_config[block];

    group_begin();
    set_engine(0);
    start_memory_test();
    beats_barred_until = start_cycle[ring_tag] + MARCH_CYCLES;
    sent = send_block(block, settings);
    tick(1000);
    write_config(settings);
    wait_memory_test(status, "CONFIG written during a run");
    expect_memory_status(status, memory_status(ring_tag, 1), "CONFIG written during a run");
    drain();
    check_counters("after a run with a CONFIG write in it");
    group_end("MT-2", "CONFIG written during a run: no beat until the run ends, records as the model's");

    for (int order = 0; order < 2; order++) begin
      what = order == 0 ? "disable, then start during a run" : "start, then disable during a run";
      group_begin();
      set_engine(0);
      start_memory_test();
      begun = start_cycle[ring_tag];
      beats_barred_until = begun + 2 * MARCH_CYCLES;
      sent = send_block(block, settings);
      tick(1000);
      write_config(settings);
      if (order == 0) begin
        write_config({settings[12:1], 1'b0});
        start_memory_test();
      end else begin
        start_memory_test();
        write_config({settings[12:1], 1'b0});
      end
      wait_memory_test(status, what, 4 * MARCH_CYCLES);
      expect_memory_status(status, memory_status(ring_tag, 1), what);
      if (cycle < begun + 2 * MARCH_CYCLES) begin
        fail($sformatf("%s: both runs over %0d cycles after the first start", what, cycle - begun));
      end
      set_engine(1);
      drain();
      check_counters({"after ", what});
      group_end("MT-2", {what, ", CONFIG enabled in between: both runs, no beat until they end, records as the model's"});
    end
  endtask

  // Ring resets after and during a run. The node's tag goes back to 0, which
  // the core adopts once no run is in progress.
  task automatic test_memory_ring_reset();
    int plain;
    int sent;
    longint begun;
    logic [31:0] status;

    plain = reset_value_block();
    if (plain < 0) return;

    group_begin();
    memory_test_pass("run before a ring reset");
    u_ring.reset_node(5, ADDRESS_MBIST_CONTROL, 32'd0);
    ring_config = CONFIG_RESET;
    wait_memory_test(status, "ring reset after a run");
    expect_memory_status(status, memory_status(4'd0, 0), "ring reset after a run");
    memory_test_still(memory_status(4'd0, 0), "ring reset after a run, later");
    group_end("MT-3", "ring reset after a run: tag 0 adopted without a run, result cleared, no run unasked");

    // The block offered meanwhile runs on CONFIG's reset value after the run
    group_begin();
    set_engine(0);
    start_memory_test();
    begun = start_cycle[ring_tag];
    beats_barred_until = begun + MARCH_CYCLES;
    sent = send_block(plain, CONFIG_RESET);
    tick(1500);
    u_ring.reset_node(5, ADDRESS_MBIST_CONTROL, 32'd0);
    ring_config = CONFIG_RESET;
    wait_memory_test(status, "ring reset during a run");
    expect_memory_status(status, memory_status(4'd0, 0), "ring reset during a run");
    if (cycle < begun + MARCH_CYCLES) begin
      fail($sformatf("ring reset during a run: no run shown %0d cycles after its start", cycle - begun));
    end
    drain();
    check_counters("after a ring reset during a memory test run");
    group_end("MT-2 MT-3", "ring reset during a run: busy until it ends, then tag 0; no beat until then, records as the model's");

    // Tags start again at 1
    group_begin();
    memory_test_pass("run after a ring reset");
    if (ring_tag != 4'd1) begin
      fail($sformatf("tag %0d in the first run after a ring reset", ring_tag));
    end
    group_end("MT-3", "start after a ring reset: tag 1, its own pass");
  endtask

  // Core resets after and during a run, and a start written during one. The
  // core adopts the node's tag without a run, with done and refused clear.
  task automatic test_memory_core_reset();
    int block;
    int sent;
    logic [12:0] settings;
    logic [31:0] status;

    block = changed_block();
    if (block < 0) return;
    settings = block_config[block];

    // The ring's copy of the status follows a core reset at its next
    // refresh, and shows the earlier pass until then, as the counters do.
    group_begin();
    memory_test_pass("run before a core reset");
    core_reset(6);
    tick(int'(16.0 * ring_period_ns / period_ns));
    wait_memory_test(status, "core reset after a run", 2000);
    expect_memory_status(status, memory_status(ring_tag, 0), "core reset after a run");
    memory_test_still(memory_status(ring_tag, 0), "core reset after a run, later");
    group_end("MT-3", "core reset after a run: tag adopted without a run, result cleared, no run unasked");

    group_begin();
    start_memory_test();
    tick(2000);
    core_reset(4);
    wait_memory_test(status, "core reset during a run", 2000);
    expect_memory_status(status, memory_status(ring_tag, 0), "core reset during a run");
    memory_test_still(memory_status(ring_tag, 0), "core reset during a run, later");
    group_end("MT-3", "core reset during a run: ended with neither done nor refused, not run again");

    group_begin();
    memory_test_pass("run after a core reset");
    group_end("MT-3", "start after a core reset: its own pass");

    // Either outcome is allowed, and a host tells them apart by done
    group_begin();
    cmp_rst_n = 1'b0;
    tick();
    clear_expected_counts();
    start_memory_test();
    tick(20);
    cmp_rst_n = 1'b1;
    wait_memory_test(status, "start written during a core reset");
    if (status === memory_status(ring_tag, 1)) begin
      $display("start written during a core reset: run");
    end else if (status === memory_status(ring_tag, 0)) begin
      $display("start written during a core reset: adopted without a run, started again");
      memory_test_still(memory_status(ring_tag, 0), "start written during a core reset, later");
      memory_test_pass("start again after a core reset");
    end else begin
      fail($sformatf("start written during a core reset: MBIST_STATUS %s", status_text(status)));
    end

    // A long reset with the start written well inside it. The ring side
    // holds its send still from before the start until the reset ends, so
    // the first configuration after the reset carries the old tag and the
    // start runs as written.
    cmp_rst_n = 1'b0;
    tick();
    clear_expected_counts();
    tick(int'(20.0 * ring_period_ns / period_ns));
    start_memory_test();
    tick(int'(20.0 * ring_period_ns / period_ns));
    cmp_rst_n = 1'b1;
    wait_memory_test(status, "start written inside a long core reset");
    expect_memory_status(status, memory_status(ring_tag, 1), "start written inside a long core reset");

    write_config(settings);
    settle_config();
    sent = send_block(block, settings);
    drain();
    check_counters("after memory test runs and core resets");
    group_end("MT-3", "start written while the core is in reset: run, or adopted with done 0 and run when started again, and run as written inside a long reset; records after it as the model's");
  endtask

  // Isolation after, before and during a run. The status keeps its last copy
  // while isolated, and a run waits or pauses with the core's clock.
  task automatic test_memory_isolation();
    int plain;
    int sent;
    longint begun;
    longint released;
    logic [31:0] status;
    logic [31:0] passed;

    plain = reset_value_block();
    if (plain < 0) return;

    group_begin();
    memory_test_pass("run before isolation");
    passed = memory_status(ring_tag, 1);
    cmp_iso_en = 1'b1;
    tick(200);
    read_memory_status(status, "isolated after a run");
    expect_memory_status(status, passed, "isolated after a run");
    group_end("MT-3", "isolation after a run: the status copy kept");

    group_begin();
    start_memory_test();
    read_memory_status(status, "read at once after a start while isolated");
    expect_memory_status(status, passed | 32'h0001_0000, "read at once after a start while isolated");
    memory_test_still(passed | 32'h0001_0000, "start while isolated, later");
    cmp_iso_en = 1'b0;
    released = cycle;
    wait_memory_test(status, "start while isolated");
    expect_memory_status(status, memory_status(ring_tag, 1), "start while isolated");
    if (cycle < released + MARCH_CYCLES) begin
      fail($sformatf("start while isolated: done %0d cycles after the release", cycle - released));
    end
    group_end("MT-1 MT-3", "start while isolated, read at once: busy with the last copy, run after the release, its own pass");

    // Isolation a few cycles after the start write, so that it closes the
    // clamps while the tag is on its way to the core
    group_begin();
    for (int delay = 0; delay < 40; delay += 10) begin
      start_memory_test();
      tick(delay);
      cmp_iso_en = 1'b1;
      tick(300);
      cmp_iso_en = 1'b0;
      wait_memory_test(status, $sformatf("isolation %0d cycles after a start", delay));
      expect_memory_status(status, memory_status(ring_tag, 1), $sformatf("isolation %0d cycles after a start", delay));
    end
    group_end("MT-3", "isolation 0, 10, 20 and 30 cycles after a start write: no start lost, each its own pass");

    group_begin();
    start_memory_test();
    begun = start_cycle[ring_tag];
    tick(2000);
    cmp_iso_en = 1'b1;
    tick(3000);
    read_memory_status(status, "isolated during a run");
    expect_memory_status(status, memory_status(ring_tag, 0) | 32'h0001_0000, "isolated during a run");
    cmp_iso_en = 1'b0;
    wait_memory_test(status, "isolation during a run");
    expect_memory_status(status, memory_status(ring_tag, 1), "isolation during a run");
    if (cycle < begun + MARCH_CYCLES + 3000) begin
      fail($sformatf("isolation during a run: done %0d cycles after the start, with 3000 isolated",
                     cycle - begun));
    end
    group_end("MT-3", "isolation during a run: paused, then its own pass");

    group_begin();
    passed = memory_status(ring_tag, 1);
    cmp_iso_en = 1'b1;
    tick(200);
    cmp_iso_en = 1'b0;
    tick(4);
    memory_test_still(passed, "isolation before a run, later");
    memory_test_pass("run after isolation");
    group_end("MT-3", "isolation before a run: no run unasked, then a start and its own pass");

    set_engine(1);
    sent = send_block(plain, CONFIG_RESET);
    drain();
    check_counters("after memory test runs and isolation");
  endtask

  // Records from a case's first block after memory test runs
  task automatic memory_test_records(string what);
    int sent;
    group_begin();
    write_config(block_config[0]);
    settle_config();
    sent = send_block(0, block_config[0]);
    drain();
    check_counters(what);
    group_end("MT-2", {"records ", what, " as the model's"});
  endtask

  // A case named by +then=NAME after the run's own, from a core reset. Sign-off
  // allows twelve runs, so a short case rides on a run that has room, and so
  // does the scan bypass part with +then=bypass.
  string then_case = "";

  task automatic run_then();
    if (then_case == "") begin
      return;
    end
    if (then_case == "bypass") begin
      run_bypass();
      $display("run %s: bypass part after it, %0d records in all", test_name, records_received);
      return;
    end
    need_case(then_case);
    write_config(block_config[0]);
    settle_config();
    core_reset(6);
    play_case();
    $display("run %s: case %s after it, %0d records in all", test_name, then_case, records_received);
  endtask

  // Scan bypass
  // With scan_mode high every collar's read data comes from its bypass
  // registers. The checkers that make bench binds into the wrappers keep a
  // model of each, and here we make traffic and judge their tallies.
  // Sign-off's bench takes no bind into the design, and its netlists have
  // no wrappers, so there the part runs with the port checks alone.
  localparam int BYPASS_COLLARS = 14;
  localparam int BYPASS_MIN_READS = 1000;
  localparam int BYPASS_MIN_WRITES = 200;
  localparam int BYPASS_MIN_CHECKS = 10000;
  localparam int BYPASS_MIN_IDLE_CHANGES = 500;
  localparam int BYPASS_MIN_FOLDED = 5;
  localparam int HELD_EXPOSURES = 511;

  function automatic bit judge_bypass();
    int short_collars;
    longint reads;

    if (mcg_bypass_tally::cores == 0 && mcg_bypass_tally::collars == 0) begin
      return 0;
    end
    if (mcg_bypass_tally::collars != BYPASS_COLLARS) begin
      fail($sformatf("bypass model bound to %0d collars in a build with %0d cores, expected %0d",
                     mcg_bypass_tally::collars, mcg_bypass_tally::cores, BYPASS_COLLARS));
      return 1;
    end

    short_collars = 0;
    for (int i = 0; i < BYPASS_COLLARS; i++) begin
      reads = mcg_bypass_tally::loads[i] - mcg_bypass_tally::writes[i];
      $display("bypass model %s: %0d reads and %0d writes loaded, %0d checks, %0d idle cycles with other inputs, %0d mismatches",
               mcg_bypass_tally::names[i], reads, mcg_bypass_tally::writes[i], mcg_bypass_tally::checks[i],
               mcg_bypass_tally::idle_changes[i], mcg_bypass_tally::mismatches[i]);
      if (mcg_bypass_tally::mismatches[i] != 0) begin
        fail($sformatf("bypass model: %0d mismatches in %s", mcg_bypass_tally::mismatches[i],
                       mcg_bypass_tally::names[i]));
      end
      if (reads < BYPASS_MIN_READS || mcg_bypass_tally::writes[i] < BYPASS_MIN_WRITES
          || mcg_bypass_tally::checks[i] < BYPASS_MIN_CHECKS
          || mcg_bypass_tally::idle_changes[i] < BYPASS_MIN_IDLE_CHANGES) begin
        short_collars++;
      end
    end
    if (short_collars != 0) begin
      fail($sformatf("bypass model: %0d collars below %0d reads, %0d writes, %0d checks or %0d idle cycles with other inputs",
                     short_collars, BYPASS_MIN_READS, BYPASS_MIN_WRITES, BYPASS_MIN_CHECKS,
                     BYPASS_MIN_IDLE_CHANGES));
    end
    return 1;
  endfunction

  // The workload with scan_mode high from a core reset and gaps in the
  // input, records checked only in the fields that no read decides. The
  // random case would leave lane 3 a dozen reads, where the workload gives
  // every lane thousands. Then a block with scan_mode low again, checked in
  // full.
  task automatic run_bypass();
    bit modelled;
    int short_lanes;

    group_begin();
    need_case("workload");
    latency_limited = 1;
    in_gap_percent = 20;
    write_config(block_config[0]);
    settle_config();
    core_reset(6);
    tick(2);
    scan_mode = 1'b1;
    bypass_records = 1;
    play_case();

    // Still in scan mode, the one_bit case for lengths from the fold
    need_case("one_bit");
    write_config(block_config[0]);
    settle_config();
    core_reset(6);
    play_case();
    tick(20);
    scan_mode = 1'b0;
    bypass_records = 0;
    modelled = judge_bypass();
    if (modelled) begin
      group_end("scan bypass", "workload and one_bit with scan_mode high, read data as the bypass model's in all 14 collars");
    end else begin
      group_end("scan bypass", "workload and one_bit with scan_mode high, port checks alone with no bypass model in this build");
    end

    group_begin();
    $display("scan bypass lengths: %0d records predicted, with folded bytes in lanes 0 to 3: %0d, %0d, %0d, %0d",
             bypass_lengths, bypass_folded[0], bypass_folded[1], bypass_folded[2], bypass_folded[3]);
    short_lanes = 0;
    foreach (bypass_folded[i]) begin
      short_lanes += int'(bypass_folded[i] < BYPASS_MIN_FOLDED);
    end
    if (short_lanes != 0) begin
      fail($sformatf("scan bypass lengths: %0d lanes below %0d records with folded bytes", short_lanes, BYPASS_MIN_FOLDED));
    end
    group_end("scan bypass", "lengths with scan_mode high as the folded lines give them");

    group_begin();
    in_gap_percent = 0;
    need_case("workload");
    write_config(block_config[1]);
    settle_config();
    core_reset(6);
    void'(send_block(1, block_config[1], 0));
    drain();
    check_counters("after scan_mode");
    group_end("scan bypass", "a block after scan_mode, records as the model's");

    run_held_bypass();
  endtask

  // A memory test run with scan_mode high, after which every lane collar
  // holds the fold of the checkerboard read of row 63. Then the held_bypass
  // case one beat at a time, with scan_mode high for the one cycle in which
  // the last position that the beat completes is in its history slot and no
  // position is behind it. Only that position reads the held values, no
  // collar loads, and the model gives every record.
  task automatic run_held_bypass();
    logic [31:0] status;
    int sent;
    int next;
    int positions;
    longint pulse;

    group_begin();
    need_case("held_bypass");
    set_engine(0);
    scan_mode = 1'b1;
    start_memory_test();
    wait_memory_test(status, "memory test with scan_mode high");
    scan_mode = 1'b0;
    expect_memory_status(status, memory_status(ring_tag, 1, 0, '1), "memory test with scan_mode high");
    group_end("scan bypass", "memory test with scan_mode high, every macro failed on its bypass values");

    group_begin();
    write_config(block_config[0]);
    settle_config();
    core_reset(6);
    held_part = 1;
    held_exposures = 0;
    held_matches = 0;
    for (int k = 0; k < block_count; k++) begin
      sent = feed_block(k, block_config[k], 0);
      expect_block(sent, 1);
      held_sent = sent;
      next = 0;
      for (int beat = 0; beat < block_beats[k]; beat++) begin
        feed.push_back(sent * 1024 + beat);
        wait_beat(sent, beat);
        positions = 0;
        while (next < 4096 && completing_beat(next) == beat) begin
          next++;
          positions++;
        end
        if (positions != 0) begin
          pulse = beat_cycle[sent][beat] + positions + HELD_PULSE_CYCLES;
          held_record_cycle[next - 1] = pulse + HELD_RECORD_CYCLES;
          tick(int'(pulse - cycle));
          scan_mode = 1'b1;
          tick();
          scan_mode = 1'b0;
        end
      end
    end
    drain();
    held_part = 0;
    check_counters("held_bypass");
    $display("held bypass: %0d positions read the held values, %0d of their records are matches", held_exposures,
             held_matches);
    if (held_exposures != HELD_EXPOSURES) begin
      fail($sformatf("held bypass: %0d positions read held values, expected %0d", held_exposures, HELD_EXPOSURES));
    end
    group_end("scan bypass", "held_bypass one beat at a time with held values read, records as the model's");
  endtask

  // Counts at the end of the part that release 1.1's bench also runs
  function automatic void release_part_done();
    $display("run %s, release 1.1 part: %0d beats, %0d records", test_name, beats_taken, records_received);
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + u_ring.errors + u_wbus.errors;
    $display("run %s: %0d beats, %0d records, %0d ring accesses, %0d write bus cycles checked, max latency %0d",
             test_name, beats_taken, records_received, u_ring.accesses, u_wbus.checked, max_latency);
    if (memory_starts > 0) begin
      $display("run %s: %0d memory test starts", test_name, memory_starts);
      $display("MT-1 a pass shown only for the run that made it: %0d MBIST_STATUS reads, %0d too early: %s",
               status_reads, early_passes, verdict(early_passes == 0));
    end
    if (total == 0 && expect_record.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      if (expect_record.size() != 0) begin
        $display("BENCH ERROR %0d records never came", expect_record.size());
      end
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Settings and clocks
  bit settings_done = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 3.97 * period_ns;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 200000.0 * period_ns;
    if (!$value$plusargs("then=%s", then_case)) then_case = "";
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) | 1;
    ring_phase_ns = real'(random_below(1000)) / 1000.0 * ring_period_ns;
    u_ring.period_ns = ring_period_ns;
    u_ring.random_state = next_random() | 1;
    u_wbus.period_ns = period_ns;
    u_wbus.random_state = next_random() | 1;

    clk_core = 1'b0;
    clk_ring = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    rec_ready = 1'b0;
    cmp_iso_en = 1'b1;
    cmp_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clear_expected_counts();

    fork
      forever #(period_ns / 2) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2) clk_ring = ~clk_ring;
      end
      begin
        #(watchdog_ns);
        $display("BENCH ERROR watchdog: run %s still going at %0.0f ns", test_name, $realtime);
        errors++;
        finish_run();
      end
    join_none

    $display("run %s, seed %0d, clk_core %0.3f ns, clk_ring %0.3f ns from %0.3f ns", test_name, seed,
             period_ns, ring_period_ns, ring_phase_ns);
    settings_done = 1'b1;
  end

  // One process per run
  // The bench build inlines every task that a process calls into one coroutine, and a
  // single process for all runs made a function that took the C++ compiler
  // twenty minutes. Separate processes keep each one small.
  initial begin
    wait (settings_done);
    case (test_name)
      "workload", "random", "periods", "long_offset", "framing", "conflict", "gaps", "config_change",
      "core_reset", "ring_reset", "isolation", "registers", "bypass": ;
      default: begin
        fail($sformatf("no run named %s", test_name));
        finish_run();
      end
    endcase
    if (then_case != "" && !(test_name inside {"random", "periods", "long_offset", "framing"})) begin
      fail($sformatf("+then follows only random, periods, long_offset or framing, not %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "workload") begin
      run_workload();
      release_part_done();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name inside {"random", "periods", "long_offset", "framing"}) begin
      run_straight(test_name);
      release_part_done();
      run_then();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "bypass") begin
      need_case("workload");
      bring_up(block_config[0]);
      run_bypass();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "conflict") begin
      run_conflict();
      release_part_done();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "gaps") begin
      run_gaps();
      release_part_done();
      finish_run();
    end
  end

  // Runs that go on with the memory test
  initial begin
    wait (settings_done);
    if (test_name == "config_change") begin
      run_straight(test_name);
      release_part_done();
      test_memory_configuration();
      run_engine_off();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "core_reset") begin
      run_core_reset();
      release_part_done();
      test_memory_core_reset();
      run_reset_after_isolation();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      release_part_done();
      test_memory_ring_reset();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "isolation") begin
      run_isolation();
      release_part_done();
      test_memory_isolation();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "registers") begin
      run_registers();
      release_part_done();
      run_memory_faults();
      test_memory_registers();
      memory_test_records("after memory test runs with faults");
      finish_run();
    end
  end

endmodule
