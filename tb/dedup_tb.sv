`timescale 1ns/1ps
module dedup_tb;

  // CONSTANTS
  localparam logic [1:0] SURVIVOR = 2'd0;
  localparam logic [1:0] SPILL = 2'd1;
  localparam logic [1:0] END_OF_PASS = 2'd2;
  localparam logic [1:0] CONFIG_ERROR = 2'd3;
  localparam logic [7:0] SET_LEVEL = 8'h01;
  localparam logic [7:0] SET_THRESHOLD = 8'h02;
  localparam logic [7:0] DRAIN = 8'h03;
  localparam logic [47:0] LFSR_MASK = 48'hC000_0018_0000;
  localparam logic [47:0] LFSR_SEED = 48'hACE1_5EED_D1CE;
  localparam int REGION_SLOTS = 64;
  localparam int DEFAULT_THRESHOLD = 48;
  localparam int SWEEP_CYCLES = 256;
  localparam int FIFO_WORDS = 8;
  localparam int SETTLE_CYCLES = 64;
  localparam int FULL_SETTLE_CYCLES = 1500;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int REOPEN_CYCLES = 64;
  localparam int REOPEN_EDGES = 6;
  localparam int SCAN_CYCLES = 700;  // a drain scans every slot before its marker, about 550 cycles
  localparam int MOST_ERRORS = 8;
  localparam int QUEUE_STEPS = 28;
  localparam int QUEUE_REPEAT_ROW = 40;
  localparam int QUEUE_STEP_CYCLES = 40;
  localparam real FABRIC_PHASE_NS = 0.237;  // clk_fabric starts this late, so that no edge meets one of clk_core

  localparam int ROW = 0;
  localparam int PACKET = 1;
  localparam int DELAY = 2;

  localparam int UNSETTLED = 0;
  localparam int INSERTED = 1;
  localparam int NEVER = 2;

  localparam int FABRIC_ALWAYS = 0;
  localparam int FABRIC_RANDOM = 1;
  localparam int FABRIC_BURSTY = 2;
  localparam int FABRIC_HELD = 3;

  // PORTS
  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         row0_valid;
  logic         row0_cfg;
  logic [127:0] row0_key;
  logic [31:0]  row0_ptr;
  logic         row0_ready;
  logic         row1_valid;
  logic         row1_cfg;
  logic [127:0] row1_key;
  logic [31:0]  row1_ptr;
  logic         row1_ready;
  logic         fab_valid;
  logic [169:0] fab_data;
  logic         fab_ready;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  dedup_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .row0_valid   (row0_valid),
    .row0_cfg     (row0_cfg),
    .row0_key     (row0_key),
    .row0_ptr     (row0_ptr),
    .row0_ready   (row0_ready),
    .row1_valid   (row1_valid),
    .row1_cfg     (row1_cfg),
    .row1_key     (row1_key),
    .row1_ptr     (row1_ptr),
    .row1_ready   (row1_ready),
    .fab_valid    (fab_valid),
    .fab_data     (fab_data),
    .fab_ready    (fab_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   core_period_ns;
  real   fabric_period_ns;
  int    errors;
  bit    finished;

  // REPORTING
  int core_cycle;
  int fabric_cycle;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s (core cycle %0d, fabric cycle %0d, %0t)", message, core_cycle, fabric_cycle, $realtime);
    if (errors >= MOST_ERRORS && !finished) begin
      finished = 1;
      $display("BENCH FAIL %0d errors in +test=%s", errors, test_name);
      $finish;
    end
  endfunction

  // KEY RECORDS
  // One record for each key in each segment. A segment is the stretch of accepted words that one
  // end-of-pass marker closes, or that a core reset ends.
  logic [127:0] record_key [$];
  int           record_bank [$];
  int           record_partition [$];
  int           record_rows [$];
  logic [31:0]  record_first0 [$];
  logic [31:0]  record_first1 [$];
  bit           record_lane0 [$];
  bit           record_lane1 [$];
  int           record_state [$];
  int           record_survivors [$];
  int           record_spills [$];
  logic [31:0]  record_spill_pointer [$];
  int           record_index [logic [143:0]];
  int           pointer_record [logic [31:0]];
  bit           pointer_used [logic [31:0]];

  // SEGMENTS
  int           segment_level [$];
  int           segment_marker_level [$];
  bit           segment_closed [$];
  bit           segment_lost [$];
  bit           segment_spills_relaxed [$];
  bit           segment_all_relaxed [$];
  int           segment_first_record [$];
  int           segment_end_record [$];
  logic [7:0]   segment_frozen [$];
  bit           segment_threshold_low [$];
  int           segment_delivered [$];
  int           segment_errors [$];
  bit           segment_aborted [$];
  bit           segment_reset_marker [$];
  bit           segment_taken [$];
  int           segment_distinct [int];

  // EXPECTED CONFIGURATION ERRORS
  int           error_segment [$];
  logic [127:0] error_key [$];
  logic [31:0]  error_pointer [$];
  int           error_level [$];
  bit           error_seen [$];

  // INPUT-SIDE MODEL
  int           in_segment;
  int           level;
  int           threshold;
  bit           pass_open;
  logic [7:0]   frozen_settled;
  logic [63:0]  full_settled;
  int           unsettled [$];
  int           rows_accepted;
  int           settles;
  int           exact_keys;
  int           loose_keys;
  int           scenario_words;
  int           packets_accepted;
  bit           freeze_seen;
  int           first_accept_cycle;
  int           freeze_cycle;
  int           rows_before_freeze;
  int           rows_this_cycle;

  // OUTPUT-SIDE MODEL
  int           out_segment;
  int           markers_seen;
  int           taken_core_cycle;
  real          taken_time;
  int           edges_since_take;
  bit           drain_held_packet;
  bit           held_at_core_reset;
  bit           last_reset_both;
  logic [169:0] held_word_at_core_reset;
  int           fabric_low_core_edges;    // core edges with rst_fabric_n low, for a short fabric pulse
  int           both_low_core_edges;
  int           fabric_low_fabric_edges;
  int           words_seen;
  int           lost_low;
  int           lost_high;
  int           lost_window_end;
  int           lost_late_words;
  real          last_word_time;
  real          survivor_times [$];
  logic [127:0] spilled_keys [$];
  int           taken_words [logic [169:0]];  // fabric cycle at which the host took each word
  logic [169:0] last_marker;
  int           last_marker_cycle;
  real          core_edge_time;
  real          core_edge_step;

  // LANES
  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] key;
    logic [31:0]  ptr;
    int           need_other;
    int           cycles;
  } offer_t;

  offer_t       lane_offer [2];
  bit           lane_offering [2];
  int           lane_delay [2];
  int           lane_accepted [2];
  int           lane_accept_cycles [2][$];
  int           lane_ready_cycle [2];

  // STIMULUS SOURCE
  // Kept in a class so that its methods are called, not copied into every test.
  class stimulus_source;
    logic [47:0] hash_matrix [128];
    offer_t      lane_queue [2][$];
    int          lane_pushed [2];
    logic [31:0] pointer_salt;
    int          next_serial;
    bit          search_failed;

    function new(logic [31:0] salt);
      logic [47:0] state;
      state = LFSR_SEED;
      for (int row = 0; row < 128; row++) begin
        for (int step = 0; step < 48; step++) begin
          state = state[0] ? ((state >> 1) ^ LFSR_MASK) : (state >> 1);
        end
        hash_matrix[row] = state;
      end
      pointer_salt = salt;
      next_serial = 0;
      lane_pushed[0] = 0;
      lane_pushed[1] = 0;
      search_failed = 0;
    endfunction

    function logic [47:0] hash48(logic [127:0] key);
      logic [47:0] value;
      value = '0;
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (key[bit_index]) begin
          value ^= hash_matrix[bit_index];
        end
      end
      return value;
    endfunction

    function int field(logic [127:0] key, int level, int low, int width);
      logic [47:0] value;
      value = hash48(key) >> (12 * level + low);
      return int'(value) & ((1 << width) - 1);
    endfunction

    function int bank_of(logic [127:0] key, int level);
      return field(key, level, 0, 3);
    endfunction

    function int partition_of(logic [127:0] key, int level);
      return field(key, level, 3, 3);
    endfunction

    function logic [127:0] random_key();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function logic [31:0] new_pointer();
      next_serial++;
      return pointer_salt ^ next_serial;
    endfunction

    // A key with the given fields; -1 leaves a field free. Flipping one low bit at a time moves
    // the hash by one matrix row, so each candidate costs one XOR.
    function logic [127:0] key_with(int key_level, int bank, int partition, int offset);
      logic [127:0] key;
      logic [47:0] value;
      logic [11:0] slice;
      int flip;
      key = random_key();
      value = hash48(key);
      for (int step = 1; step < 65536; step++) begin
        slice = value[12*key_level +: 12];
        if ((bank < 0 || int'(slice[2:0]) == bank) && (partition < 0 || int'(slice[5:3]) == partition)
            && (offset < 0 || int'(slice[11:6]) == offset)) begin
          return key;
        end
        flip = 0;
        while (((step >> flip) & 1) == 0) begin
          flip++;
        end
        key[flip] = ~key[flip];
        value ^= hash_matrix[flip];
      end
      search_failed = 1;
      return key;
    endfunction

    function void push(int lane, int kind, logic [127:0] key, logic [31:0] pointer, int need_other, int cycles);
      offer_t offer;
      offer.kind = kind[1:0];
      offer.key = key;
      offer.ptr = pointer;
      offer.need_other = need_other;
      offer.cycles = cycles;
      lane_queue[lane].push_back(offer);
      if (kind != DELAY) begin
        lane_pushed[lane]++;
      end
    endfunction

    function void push_row(int lane, logic [127:0] key);
      push(lane, ROW, key, new_pointer(), 0, 0);
    endfunction

    function logic [127:0] packet_key(logic [7:0] opcode, logic [7:0] argument);
      logic [127:0] key;
      key = random_key();
      key[15:0] = {argument, opcode};
      return key;
    endfunction

    function void push_packet(int lane, logic [7:0] opcode, logic [7:0] argument);
      push(lane, PACKET, packet_key(opcode, argument), new_pointer(), 0, 0);
    endfunction

    // Orders what follows after everything pushed so far on the other lane.
    function void push_sync();
      push(0, DELAY, '0, '0, lane_pushed[1], 0);
      push(1, DELAY, '0, '0, lane_pushed[0], 0);
    endfunction

    function void push_delay(int lane, int cycles);
      push(lane, DELAY, '0, '0, 0, cycles);
    endfunction

    // Two words offered in the same cycle, once both lanes have emptied.
    function void push_pair(int kind0, logic [127:0] key0, int kind1, logic [127:0] key1);
      push_sync();
      push(0, kind0, key0, new_pointer(), lane_pushed[1], 0);
      push(1, kind1, key1, new_pointer(), lane_pushed[0] - 1, 0);
    endfunction

    function void push_drain(int lane);
      push_sync();
      push_packet(lane, DRAIN, 8'h00);
      push_sync();
    endfunction

    // Rows on random lanes, a share of them repeating earlier keys of the call
    function void random_rows(int count, int percent_repeat, int percent_gap);
      logic [127:0] pool [$];
      logic [127:0] key;
      for (int index = 0; index < count; index++) begin
        if (pool.size() != 0 && $urandom_range(99) < percent_repeat) begin
          key = pool[$urandom_range(pool.size() - 1)];
        end else begin
          key = random_key();
          pool.push_back(key);
        end
        if ($urandom_range(99) < percent_gap) begin
          push_delay(index % 2, $urandom_range(4, 1));
        end
        push_row($urandom_range(1), key);
      end
    endfunction
  endclass

  stimulus_source stim;

  // PORT CHECK STATE
  bit           barrier_check;
  bit           drain_waiting;
  int           drain_segment;
  int           core_release_cycle;
  bit           core_in_reset;
  bit           fabric_in_reset;
  bit           core_sweep_check;
  int           ready_latency;
  real          fabric_release_time;
  real          fabric_first_word_time;
  int           quiet_cycles;
  bit           settled_now;
  int           progress_cycle;
  int           fabric_mode;
  int           fabric_percent;
  int           fabric_burst;
  int           fabric_pulses;   // single cycles of fab_ready while the port is held
  bit           hold_valid;
  logic [169:0] hold_data;
  logic [1:0]   ready_between;
  bit           valid_between;
  logic [169:0] data_between;
  bit           core_reset_moved;
  bit           fabric_reset_moved;
  offer_t       drive_offer [2];
  bit           drive_valid [2];
  bit           lane_shown [2];
  bit           together [logic [31:0]];  // words shown only while both lanes are ready
  bit           drive_fabric_ready;

  // SCENARIO
  logic [175:0] scenario_memory [0:1023];
  logic [175:0] hash_memory [0:127];
  bit           scenario_active;
  int           scenario_next_expect;
  int           scenario_expected [logic [169:0]];

  // SEGMENT BOOKKEEPING
  task automatic open_segment();
    segment_level.push_back(level);
    segment_marker_level.push_back(level);
    segment_closed.push_back(0);
    segment_lost.push_back(0);
    segment_spills_relaxed.push_back(0);
    segment_all_relaxed.push_back(0);
    segment_first_record.push_back(record_key.size());
    segment_end_record.push_back(record_key.size());
    segment_frozen.push_back('0);
    segment_threshold_low.push_back(0);
    segment_delivered.push_back(0);
    segment_errors.push_back(0);
    segment_aborted.push_back(0);
    segment_reset_marker.push_back(0);
    segment_taken.push_back(0);
    in_segment = segment_level.size() - 1;
    frozen_settled = '0;
    full_settled = '0;
    unsettled.delete();
  endtask

  function automatic int distinct_in(int segment, int region);
    if (segment_distinct.exists(segment * 64 + region)) begin
      return segment_distinct[segment * 64 + region];
    end
    return 0;
  endfunction

  function automatic bit segment_has_full(int segment);
    /* verilator unroll_disable */
    for (int region = 0; region < 64; region++) begin
      if (distinct_in(segment, region) > REGION_SLOTS - 8) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int new_record(int segment, logic [127:0] key, int record_level);
    record_key.push_back(key);
    record_bank.push_back(stim.bank_of(key, record_level));
    record_partition.push_back(stim.partition_of(key, record_level));
    record_rows.push_back(0);
    record_first0.push_back('0);
    record_first1.push_back('0);
    record_lane0.push_back(0);
    record_lane1.push_back(0);
    record_state.push_back(UNSETTLED);
    record_survivors.push_back(0);
    record_spills.push_back(0);
    record_spill_pointer.push_back('0);
    record_index[{segment[15:0], key}] = record_key.size() - 1;
    return record_key.size() - 1;
  endfunction

  // ACCEPTANCE
  task automatic expect_error(logic [127:0] key, logic [31:0] pointer);
    error_segment.push_back(in_segment);
    error_key.push_back(key);
    error_pointer.push_back(pointer);
    error_level.push_back(level);
    error_seen.push_back(0);
    segment_errors[in_segment]++;
  endtask

  task automatic close_segment();
    segment_marker_level[in_segment] = pass_open ? segment_level[in_segment] : level;
    segment_closed[in_segment] = 1;
    segment_end_record[in_segment] = record_key.size();
    drain_waiting = 1;
    drain_segment = in_segment;
    drain_held_packet = 0;
    pass_open = 0;
    open_segment();
  endtask

  // A core reset alone writes a marker of its own, aborted and at level 0, once the clearing
  // sweep is done. It closes an empty segment, and the lanes wait for it as for a drain.
  task automatic close_for_core_reset();
    segment_level[in_segment] = 0;
    segment_marker_level[in_segment] = 0;
    segment_aborted[in_segment] = 1;
    segment_reset_marker[in_segment] = 1;
    segment_closed[in_segment] = 1;
    segment_end_record[in_segment] = record_key.size();
    drain_waiting = 1;
    drain_segment = in_segment;
    open_segment();
  endtask

  task automatic skip_lost_segments();
    while (out_segment < segment_lost.size() && segment_lost[out_segment]) begin
      out_segment++;
    end
  endtask

  task automatic accept_row(int lane, logic [127:0] key, logic [31:0] pointer);
    int id;
    int bank;
    int partition;
    int region;
    int previous;
    if (!pass_open) begin
      pass_open = 1;
      segment_level[in_segment] = level;
    end
    if (rows_accepted == 0) begin
      first_accept_cycle = core_cycle;
    end
    rows_accepted++;
    if (pointer_record.exists(pointer)) begin
      fail($sformatf("bench reused pointer %h", pointer));
    end
    if (record_index.exists({in_segment[15:0], key})) begin
      id = record_index[{in_segment[15:0], key}];
    end else begin
      id = new_record(in_segment, key, segment_level[in_segment]);
      bank = record_bank[id];
      partition = record_partition[id];
      region = bank * 8 + partition;
      previous = distinct_in(in_segment, region);
      segment_distinct[in_segment * 64 + region] = previous + 1;
      if (frozen_settled[partition] || full_settled[region]) begin
        record_state[id] = NEVER;
      end else begin
        unsettled.push_back(id);
      end
      if (threshold < REGION_SLOTS) begin
        segment_threshold_low[in_segment] = 1;
      end

      // An insert can raise a freeze only while the region has room and the partition is open.
      // The first row that takes a region past the threshold is the earliest acceptance that can
      // cause a freeze, so the rate is measured over the cycles before it.
      if (!segment_frozen[in_segment][partition] && previous < REGION_SLOTS && previous + 1 > threshold) begin
        segment_frozen[in_segment][partition] = 1'b1;
        if (!freeze_seen) begin
          freeze_seen = 1;
          freeze_cycle = core_cycle;
          rows_before_freeze = rows_accepted - 1 - rows_this_cycle;
        end
      end
    end
    record_rows[id]++;
    if (lane == 0 && !record_lane0[id]) begin
      record_lane0[id] = 1;
      record_first0[id] = pointer;
    end
    if (lane == 1 && !record_lane1[id]) begin
      record_lane1[id] = 1;
      record_first1[id] = pointer;
    end
    pointer_record[pointer] = id;
  endtask

  task automatic accept_packet(logic [127:0] key, logic [31:0] pointer);
    logic [7:0] opcode;
    logic [7:0] argument;
    opcode = key[7:0];
    argument = key[15:8];
    packets_accepted++;
    barrier_check = 1;
    case (opcode)
      SET_LEVEL: begin
        if (pass_open) begin
          expect_error(key, pointer);
        end else begin
          level = int'(argument[1:0]);
          segment_level[in_segment] = level;
        end
      end
      SET_THRESHOLD: begin
        threshold = int'(argument[6:0]);
      end
      DRAIN: begin
        close_segment();
      end
      default: begin
        expect_error(key, pointer);
      end
    endcase
  endtask

  task automatic accept(int lane, offer_t offer);
    progress_cycle = core_cycle;
    lane_accepted[lane]++;
    lane_accept_cycles[lane].push_back(core_cycle);
    if (offer.kind == PACKET[1:0]) begin
      accept_packet(offer.key, offer.ptr);
    end else begin
      accept_row(lane, offer.key, offer.ptr);
      quiet_cycles = 0;
      settled_now = 0;
    end
  endtask

  // SETTLING
  // Once no row has been accepted for a while and the fabric has taken every word, every
  // accepted row has been decided and every freeze has reached every bank.
  task automatic settle();
    int id;
    int region;
    logic [7:0] frozen;
    frozen = segment_frozen[in_segment];
    /* verilator unroll_disable */
    foreach (unsettled[index]) begin
      id = unsettled[index];
      region = record_bank[id] * 8 + record_partition[id];
      if (!frozen[record_partition[id]] && distinct_in(in_segment, region) <= REGION_SLOTS) begin
        record_state[id] = INSERTED;
      end
    end
    unsettled.delete();
    frozen_settled = frozen;
    /* verilator unroll_disable */
    for (int region_index = 0; region_index < 64; region_index++) begin
      full_settled[region_index] = distinct_in(in_segment, region_index) >= REGION_SLOTS;
    end
  endtask

  // JUDGING A SEGMENT
  task automatic judge_segment(int segment);
    int rows;
    int survivors;
    int spills;
    int partition;
    int region;
    int least;
    int most;
    bit frozen;
    bit full;
    bit relaxed_spills;
    bit relaxed_all;
    int region_survivors [64];
    relaxed_all = segment_all_relaxed[segment] || segment_lost[segment];
    relaxed_spills = relaxed_all || segment_spills_relaxed[segment];
    /* verilator unroll_disable */
    foreach (region_survivors[index]) begin
      region_survivors[index] = 0;
    end
    /* verilator unroll_disable */
    for (int id = segment_first_record[segment]; id < segment_end_record[segment]; id++) begin
      rows = record_rows[id];
      survivors = record_survivors[id];
      spills = record_spills[id];
      partition = record_partition[id];
      region = record_bank[id] * 8 + partition;
      frozen = segment_frozen[segment][partition];
      full = distinct_in(segment, region) > REGION_SLOTS;
      region_survivors[region] += survivors;
      if (frozen) begin
        least = 1;
        most = rows;
        if (record_state[id] == INSERTED) begin
          most = 1;
        end
        if (record_state[id] == NEVER) begin
          least = rows;
        end
        if (least == most) begin
          exact_keys++;
        end else begin
          loose_keys++;
        end
        if (survivors != 0) begin
          fail($sformatf("key %h of frozen partition %0d survives (segment %0d)", record_key[id], partition, segment));
        end else if (spills > most || (!relaxed_spills && spills < least)) begin
          fail($sformatf("key %h left as %0d spill rows, expected %0d to %0d (segment %0d, %0d rows)",
                         record_key[id], spills, least, most, segment, rows));
        end else if (record_state[id] == INSERTED && spills == 1 &&
                     !(record_lane0[id] && record_spill_pointer[id] == record_first0[id]) &&
                     !(record_lane1[id] && record_spill_pointer[id] == record_first1[id])) begin
          fail($sformatf("evicted key %h carries pointer %h, not the first of a lane", record_key[id], record_spill_pointer[id]));
        end
      end else if (!full) begin
        exact_keys++;
        if (spills != 0) begin
          fail($sformatf("key %h of open partition %0d left as %0d spill rows (segment %0d)", record_key[id], partition, spills, segment));
        end else if (survivors != 1 && !(relaxed_all && survivors == 0)) begin
          fail($sformatf("key %h survived %0d times, expected once (segment %0d)", record_key[id], survivors, segment));
        end
      end else begin
        if (record_state[id] == INSERTED && (spills != 0 || (survivors != 1 && !relaxed_all))) begin
          fail($sformatf("key %h inserted in a full region left as %0d survivors and %0d spill rows", record_key[id], survivors, spills));
        end else if (record_state[id] == NEVER && (survivors != 0 || spills > rows || (spills != rows && !relaxed_spills))) begin
          fail($sformatf("key %h after the region filled left as %0d survivors and %0d spill rows (%0d rows)", record_key[id], survivors, spills, rows));
        end else if (!(survivors == 1 && spills == 0) && !(survivors == 0 && spills <= rows && (spills >= 1 || relaxed_spills))) begin
          fail($sformatf("key %h in a full region left as %0d survivors and %0d spill rows", record_key[id], survivors, spills));
        end
      end
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 64; index++) begin
      if (!relaxed_all && !segment_frozen[segment][index % 8] && distinct_in(segment, index) > REGION_SLOTS
          && region_survivors[index] != REGION_SLOTS) begin
        fail($sformatf("full region %0d of segment %0d left %0d survivors, not %0d", index, segment, region_survivors[index], REGION_SLOTS));
      end
    end
    /* verilator unroll_disable */
    foreach (error_segment[index]) begin
      if (error_segment[index] == segment && !error_seen[index] && !relaxed_all) begin
        fail($sformatf("no configuration error word for packet %h (segment %0d)", error_key[index], segment));
      end
    end
  endtask

  // OUTPUT WORDS
  function automatic int find_record(int segment, logic [127:0] key);
    if (record_index.exists({segment[15:0], key})) begin
      return record_index[{segment[15:0], key}];
    end
    return -1;
  endfunction

  task automatic take_row_word(logic [169:0] word, int segment, int id);
    logic [1:0]   kind;
    logic [1:0]   word_level;
    logic [2:0]   partition;
    logic [2:0]   bank;
    logic [31:0]  pointer;
    int           region;
    kind = word[169:168];
    word_level = word[167:166];
    partition = word[165:163];
    bank = word[162:160];
    pointer = word[159:128];
    region = record_bank[id] * 8 + record_partition[id];
    if (int'(word_level) != segment_level[segment]) begin
      fail($sformatf("word %h has level %0d, the pass has level %0d", word, word_level, segment_level[segment]));
    end
    if (int'(bank) != record_bank[id] || int'(partition) != record_partition[id]) begin
      fail($sformatf("word %h has bank %0d partition %0d, the hash gives bank %0d partition %0d",
                     word, bank, partition, record_bank[id], record_partition[id]));
    end
    if (!pointer_record.exists(pointer) || pointer_record[pointer] != id) begin
      fail($sformatf("word %h carries pointer %h, which no row of its key in this pass had", word, pointer));
    end else if (pointer_used[pointer]) begin
      fail($sformatf("pointer %h leaves the block twice", pointer));
    end
    pointer_used[pointer] = 1;
    if (kind == SURVIVOR) begin
      if (!segment_closed[segment]) begin
        fail($sformatf("survivor %h before its pass was drained", word));
      end
      if (record_survivors[id] != 0 || record_spills[id] != 0) begin
        fail($sformatf("key %h survives after it already left (%0d survivors, %0d spill rows)",
                       record_key[id], record_survivors[id], record_spills[id]));
      end
      if (segment_frozen[segment][record_partition[id]]) begin
        fail($sformatf("survivor %h of frozen partition %0d", word, record_partition[id]));
      end
      if (!(record_lane0[id] && pointer == record_first0[id]) && !(record_lane1[id] && pointer == record_first1[id])) begin
        fail($sformatf("survivor %h: pointer is neither the first row of its key on lane 0 (%h) nor on lane 1 (%h)",
                       word, record_first0[id], record_first1[id]));
      end
      record_survivors[id]++;
      survivor_times.push_back($realtime);
    end else begin
      if (record_survivors[id] != 0) begin
        fail($sformatf("spill row %h of a key that survived", word));
      end
      if (!segment_frozen[segment][record_partition[id]] && distinct_in(segment, region) <= REGION_SLOTS) begin
        fail($sformatf("spill row %h although partition %0d cannot have frozen and its region cannot be full", word, record_partition[id]));
      end
      if (record_spills[id] == 0) begin
        spilled_keys.push_back(record_key[id]);
      end
      record_spills[id]++;
      record_spill_pointer[id] = pointer;
    end
  endtask

  task automatic take_error_word(logic [169:0] word, int segment);
    bit found;
    found = 0;
    /* verilator unroll_disable */
    foreach (error_segment[index]) begin
      if (!found && !error_seen[index] && error_segment[index] == segment
          && error_key[index] == word[127:0] && error_pointer[index] == word[159:128]) begin
        found = 1;
        error_seen[index] = 1;
        if (int'(word[167:166]) != error_level[index] || word[165:160] != '0) begin
          fail($sformatf("configuration error word %h: level %0d expected, partition and bank 0", word, error_level[index]));
        end
      end
    end
    if (!found) begin
      fail($sformatf("configuration error word %h matches no packet of this pass", word));
    end
  endtask

  task automatic take_marker(logic [169:0] word);
    logic [169:0] expected;
    string origin;
    string again;
    origin = last_reset_both ? ", after a reset of both domains together, which writes none" : "";
    again = markers_seen > 0 && word == last_marker ? $sformatf(", a repeat of the marker taken at fabric cycle %0d", last_marker_cycle) : "";
    if (out_segment >= segment_closed.size() || !segment_closed[out_segment]) begin
      fail($sformatf("end-of-pass marker %h without a drain%s%s", word, origin, again));
      return;
    end
    expected = {END_OF_PASS, 2'(segment_marker_level[out_segment]), 6'd0, 31'd0, segment_aborted[out_segment], 128'd0};
    origin = segment_reset_marker[out_segment] ? ", the marker of a core reset alone" : "";
    if (word != expected) begin
      fail($sformatf("end-of-pass marker %h, expected %h (level %0d, aborted %0d%s)", word, expected,
                     segment_marker_level[out_segment], segment_aborted[out_segment], origin));
    end
    if (segment_reset_marker[out_segment] && (core_in_reset || core_cycle - core_release_cycle <= SWEEP_CYCLES)) begin
      fail("the marker of a core reset alone left before the clearing sweep had ended");
    end
    judge_segment(out_segment);
    markers_seen++;
    last_marker = word;
    last_marker_cycle = fabric_cycle;
    segment_taken[out_segment] = 1;
    taken_core_cycle = core_cycle;
    taken_time = $realtime;
    edges_since_take = 0;
    out_segment++;
    skip_lost_segments();
  endtask

  // A marker that never came. Its segment is given up, so that the checks go on with the next.
  task automatic give_up_marker(int segment);
    segment_lost[segment] = 1;
    skip_lost_segments();
  endtask

  task automatic take_word(logic [169:0] word);
    int id;
    int segment;
    logic [1:0] kind;
    bit held_marker;
    words_seen++;
    progress_cycle = core_cycle;
    last_word_time = $realtime;
    kind = word[169:168];
    if (scenario_active) begin
      scenario_take(word);
    end

    // The word held in the output register at a core reset leaves first, and if it is a marker
    // it closed a pass that the reset has lost.
    held_marker = held_at_core_reset && word == held_word_at_core_reset;
    held_at_core_reset = 0;

    // A word other than a marker carries the pointer of one row or packet, so it leaves once
    if (kind != END_OF_PASS) begin
      if (taken_words.exists(word)) begin
        fail($sformatf("word %h left the fabric port again, the host took it at fabric cycle %0d", word, taken_words[word]));
        return;
      end
      taken_words[word] = fabric_cycle;
    end
    if (kind == END_OF_PASS) begin
      if ((lost_high >= lost_low && fabric_cycle <= lost_window_end) || held_marker) begin
        return;
      end
      take_marker(word);
      return;
    end
    segment = out_segment;
    if (segment < segment_delivered.size()) begin
      segment_delivered[segment]++;
    end
    if (kind == CONFIG_ERROR) begin
      take_error_word(word, segment);
      return;
    end
    id = find_record(segment, word[127:0]);
    if (id < 0) begin
      /* verilator unroll_disable */
      for (int lost = lost_high; lost >= lost_low && id < 0; lost--) begin
        id = find_record(lost, word[127:0]);
        segment = lost;
      end
      if (id >= 0 && fabric_cycle > lost_window_end) begin
        lost_late_words++;
        if (lost_late_words > 1) begin
          fail($sformatf("word %h of a pass lost to a core reset left after the output FIFO was emptied", word));
        end
      end
    end
    if (id < 0) begin
      fail($sformatf("word %h: its key was not accepted in the pass now open at the fabric port (segment %0d)", word, out_segment));
      return;
    end
    take_row_word(word, segment, id);
  endtask

  // SCENARIO FROM THE REFERENCE MODEL
  task automatic scenario_load_expect();
    logic [175:0] entry;
    scenario_expected.delete();
    while (scenario_next_expect < 1024) begin
      entry = scenario_memory[scenario_next_expect];
      if (entry[175:172] != 4'h8) begin
        break;
      end
      scenario_next_expect++;
      if (scenario_expected.exists(entry[169:0])) begin
        scenario_expected[entry[169:0]]++;
      end else begin
        scenario_expected[entry[169:0]] = 1;
      end
      if (entry[169:168] == END_OF_PASS) begin
        break;
      end
    end
  endtask

  task automatic scenario_take(logic [169:0] word);
    if (!scenario_expected.exists(word) || scenario_expected[word] == 0) begin
      fail($sformatf("scenario: word %h is not among the reference model's words of this pass", word));
      return;
    end
    scenario_expected[word]--;
    scenario_words++;
    if (word[169:168] == END_OF_PASS) begin
      /* verilator unroll_disable */
      foreach (scenario_expected[missing]) begin
        if (scenario_expected[missing] != 0) begin
          fail($sformatf("scenario: the reference model's word %h did not leave", missing));
        end
      end
      scenario_load_expect();
      if (scenario_expected.size() == 0) begin
        scenario_active = 0;
      end
    end
  endtask

  // CORE CLOCK EDGE
  task automatic next_offer(int lane);
    offer_t offer;
    lane_offering[lane] = 0;
    if (lane_delay[lane] > 0) begin
      lane_delay[lane]--;
      return;
    end
    while (stim.lane_queue[lane].size() != 0) begin
      offer = stim.lane_queue[lane][0];
      if (lane_accepted[1 - lane] < offer.need_other) begin
        return;
      end
      void'(stim.lane_queue[lane].pop_front());
      if (offer.kind == DELAY[1:0]) begin
        if (offer.cycles > 0) begin
          lane_delay[lane] = offer.cycles - 1;
          return;
        end
      end else begin
        lane_offer[lane] = offer;
        lane_offering[lane] = 1;
        return;
      end
    end
  endtask

  task automatic core_edge();
    bit ready [2];
    bit accepted_row;
    bit drain_now;
    int pending;
    ready[0] = row0_ready;
    ready[1] = row1_ready;
    core_cycle++;
    core_edge_step = $realtime - core_edge_time;
    core_edge_time = $realtime;

    // Short fabric pulses
    if (!rst_fabric_n) begin
      fabric_low_core_edges++;
      both_low_core_edges += !rst_core_n;
    end

    // Ready comes from a flop, so only a reset moves it between edges
    if (!core_reset_moved && {ready[1], ready[0]} != ready_between) begin
      fail("row ready changed between clock edges");
    end

    // Reset and sweep
    if (core_in_reset && (ready[0] || ready[1])) begin
      fail("row ready while rst_core_n is asserted");
    end
    if (core_sweep_check && core_cycle - core_release_cycle <= SWEEP_CYCLES && (ready[0] || ready[1])) begin
      fail($sformatf("row ready %0d cycles after the core reset ended, before the clearing sweep", core_cycle - core_release_cycle));
    end
    if (core_sweep_check && core_cycle - core_release_cycle > SWEEP_CYCLES + 64) begin
      core_sweep_check = 0;
      if (!(ready[0] || ready[1]) && !drain_waiting) begin
        fail("lanes still not ready 320 cycles after the core reset ended");
      end
    end
    if (core_sweep_check && (ready[0] || ready[1])) begin
      core_sweep_check = 0;
      ready_latency = core_cycle - core_release_cycle;
    end

    // Barriers
    if (barrier_check && (ready[0] || ready[1])) begin
      fail("row ready in the cycle after a configuration packet was accepted");
    end
    barrier_check = 0;
    if (drain_waiting && (ready[0] || ready[1])) begin
      drain_waiting = 0;
      if (!segment_taken[drain_segment] && segment_reset_marker[drain_segment]) begin
        fail("row ready after a core reset alone before its end-of-pass marker was taken at the fabric port");
        give_up_marker(drain_segment);
      end else if (!segment_taken[drain_segment] && !segment_lost[drain_segment]) begin
        fail($sformatf("row ready after a drain before the end-of-pass marker of segment %0d was taken at the fabric port", drain_segment));
      end
      if (!segment_threshold_low[drain_segment] && !segment_has_full(drain_segment)
          && !segment_all_relaxed[drain_segment] && !segment_lost[drain_segment]) begin
        pending = segment_end_record[drain_segment] - segment_first_record[drain_segment]
                  + segment_errors[drain_segment] - segment_delivered[drain_segment];
        if (pending > FIFO_WORDS) begin
          fail($sformatf("lanes ready again after a drain while %0d words of the pass had not reached the FIFO", pending));
        end
      end
    end
    // After a drain without a packet beside it, the lanes open by the sixth core edge after the
    // fabric edge that takes the marker. A held packet, or the marker of a core reset, may take longer.
    if (drain_waiting && segment_taken[drain_segment] && $realtime > taken_time) begin
      edges_since_take++;
    end
    if (drain_waiting && segment_taken[drain_segment] && !segment_reset_marker[drain_segment] && !drain_held_packet
        && edges_since_take >= REOPEN_EDGES) begin
      fail($sformatf("lanes still not ready at core edge %0d after the fabric edge that took the end-of-pass marker of segment %0d",
                     edges_since_take, drain_segment));
      drain_waiting = 0;
    end
    if (drain_waiting && segment_taken[drain_segment] && core_cycle - taken_core_cycle > REOPEN_CYCLES) begin
      fail($sformatf("lanes still not ready %0d core cycles after the end-of-pass marker of segment %0d was taken", REOPEN_CYCLES, drain_segment));
      drain_waiting = 0;
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < 2; lane++) begin
      if (ready[lane]) begin
        lane_ready_cycle[lane] = core_cycle;
      end
    end

    // Transfers, lane 0 first
    accepted_row = 0;
    rows_this_cycle = 0;
    drain_now = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_offering[lane] && lane_shown[lane] && ready[lane]) begin
        if (lane_offer[lane].kind == ROW[1:0]) begin
          accepted_row = 1;
        end
        if (lane == 1 && drain_now && lane_offer[lane].kind == PACKET[1:0]) begin
          drain_held_packet = 1;
        end
        drain_now = lane_offer[lane].kind == PACKET[1:0] && lane_offer[lane].key[7:0] == DRAIN;
        accept(lane, lane_offer[lane]);
        if (lane_offer[lane].kind == ROW[1:0]) begin
          rows_this_cycle++;
        end
        lane_offering[lane] = 0;
      end
    end

    // Settling
    if (!accepted_row) begin
      quiet_cycles++;
    end
    if (fabric_mode != FABRIC_ALWAYS || fabric_in_reset || core_in_reset) begin
      quiet_cycles = 0;
    end
    if (!settled_now && pass_open && $realtime - last_word_time > 32.0 * core_period_ns
        && quiet_cycles >= (segment_has_full(in_segment) ? FULL_SETTLE_CYCLES : SETTLE_CYCLES)) begin
      settle();
      settles++;
      settled_now = 1;
    end

    // Watchdog
    if (core_cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d core cycles", WATCHDOG_CYCLES));
      progress_cycle = core_cycle;
    end

    // Next offers
    /* verilator unroll_disable */
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_offering[lane]) begin
        next_offer(lane);
      end
    end
    /* verilator unroll_disable */
    for (int lane = 0; lane < 2; lane++) begin
      drive_valid[lane] = lane_offering[lane];
      if (lane_offering[lane]) begin
        drive_offer[lane] = lane_offer[lane];
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (!finished) begin
      core_edge();
    end
  end

  // The lanes change in the middle of the cycle, so that a ready that followed valid would show.
  // Ready comes from a flop, so a word marked together is shown only when both lanes will accept.
  always @(negedge clk_core) begin
    ready_between = {row1_ready, row0_ready};
    core_reset_moved = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 2; lane++) begin
      lane_shown[lane] = drive_valid[lane] && (!together.exists(drive_offer[lane].ptr) || (row0_ready && row1_ready));
    end
    row0_valid = lane_shown[0];
    row1_valid = lane_shown[1];
    row0_cfg = drive_offer[0].kind == PACKET[1:0];
    row0_key = drive_offer[0].key;
    row0_ptr = drive_offer[0].ptr;
    row1_cfg = drive_offer[1].kind == PACKET[1:0];
    row1_key = drive_offer[1].key;
    row1_ptr = drive_offer[1].ptr;
  end

  // FABRIC CLOCK EDGE
  task automatic fabric_edge();
    bit valid;
    bit ready;
    logic [169:0] data;
    valid = fab_valid;
    data = fab_data;
    ready = fab_ready;
    fabric_cycle++;
    fabric_low_fabric_edges += !rst_fabric_n;
    if (!fabric_reset_moved && (valid != valid_between || data != data_between)) begin
      fail("fab_valid or fab_data changed between clock edges");
    end
    if (fabric_in_reset) begin
      if (valid) begin
        fail("fab_valid while rst_fabric_n is asserted");
      end
      hold_valid = 0;
    end else begin
      if (hold_valid && !(valid && data == hold_data)) begin
        fail($sformatf("fab_valid or fab_data changed while the word %h was not taken", hold_data));
      end
      if (valid && fabric_first_word_time < 0.0) begin
        fabric_first_word_time = $realtime;
      end
      if (valid && ready) begin
        take_word(data);
      end
      hold_valid = valid && !ready;
      hold_data = data;
    end

    case (fabric_mode)
      FABRIC_ALWAYS: drive_fabric_ready = 1'b1;
      FABRIC_RANDOM: drive_fabric_ready = $urandom_range(99) < fabric_percent;
      FABRIC_BURSTY: begin
        if (fabric_burst > 0) begin
          fabric_burst--;
        end else begin
          fabric_burst = $urandom_range(60, 1);
          drive_fabric_ready = !drive_fabric_ready;
        end
      end
      default: begin
        drive_fabric_ready = fabric_pulses > 0;
        fabric_pulses -= int'(fabric_pulses > 0);
      end
    endcase
  endtask

  always @(posedge clk_fabric) begin
    if (!finished) begin
      fabric_edge();
    end
  end

  // fab_ready changes in the middle of the cycle, so that a fab_valid that followed it would show.
  always @(negedge clk_fabric) begin
    valid_between = fab_valid;
    data_between = fab_data;
    fabric_reset_moved = 0;
    fab_ready = drive_fabric_ready;
  end

  // WAITS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_lanes();
    while (stim.lane_queue[0].size() != 0 || stim.lane_queue[1].size() != 0 || lane_offering[0] || lane_offering[1]
           || lane_delay[0] != 0 || lane_delay[1] != 0) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_settled();
    int mode;
    wait_lanes();
    mode = fabric_mode;
    fabric_mode = FABRIC_ALWAYS;
    while (!settled_now && pass_open) begin
      @(negedge clk_core);
    end
    fabric_mode = mode;
  endtask

  task automatic wait_markers();
    wait_lanes();
    while (out_segment < in_segment) begin
      @(negedge clk_fabric);
    end
  endtask

  task automatic drain(int lane);
    stim.push_drain(lane);
  endtask

  task automatic drain_and_wait();
    drain(0);
    wait_markers();
  endtask

  task automatic wait_ready();
    while (!(row0_ready || row1_ready)) begin
      @(negedge clk_core);
    end
  endtask

  // RESETS
  // A reset pin moves at a random point of the cycle, but never on a clock edge, where the
  // bench samples the ports.
  function automatic real reset_phase();
    return (($urandom_range(1) != 0 ? 15 : 65) + $urandom_range(20)) / 100.0;
  endfunction

  // Every segment whose marker has not been taken is lost to a core reset
  task automatic lose_core_state();
    lost_low = out_segment;
    lost_high = in_segment;
    lost_window_end = fabric_cycle + 8;
    lost_late_words = 0;
    /* verilator unroll_disable */
    for (int segment = out_segment; segment <= in_segment; segment++) begin
      segment_lost[segment] = 1;
      if (segment_end_record[segment] < record_key.size() && !segment_closed[segment]) begin
        segment_end_record[segment] = record_key.size();
      end
    end
    level = 0;
    threshold = DEFAULT_THRESHOLD;
    pass_open = 0;
    drain_waiting = 0;
    barrier_check = 0;
    open_segment();
    out_segment = in_segment;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(core_period_ns * reset_phase());
    core_pin_low();
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns * reset_phase());
    core_pin_high();
  endtask

  task automatic core_pin_low();
    rst_core_n = 1'b0;
    core_in_reset = 1;
    core_reset_moved = 1;
    held_at_core_reset = fab_valid && !fabric_in_reset;
    held_word_at_core_reset = fab_data;
    last_reset_both = 0;
    #0.001;
    if (row0_ready || row1_ready) begin
      fail("row ready just after rst_core_n was asserted");
    end
    lose_core_state();
    if (!fabric_in_reset) begin
      close_for_core_reset();
    end
  endtask

  task automatic core_pin_high();
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_reset_moved = 1;
    core_release_cycle = core_cycle;
    core_sweep_check = 1;
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge clk_fabric);
    #(fabric_period_ns * reset_phase());
    fabric_pin_low(1);
    repeat (cycles) @(posedge clk_fabric);
    #(fabric_period_ns * reset_phase());
    fabric_pin_high();
  endtask

  // A pulse that the core domain does not see flags no marker and loses no word of a pass
  task automatic fabric_pin_low(bit core_sees);
    rst_fabric_n = 1'b0;
    fabric_in_reset = 1;
    fabric_reset_moved = 1;
    #0.001;
    if (fab_valid) begin
      fail("fab_valid just after rst_fabric_n was asserted");
    end
    held_at_core_reset = 0;
    last_reset_both = 0;
    if (!core_sees) begin
      return;
    end

    // The oldest marker not yet taken is flagged: that of a drained pass, which is written again
    // if the reset emptied it from the FIFO, else that of the pass now open.
    if (!core_in_reset) begin
      segment_aborted[out_segment] = 1;
    end
    /* verilator unroll_disable */
    for (int segment = out_segment; segment <= in_segment; segment++) begin
      if (segment_closed[segment]) begin
        segment_all_relaxed[segment] = 1;
      end else begin
        segment_spills_relaxed[segment] = 1;
      end
    end
  endtask

  task automatic fabric_pin_high();
    rst_fabric_n = 1'b1;
    fabric_in_reset = 0;
    fabric_reset_moved = 1;
    fabric_release_time = $realtime;
    fabric_first_word_time = -1.0;
  endtask

  // Both pins fall at one instant, so that each domain enters reset while the other is in reset.
  // No marker may follow, and no word of the lost passes, since the output register is emptied too.
  task automatic both_reset(int core_cycles, int fabric_cycles);
    @(posedge clk_core);
    #(core_period_ns * reset_phase());
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_in_reset = 1;
    fabric_in_reset = 1;
    core_reset_moved = 1;
    fabric_reset_moved = 1;
    held_at_core_reset = 0;
    last_reset_both = 1;
    #0.001;
    if (row0_ready || row1_ready) begin
      fail("row ready just after both resets were asserted");
    end
    if (fab_valid) begin
      fail("fab_valid just after both resets were asserted");
    end
    lose_core_state();
    lost_window_end = fabric_cycle;
    lost_late_words = 1;
    fork
      begin
        repeat (core_cycles) @(posedge clk_core);
        #(core_period_ns * reset_phase());
        rst_core_n = 1'b1;
        core_in_reset = 0;
        core_reset_moved = 1;
        core_release_cycle = core_cycle;
        core_sweep_check = 1;
      end
      begin
        repeat (fabric_cycles) @(posedge clk_fabric);
        #(fabric_period_ns * reset_phase());
        rst_fabric_n = 1'b1;
        fabric_in_reset = 0;
        fabric_reset_moved = 1;
        fabric_release_time = $realtime;
        fabric_first_word_time = -1.0;
      end
    join
  endtask

  // TESTS
  // Both lanes offer distinct random keys in every cycle and the fabric takes a word in every
  // cycle. The sustained rate counts the rows accepted from the first acceptance up to the cycle
  // in which a row first brings more distinct keys into one region of one bank than the
  // threshold. No freeze can happen earlier, since a freeze needs such an insert.
  task automatic test_workload();
    int pass_rows;
    int extra_rows;
    real rate;
    real drain_rate;
    int words;
    logic [127:0] back [$];
    fabric_mode = FABRIC_ALWAYS;
    wait_ready();

    // The lanes are topped up so that both offer in every cycle, until a little after the first
    // possible freeze.
    extra_rows = 0;
    while (extra_rows < 300) begin
      if (stim.lane_queue[0].size() < 100) begin
        /* verilator unroll_disable */
        for (int index = 0; index < 100; index++) begin
          stim.push_row(0, stim.random_key());
          stim.push_row(1, stim.random_key());
        end
        if (freeze_seen) begin
          extra_rows += 200;
        end
      end
      @(negedge clk_core);
    end
    drain(0);
    wait_markers();
    if (!freeze_seen) begin
      fail("the workload never reached a freeze, so the rate was not measured");
    end else begin
      rate = real'(rows_before_freeze) / real'(freeze_cycle - first_accept_cycle);
      $display("workload: %0d rows in %0d cycles before the first freeze", rows_before_freeze, freeze_cycle - first_accept_cycle);
      $display("FIGURE sustained_rows_per_cycle %0.4f", rate);
      if (rate < 1.8) begin
        fail($sformatf("sustained rate %0.4f rows per cycle, the interface promises at least 1.8", rate));
      end
    end

    // The spilled keys return at the next level, as the host would send them.
    back = spilled_keys;
    survivor_times.delete();
    stim.push_packet(0, SET_LEVEL, 8'd1);
    stim.push_sync();
    pass_rows = 0;
    /* verilator unroll_disable */
    foreach (back[index]) begin
      stim.push_row(index % 2, back[index]);
      pass_rows++;
    end
    $display("workload: %0d spilled keys return at level 1", pass_rows);
    drain_and_wait();

    // While every bank still holds survivors, the merge has a word to pass in every core cycle
    // and the fabric, on the faster clock, takes each one. The rate is taken over the middle
    // 80% of the survivors, since the banks run out at different times.
    words = survivor_times.size();
    if (words < 1000) begin
      fail($sformatf("the level 1 pass left %0d survivors, too few to measure the drain", words));
    end else begin
      drain_rate = real'(words * 9 / 10 - words / 10) * core_period_ns
                   / (survivor_times[words * 9 / 10] - survivor_times[words / 10]);
      $display("workload: %0d survivors leave at %0.4f words per core cycle", words, drain_rate);
      if (drain_rate < 0.95) begin
        fail($sformatf("survivors leave at %0.4f words per core cycle during the drain, not one per cycle", drain_rate));
      end
    end
  endtask

  task automatic test_dups();
    logic [127:0] key;
    logic [127:0] common_key;
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = 70;
    wait_ready();
    stim.push_packet(0, SET_THRESHOLD, 8'd127);
    /* verilator unroll_disable */
    for (int pass = 0; pass < 4; pass++) begin
      stim.push_sync();
      stim.push_packet(pass % 2, SET_LEVEL, 8'(pass));
      stim.push_sync();
      stim.random_rows(700, 45, 10);

      // One key on both lanes in one cycle, and in neighbouring cycles
      /* verilator unroll_disable */
      for (int index = 0; index < 6; index++) begin
        common_key = stim.random_key();
        stim.push_pair(ROW, common_key, ROW, common_key);
        stim.push_row(1, common_key);
        stim.push_row(0, common_key);
      end

      // Two rows of one key with a stall of the first lane between them
      /* verilator unroll_disable */
      for (int index = 0; index < 8; index++) begin
        key = stim.random_key();
        stim.push_sync();
        /* verilator unroll_disable */
        for (int burst = 0; burst < 10; burst++) begin
          stim.push_row(0, stim.key_with(pass, stim.bank_of(key, pass), -1, -1));
        end
        stim.push_row(1, key);
        stim.push_delay(1, index);
        stim.push_row(1, key);
        stim.push_row(0, key);
      end
      drain(pass % 2);
    end
    wait_markers();
  endtask

  task automatic freeze_before_drain(int test_level, int lane_of_drain, int gap);
    logic [127:0] key;
    int bank;
    int partition;
    bank = $urandom_range(7);
    partition = $urandom_range(7);
    stim.push_packet(0, SET_LEVEL, 8'(test_level));
    stim.push_packet(0, SET_THRESHOLD, 8'd5);
    stim.push_sync();
    /* verilator unroll_disable */
    for (int index = 0; index < 5; index++) begin
      stim.push_row(index % 2, stim.key_with(test_level, bank, partition, -1));
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 20; index++) begin
      key = stim.key_with(test_level, -1, (partition + 1 + index % 7) % 8, -1);
      stim.push_row(index % 2, key);
    end
    stim.push_sync();
    key = stim.key_with(test_level, bank, partition, -1);
    if (lane_of_drain == 1 && gap == 0) begin
      stim.push(0, ROW, key, stim.new_pointer(), stim.lane_pushed[1], 0);
      stim.push(1, PACKET, stim.packet_key(DRAIN, 8'h00), stim.new_pointer(), stim.lane_pushed[0] - 1, 0);
    end else begin
      stim.push_row(0, key);
      stim.push_delay(lane_of_drain, gap);
      stim.push(lane_of_drain, PACKET, stim.packet_key(DRAIN, 8'h00), stim.new_pointer(), lane_of_drain == 1 ? stim.lane_pushed[0] : 0, 0);
    end
    stim.push_sync();
    wait_markers();
  endtask

  task automatic test_spill();
    logic [127:0] keys [$];
    logic [127:0] key;
    int chain_partition [8];
    int chain_offset [8];
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = 60;
    wait_ready();

    // Freezes with settled phases, repeats of spilled keys
    stim.push_packet(0, SET_THRESHOLD, 8'd6);
    stim.push_sync();
    stim.random_rows(300, 30, 5);
    wait_settled();
    /* verilator unroll_disable */
    for (int index = 0; index < 40; index++) begin
      key = stim.random_key();
      keys.push_back(key);
      stim.push_row(0, key);
      stim.push_row(1, key);
      stim.push_row(index % 2, key);
    end
    stim.random_rows(200, 30, 5);
    wait_settled();
    /* verilator unroll_disable */
    foreach (keys[index]) begin
      stim.push_row(index % 2, keys[index]);
    end
    drain_and_wait();

    // Threshold 0 freezes a partition at its first key
    stim.push_packet(1, SET_THRESHOLD, 8'd0);
    stim.push_packet(1, SET_LEVEL, 8'd3);
    stim.push_sync();
    stim.random_rows(120, 25, 0);
    drain_and_wait();

    // A freeze caused by the last row before the drain
    freeze_before_drain(1, 1, 0);
    freeze_before_drain(2, 0, 1);
    freeze_before_drain(0, 1, 1);

    // Threshold 64: only a full region spills
    stim.push_packet(0, SET_THRESHOLD, 8'd64);
    stim.push_packet(0, SET_LEVEL, 8'd2);
    stim.push_sync();
    /* verilator unroll_disable */
    for (int index = 0; index < 72; index++) begin
      key = stim.key_with(2, 3, 6, index % 4 == 0 ? 63 : -1);
      stim.push_row(index % 2, key);
      if (index % 9 == 0) begin
        stim.push_row(1 - index % 2, key);
      end
    end
    stim.random_rows(80, 20, 0);
    wait_settled();
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) begin
      stim.push_row(index % 2, stim.key_with(2, 3, 6, -1));
    end
    drain_and_wait();

    // Every region of every bank filled to exactly the threshold of 7, which freezes nothing,
    // and then to one key more, which freezes every partition, so that each region's comparison
    // meets every occupancy up to the threshold.
    /* verilator unroll_disable */
    for (int fill = 7; fill <= 8; fill++) begin
      stim.push_packet(1, SET_THRESHOLD, 8'd7);
      stim.push_packet(1, SET_LEVEL, 8'd0);
      stim.push_sync();
      /* verilator unroll_disable */
      for (int index = 0; index < 64 * fill; index++) begin
        stim.push_row(index % 2, stim.key_with(0, index % 8, (index / 8) % 8, -1));
      end
      drain_and_wait();
    end

    // One region of every bank filled with 64 keys of one offset, so that the last of them
    // inserts at its 64th probe. A repeat of each key then drops, the last one at its 64th
    // probe, and a 65th key spills after probing every slot.
    stim.push_packet(0, SET_THRESHOLD, 8'd127);
    stim.push_packet(0, SET_LEVEL, 8'd1);
    stim.push_sync();
    keys.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < 64 * 8; index++) begin
      if (index < 8) begin
        chain_partition[index] = $urandom_range(7);
        chain_offset[index] = $urandom_range(63);
      end
      keys.push_back(stim.key_with(1, index % 8, chain_partition[index % 8], chain_offset[index % 8]));
      stim.push_row((index / 8) % 2, keys[index]);
    end
    wait_settled();
    /* verilator unroll_disable */
    foreach (keys[index]) begin
      stim.push_row(index % 2, keys[index]);
    end
    /* verilator unroll_disable */
    for (int bank = 0; bank < 8; bank++) begin
      stim.push_row(bank % 2, stim.key_with(1, bank, chain_partition[bank], chain_offset[bank]));
    end
    drain_and_wait();
  endtask

  task automatic test_backpressure();
    logic [127:0] keys [$];
    fabric_mode = FABRIC_BURSTY;
    wait_ready();
    stim.push_packet(0, SET_THRESHOLD, 8'd8);
    stim.push_packet(1, SET_LEVEL, 8'd2);
    stim.push_sync();
    stim.random_rows(1200, 30, 2);
    drain(1);
    wait_markers();

    // The drain barrier against a stalled fabric port
    stim.push_packet(0, SET_THRESHOLD, 8'd127);
    stim.push_sync();
    stim.random_rows(400, 20, 0);
    wait_lanes();
    fabric_mode = FABRIC_HELD;
    drain(0);
    wait_lanes();
    wait_cycles(400);
    fabric_mode = FABRIC_ALWAYS;
    wait_markers();
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = 30;
    stim.random_rows(300, 20, 0);
    drain_and_wait();

    // Configuration errors fill the FIFO against a stalled fabric port, so that the last of them
    // and a marker wait for room
    fabric_mode = FABRIC_HELD;
    /* verilator unroll_disable */
    for (int index = 0; index < 10; index++) begin
      stim.push_packet(index % 2, 8'(8'h40 + index), 8'h00);
    end
    drain(1);
    wait_cycles(300);
    fabric_mode = FABRIC_ALWAYS;
    wait_markers();

    // Each bank's input queue held full behind spill rows that the held fabric port keeps in the
    // bank. The port then takes one word at a time, and each word lets rows leave the full queue
    // and as many enter it, so that its oldest entry moves on. Rows move two at a time here. One
    // repeat of a key inserted before the freeze drops without waiting for the port, which moves
    // the oldest entry on by one more, so that the full queue starts from each of its entries.
    /* verilator unroll_disable */
    for (int bank = 0; bank < 8; bank++) begin
      keys.delete();
      stim.push_packet(0, SET_THRESHOLD, 8'd127);
      stim.push_packet(0, SET_LEVEL, 8'd0);
      stim.push_sync();
      /* verilator unroll_disable */
      for (int partition = 0; partition < 8; partition++) begin
        keys.push_back(stim.key_with(0, bank, partition, -1));
        stim.push_row(partition % 2, keys[partition]);
      end
      stim.push_packet(0, SET_THRESHOLD, 8'd0);
      stim.push_sync();
      /* verilator unroll_disable */
      for (int partition = 0; partition < 8; partition++) begin
        stim.push_row(partition % 2, stim.key_with(0, bank, partition, -1));
      end
      wait_settled();
      fabric_mode = FABRIC_HELD;
      /* verilator unroll_disable */
      for (int index = 0; index < 100; index++) begin
        stim.push_row(index % 2, index == QUEUE_REPEAT_ROW ? keys[$urandom_range(7)] : stim.key_with(0, bank, -1, -1));
      end
      wait_cycles(150);
      /* verilator unroll_disable */
      for (int step = 0; step < QUEUE_STEPS; step++) begin
        if (!(row0_ready == 1'b0 && lane_offering[0]) && !(row1_ready == 1'b0 && lane_offering[1])) begin
          fail($sformatf("the lanes did not stall behind bank %0d with the fabric port held, so its input queue was not full", bank));
        end
        fabric_pulses = 1;
        wait_cycles(QUEUE_STEP_CYCLES);
      end
      fabric_mode = FABRIC_ALWAYS;
      drain_and_wait();
    end
  endtask

  task automatic test_config();
    logic [127:0] key;
    logic [127:0] again;
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = 80;
    wait_ready();

    // Set level beside a row, no pass open: the row follows the packet
    key = stim.random_key();
    stim.push_pair(PACKET, stim.packet_key(SET_LEVEL, 8'hFD), ROW, key);
    stim.push_row(1, stim.random_key());
    stim.push_row(0, stim.random_key());
    stim.random_rows(30, 20, 0);

    // Set level behind a row in one cycle, inside the pass: a configuration error
    stim.push_pair(ROW, stim.random_key(), PACKET, stim.packet_key(SET_LEVEL, 8'd2));
    stim.push_row(0, key);
    stim.push_row(1, stim.random_key());

    // Set threshold beside a row, inside a pass
    stim.push_pair(PACKET, stim.packet_key(SET_THRESHOLD, 8'd1), ROW, stim.random_key());
    stim.random_rows(40, 10, 0);

    // Drain on lane 0 and set level on lane 1: the level is for the next pass
    again = stim.random_key();
    stim.push_row(0, again);
    stim.push_pair(PACKET, stim.packet_key(DRAIN, 8'h00), PACKET, stim.packet_key(SET_LEVEL, 8'd3));
    stim.push_row(1, again);
    stim.push_row(0, stim.random_key());
    stim.random_rows(30, 20, 0);

    // Set level on lane 0 inside a pass and drain on lane 1
    stim.push_pair(PACKET, stim.packet_key(SET_LEVEL, 8'd0), PACKET, stim.packet_key(DRAIN, 8'h00));
    wait_markers();

    // Rows on the other lane in the next cycles, and two thresholds in one cycle, the second with
    // its unused argument bit set
    stim.push_pair(PACKET, stim.packet_key(SET_THRESHOLD, 8'd2), PACKET, stim.packet_key(SET_THRESHOLD, 8'hE4));
    stim.random_rows(60, 20, 0);
    stim.push_pair(PACKET, stim.packet_key(SET_THRESHOLD, 8'd100), PACKET, stim.packet_key(SET_THRESHOLD, 8'd3));
    stim.random_rows(60, 20, 0);

    // A row beside a drain on either side
    again = stim.random_key();
    stim.push_row(1, again);
    stim.push_pair(ROW, again, PACKET, stim.packet_key(DRAIN, 8'h00));
    stim.push_pair(PACKET, stim.packet_key(DRAIN, 8'h00), ROW, again);
    stim.push_row(0, again);
    stim.push_pair(ROW, again, PACKET, stim.packet_key(8'h00, 8'h12));

    // Unknown opcodes, in and out of a pass, and drains with no pass open
    stim.push_packet(0, 8'hFF, 8'hFF);
    stim.push_packet(1, 8'h04, 8'h01);
    stim.push_sync();
    drain(1);
    stim.push_pair(PACKET, stim.packet_key(DRAIN, 8'h00), PACKET, stim.packet_key(DRAIN, 8'h00));
    stim.push_packet(1, 8'h80, 8'h03);
    stim.push_packet(0, SET_LEVEL, 8'd2);
    stim.push_sync();
    drain(0);
    stim.push_pair(PACKET, stim.packet_key(SET_LEVEL, 8'd1), PACKET, stim.packet_key(SET_THRESHOLD, 8'd127));
    stim.random_rows(50, 30, 20);
    stim.push_pair(ROW, stim.random_key(), PACKET, stim.packet_key(8'hA5, 8'h00));
    drain_and_wait();
  endtask

  task automatic test_directed();
    logic [127:0] key;
    int bank;
    fabric_mode = FABRIC_ALWAYS;
    wait_ready();

    // Keys of the hash's corners
    stim.push_row(0, '0);
    stim.push_row(1, '1);
    stim.push_row(0, 128'h0123456789ABCDEF0123456789ABCDEF);
    stim.push_row(1, 128'h0123456789ABCDEF0123456789ABCDEF);
    drain_and_wait();

    // The last survivor comes from the west bank
    stim.push_packet(0, SET_THRESHOLD, 8'd127);
    stim.push_sync();
    /* verilator unroll_disable */
    for (bank = 1; bank < 8; bank++) begin
      stim.push_row(bank % 2, stim.key_with(0, bank, 0, -1));
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 60; index++) begin
      stim.push_row(index % 2, stim.key_with(0, 0, 7, -1));
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 40; index++) begin
      stim.push_row(index % 2, stim.key_with(0, 0, 6, -1));
    end
    drain_and_wait();
    stim.push_row(0, stim.key_with(0, 0, 7, 63));
    drain_and_wait();

    // Two rows of one key with a lane stall between them, in many spacings
    /* verilator unroll_disable */
    for (int spacing = 0; spacing < 12; spacing++) begin
      key = stim.random_key();
      stim.push_sync();
      stim.push_row(1, key);
      /* verilator unroll_disable */
      for (int burst = 0; burst < spacing; burst++) begin
        stim.push_row(1, stim.key_with(0, stim.bank_of(key, 0), -1, -1));
        stim.push_row(0, stim.key_with(0, stim.bank_of(key, 0), -1, -1));
      end
      stim.push_row(0, key);
      stim.push_row(1, key);
    end
    drain_and_wait();

    // Probe chains that wrap within a region, and inserts forwarded to the next probe of a slot
    /* verilator unroll_disable */
    for (int index = 0; index < 24; index++) begin
      key = stim.key_with(0, 5, 2, 62 + index % 2);
      stim.push_row(index % 2, key);
      stim.push_row(1 - index % 2, key);
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 16; index++) begin
      stim.push_row(0, stim.key_with(0, 4, 4, 10));
    end
    drain_and_wait();
    scenario_run();
  endtask

  task automatic scenario_run();
    logic [175:0] entry;
    int lane;
    int last_lane;
    logic [127:0] last_key;
    bit last_row;
    /* verilator unroll_disable */
    for (int index = 0; index < 1024; index++) begin
      scenario_memory[index] = '1;
    end
    $readmemh("tests/cases/scenario.hex", scenario_memory);
    scenario_next_expect = 0;
    while (scenario_next_expect < 1024 && scenario_memory[scenario_next_expect][175:172] != 4'h8) begin
      scenario_next_expect++;
    end
    if (scenario_next_expect >= 1024) begin
      fail("scenario file tests/cases/scenario.hex is missing or has no expected words");
      return;
    end
    wait_markers();
    scenario_active = 1;
    scenario_load_expect();
    stim.push_sync();
    last_row = 0;
    last_lane = 0;
    last_key = '0;
    /* verilator unroll_disable */
    for (int index = 0; index < 1024; index++) begin
      entry = scenario_memory[index];
      if (entry[175:172] == 4'h8 || entry[175:172] == 4'hF) begin
        break;
      end
      if (entry[175:172] == 4'h5) begin
        wait_lanes();
        wait_cycles(int'(entry[159:128]));
        stim.push_sync();
        last_row = 0;
        continue;
      end
      lane = (entry[175:172] == 4'h2 || entry[175:172] == 4'h4) ? 1 : 0;

      // Words keep the file's order: each waits for every earlier word of the other lane, except
      // that a row may share a cycle with a row of another key just before it on lane 0.
      if (lane == 1 && last_row && last_lane == 0 && entry[175:172] == 4'h2 && entry[127:0] != last_key) begin
        stim.push(1, ROW, entry[127:0], entry[159:128], stim.lane_pushed[0] - 1, 0);
      end else begin
        stim.push(lane, entry[175:172] <= 4'h2 ? ROW : PACKET, entry[127:0], entry[159:128], stim.lane_pushed[1 - lane], 0);
      end
      last_row = entry[175:172] <= 4'h2;
      last_lane = lane;
      last_key = entry[127:0];
    end
    wait_markers();
    if (scenario_active) begin
      fail("scenario: the reference model expects more passes than left the block");
    end
  endtask

  // 240 inserts into one bank, each on its own slot: on even slots, or in bursts that alternate
  // between the pairs, and with bit 0 of every slot inverted in the mirror image. The window
  // counts the cycles from the 40th to the 200th accepted row, the total those from the first
  // offer to the last acceptance. A pause first lets the bank and the lanes go idle, so that
  // every bank and both images start from the same state and must take exactly as long.
  task automatic insert_stream(int bank, int burst, bit mirror, output int window, output int total);
    int first;
    int start;
    int slot;
    wait_lanes();
    wait_cycles(20);
    first = rows_accepted;
    start = core_cycle;
    /* verilator unroll_disable */
    for (int index = 0; index < 240; index++) begin
      slot = (index % 8) * 64 + 2 * ((index / 8) % 32) + ((burst == 0 ? 0 : (index / burst) % 2) ^ int'(mirror));
      stim.push_row(index % 2, stim.key_with(0, bank, slot / 64, slot % 64));
    end
    while (rows_accepted < first + 40) begin
      @(negedge clk_core);
    end
    window = core_cycle;
    while (rows_accepted < first + 200) begin
      @(negedge clk_core);
    end
    window = core_cycle - window;
    wait_lanes();
    total = core_cycle - start;
  endtask

  // Every bank in turn gets a chain of distinct keys on one slot, each repeated two rows later on
  // the other lane, so that its probe table fills and probes meet pending inserts of their slot.
  // Keys on even slots alone then keep one macro pair read in every cycle, so that inserts wait
  // to be written while their keys repeat, and while their partition freezes.
  task automatic test_hazard();
    logic [127:0] keys [$];
    int window;
    int total;
    int mirror_window;
    int mirror_total;
    int reference;
    fabric_mode = FABRIC_ALWAYS;
    wait_ready();
    stim.push_packet(0, SET_THRESHOLD, 8'd127);
    stim.push_sync();

    // Each insert into one bank on even slots needs a read and a write of the same pair, so the
    // bank can take at most one such row in two cycles. The bench holds it to 0.43, which the
    // interface does not state: the bound catches a table that lets its writes wait too long.
    // The plan treats the two pairs alike and the banks are copies of one partition, so the same
    // rows on odd slots, and in every other bank, must take as long.
    /* verilator unroll_disable */
    for (int bank = 0; bank < 8; bank++) begin
      insert_stream(bank, 0, 0, window, total);
      insert_stream(bank, 0, 1, mirror_window, mirror_total);
      if (total > 560 || mirror_total > 560) begin
        fail($sformatf("bank %0d took %0d and %0d cycles for 240 inserts on one macro pair, the bench allows 560",
                       bank, total, mirror_total));
      end
      if (bank == 0) begin
        reference = window;
      end
      if (window != reference || mirror_window != reference) begin
        fail($sformatf("bank %0d took %0d cycles for 160 inserts on pair 0 and %0d on pair 1, bank 0 %0d on pair 0",
                       bank, window, mirror_window, reference));
      end
    end
    drain_and_wait();

    // Bursts of 16 inserts alternate between the pairs. The writes of one burst go while the
    // next burst reads the other pair, and only the inserts that the probe entries cannot hold
    // take a pick each, which the write priority gives them. That is at most 4 of every 16 rows,
    // so a bank takes at least 16 rows in 20 cycles. The mirror image, with the pairs swapped,
    // must take as long.
    /* verilator unroll_disable */
    for (int bank = 0; bank < 8; bank++) begin
      insert_stream(bank, 16, 0, window, total);
      insert_stream(bank, 16, 1, mirror_window, mirror_total);
      $display("hazard: bank %0d took 160 rows in bursts of 16 in %0d and %0d cycles", bank, window, mirror_window);
      if (window > 200 || mirror_window > 200) begin
        fail($sformatf("bank %0d took %0d and %0d cycles for 160 inserts in bursts of 16 on alternating pairs, at most 200 expected",
                       bank, window, mirror_window));
      end
      if (bank == 0) begin
        reference = window;
      end
      if (window != reference || mirror_window != reference) begin
        fail($sformatf("bank %0d took %0d cycles for 160 inserts in bursts of 16 from pair 0 and %0d from pair 1, bank 0 %0d",
                       bank, window, mirror_window, reference));
      end
    end
    drain_and_wait();
    /* verilator unroll_disable */
    for (int bank = 0; bank < 8; bank++) begin
      keys.delete();
      /* verilator unroll_disable */
      for (int index = 0; index < 32; index++) begin
        keys.push_back(stim.key_with(0, bank, (bank + 3) % 8, (bank * 9 + (index / 16) * 31) % 64));
        stim.push_row(index % 2, keys[index]);
        if (index >= 2) begin
          stim.push_row(1 - index % 2, keys[index - 2]);
        end
      end
    end
    drain_and_wait();

    // Repeats on the lane of the first row, newest first, then other keys on the same slots,
    // while the first inserts wait for their pair. A pause empties the table between groups, so
    // that every entry in turn holds a waiting insert.
    /* verilator unroll_disable */
    for (int bank = 0; bank < 8; bank++) begin
      /* verilator unroll_disable */
      for (int group = 0; group < 6; group++) begin
        keys.delete();
        /* verilator unroll_disable */
        for (int index = 0; index < 6 + 2 * (group % 4); index++) begin
          keys.push_back(stim.key_with(0, bank, (group + index) % 8, 2 * ((group * 5 + index) % 32)));
          stim.push_row(index % 2, keys[index]);
        end
        /* verilator unroll_disable */
        for (int index = keys.size() - 1; index >= 0; index--) begin
          stim.push_row(index % 2, keys[index]);
        end
        /* verilator unroll_disable */
        for (int index = 0; index < keys.size(); index++) begin
          stim.push_row(index % 2, stim.key_with(0, bank, (group + index) % 8, 2 * ((group * 5 + index) % 32)));
        end
        stim.push_sync();
        stim.push_delay(0, 24);
        stim.push_delay(1, 24);
      end
      drain_and_wait();
    end

    // Freezes against waiting inserts, each partition in each bank once
    /* verilator unroll_disable */
    for (int pass = 0; pass < 8; pass++) begin
      stim.push_packet(1, SET_THRESHOLD, 8'd4);
      stim.push_packet(1, SET_LEVEL, 8'(pass % 4));
      stim.push_sync();
      /* verilator unroll_disable */
      for (int partition = 0; partition < 8; partition++) begin
        /* verilator unroll_disable */
        for (int index = 0; index < 12; index++) begin
          stim.push_row(index % 2, stim.key_with(pass % 4, (partition + pass) % 8, partition, 2 * index));
        end
      end
      drain(pass % 2);
    end
    wait_markers();
  endtask

  task automatic test_core_reset();
    logic [127:0] key;
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = 75;
    wait_ready();

    // Mid-traffic, with spill rows on their way out
    stim.push_packet(0, SET_LEVEL, 8'd2);
    stim.push_packet(1, SET_THRESHOLD, 8'd10);
    stim.push_sync();
    stim.random_rows(1200, 20, 2);
    wait_cycles(300);
    core_reset($urandom_range(6, 2));

    // The lanes kept offering, so the first ready cycle transfers. Level 0 and threshold 48 are back.
    wait_ready();
    wait_lanes();
    drain_and_wait();
    stim.random_rows(100, 10, 0);
    drain_and_wait();

    // During a drain, with the fabric port holding a word
    stim.push_packet(0, SET_THRESHOLD, 8'd127);
    stim.push_sync();
    stim.random_rows(600, 10, 0);
    drain(1);
    wait_lanes();
    fabric_mode = FABRIC_ALWAYS;
    while (segment_delivered[in_segment - 1] < 5) begin
      @(negedge clk_fabric);
    end
    fabric_mode = FABRIC_HELD;
    wait_cycles(3);
    core_reset(4);
    wait_cycles(20);
    fabric_mode = FABRIC_RANDOM;
    /* verilator unroll_disable */
    for (int index = 0; index < 40; index++) begin
      key = stim.random_key();
      stim.push_row(index % 2, key);
      stim.push_row(1 - index % 2, key);
    end
    wait_ready();
    drain_and_wait();

    // A reset in the cycle after a packet, and another within the clearing sweep
    stim.push_packet(0, SET_THRESHOLD, 8'd20);
    stim.push_row(1, stim.random_key());
    wait_lanes();
    core_reset(1);
    wait_cycles(100);
    core_reset(2);
    stim.random_rows(200, 20, 0);
    drain_and_wait();
    test_mode_resets();
  endtask

  // Spill rows keep coming while the fabric domain is in reset, so that the merge holds words
  // when rst_fabric_n is released, and the time from the release to the first word on the port
  // is returned.
  task automatic fabric_reset_with_spills(output real latency);
    stim.push_packet(0, SET_THRESHOLD, 8'd0);
    stim.push_sync();
    stim.random_rows(600, 0, 0);
    wait_cycles(100);
    fabric_reset(40);
    while (fabric_first_word_time < 0.0) begin
      @(negedge clk_fabric);
    end
    latency = fabric_first_word_time - fabric_release_time;
    drain_and_wait();
  endtask

  // In test mode the reset synchronizers pass the pins through, and each bank takes its reset
  // from the pin as well. After a core reset the lanes therefore open exactly three cycles
  // sooner than in functional mode (two synchronizer flops and the bank's reset register). After
  // a fabric reset the core side writes the FIFO two core cycles sooner, which the phases of the
  // two clocks can blur by less than that, so the first word must only come sooner. The rest of
  // the run keeps test_mode at 1. The lanes are timed after a reset of both domains, because after
  // a core reset alone they wait for a marker that crosses to the fabric port and back. The fabric
  // reset is held over two fabric edges, so that a core edge sees both domains in reset even in
  // test mode, where no synchronizer stretches it.
  task automatic test_mode_resets();
    int functional_latency;
    real functional_fabric;
    real test_fabric;
    fabric_mode = FABRIC_ALWAYS;
    both_reset(4, 2);
    wait_ready();
    @(negedge clk_core);
    functional_latency = ready_latency;
    fabric_reset_with_spills(functional_fabric);

    @(negedge clk_core);
    test_mode = 1'b1;
    both_reset(4, 2);
    wait_ready();
    @(negedge clk_core);
    $display("reset to ready: %0d cycles in functional mode, %0d in test mode", functional_latency, ready_latency);
    if (functional_latency - ready_latency != 3) begin
      fail($sformatf("lanes ready %0d cycles after a core reset in test mode and %0d in functional mode, not 3 sooner",
                     ready_latency, functional_latency));
    end
    fabric_reset_with_spills(test_fabric);
    $display("fabric reset to first word: %0.3f ns in functional mode, %0.3f ns in test mode", functional_fabric, test_fabric);
    if (test_fabric >= functional_fabric) begin
      fail($sformatf("first word %0.3f ns after a fabric reset in test mode and %0.3f ns in functional mode, not sooner",
                     test_fabric, functional_fabric));
    end

    // Mid-traffic in test mode
    fabric_mode = FABRIC_RANDOM;
    stim.push_packet(1, SET_THRESHOLD, 8'd12);
    stim.push_sync();
    stim.random_rows(600, 20, 0);
    wait_cycles(200);
    core_reset(2);
    wait_ready();
    stim.random_rows(300, 20, 0);
    wait_cycles(100);
    fabric_reset(5);
    drain_and_wait();
  endtask

  task automatic test_fabric_reset();
    int accepted_before;
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = 85;
    wait_ready();

    // Mid-traffic with no spill rows: the core keeps accepting
    stim.push_packet(0, SET_LEVEL, 8'd1);
    stim.push_packet(1, SET_THRESHOLD, 8'd127);
    stim.push_sync();
    stim.random_rows(600, 20, 0);
    wait_cycles(100);
    accepted_before = rows_accepted;
    fabric_reset(40);
    if (rows_accepted - accepted_before < 8) begin
      fail($sformatf("only %0d rows were accepted during a fabric reset", rows_accepted - accepted_before));
    end
    drain_and_wait();

    // Mid-traffic, with spill rows in the FIFO
    stim.push_packet(1, SET_THRESHOLD, 8'd4);
    stim.push_sync();
    stim.random_rows(1200, 20, 0);
    wait_cycles(250);
    fabric_mode = FABRIC_ALWAYS;
    fabric_reset(40);
    fabric_mode = FABRIC_RANDOM;
    drain_and_wait();
    stim.random_rows(60, 10, 0);
    drain_and_wait();

    // A held word is dropped by the fabric reset
    stim.push_packet(0, SET_THRESHOLD, 8'd127);
    stim.push_sync();
    stim.random_rows(500, 10, 0);
    drain(0);
    wait_lanes();
    while (segment_delivered[in_segment - 1] < 10) begin
      @(negedge clk_fabric);
    end
    fabric_mode = FABRIC_HELD;
    wait_cycles(4);
    fabric_reset(6);
    fabric_mode = FABRIC_ALWAYS;
    wait_markers();

    // Back to back with traffic, then a clean pass
    fabric_mode = FABRIC_RANDOM;
    stim.random_rows(300, 10, 0);
    wait_cycles(60);
    fabric_reset(3);
    drain_and_wait();
    stim.random_rows(100, 10, 0);
    drain_and_wait();
  endtask

  task automatic test_random();
    int choice;
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = 50;
    wait_ready();
    /* verilator unroll_disable */
    for (int pass = 0; pass < 6; pass++) begin
      choice = $urandom_range(3);
      stim.push_packet($urandom_range(1), SET_LEVEL, 8'($urandom_range(255)));
      stim.push_packet($urandom_range(1), SET_THRESHOLD, 8'(choice == 0 ? $urandom_range(127) : $urandom_range(24, 2)));
      stim.push_sync();
      stim.random_rows($urandom_range(500, 50), $urandom_range(60), $urandom_range(30));
      if ($urandom_range(3) == 0) begin
        wait_settled();
        stim.random_rows($urandom_range(200, 20), 50, 10);
      end
      if ($urandom_range(2) == 0) begin
        stim.push_packet($urandom_range(1), 8'($urandom_range(255, 4)), 8'($urandom_range(255)));
      end
      fabric_mode = $urandom_range(2);
      fabric_percent = $urandom_range(90, 20);
      drain($urandom_range(1));
    end
    wait_markers();
  endtask

  // DRAIN BESIDE A WORD ON LANE 1
  // Pushes a drain on lane 0 and a word on lane 1 for one cycle. With ahead at 1, a row on lane 0
  // goes in the cycle before them, and with ahead at 2 a row on lane 1 as well. The counts
  // returned are those of the drain and of the word among the accepted words of each lane. With
  // rows ahead the lanes pause first, so that no stall of earlier rows holds a ready low in the
  // cycle of the drain. Without them the drain follows the rows of the pass directly.
  task automatic push_drain_beside(int ahead, logic [127:0] key0, logic [127:0] key1, int kind, logic [127:0] word,
                                   output int count0, output int count1);
    logic [31:0] pointer;
    stim.push_sync();
    if (ahead >= 1) begin
      stim.push_delay(0, 8);
      stim.push_delay(1, 8);
      stim.push_sync();
      pointer = stim.new_pointer();
      together[pointer] = 1;
      stim.push(0, ROW, key0, pointer, stim.lane_pushed[1], 0);
    end
    if (ahead >= 2) begin
      pointer = stim.new_pointer();
      together[pointer] = 1;
      stim.push(1, ROW, key1, pointer, stim.lane_pushed[0] - 1, 0);
    end
    pointer = stim.new_pointer();
    together[pointer] = 1;
    stim.push(0, PACKET, stim.packet_key(DRAIN, 8'h00), pointer, ahead == 0 ? stim.lane_pushed[1] : 0, 0);
    pointer = stim.new_pointer();
    together[pointer] = 1;
    stim.push(1, kind, word, pointer, stim.lane_pushed[0] - 1, 0);
    count0 = stim.lane_pushed[0];
    count1 = stim.lane_pushed[1];
  endtask

  // The drain and the word must be accepted in one cycle, and the rows ahead in the cycle before,
  // or the case was not reached. The drain must then end with its marker, and both lanes must
  // come back.
  task automatic check_drain_beside(int ahead, int count0, int count1, output bit reached);
    int start;
    int cycle;
    int segment;
    reached = 0;
    start = core_cycle;
    while ((lane_accepted[0] < count0 || lane_accepted[1] < count1) && core_cycle - start < 4000) begin
      @(negedge clk_core);
    end
    if (lane_accepted[0] < count0 || lane_accepted[1] < count1) begin
      fail("the drain on lane 0 and the word beside it on lane 1 were not both accepted within 4000 cycles");
      return;
    end
    cycle = lane_accept_cycles[0][count0 - 1];
    reached = lane_accept_cycles[1][count1 - 1] == cycle
              && (ahead < 1 || lane_accept_cycles[0][count0 - 2] == cycle - 1)
              && (ahead < 2 || lane_accept_cycles[1][count1 - 2] == cycle - 1);
    if (!reached) begin
      $display("drain_beside: drain in cycle %0d and word on lane 1 in cycle %0d, or a row ahead in another cycle; the case is tried again",
               cycle, lane_accept_cycles[1][count1 - 1]);
    end

    // The pass that the drain closed must end with its marker
    segment = drain_segment;
    start = fabric_cycle;
    while (!segment_taken[segment] && !segment_lost[segment] && fabric_cycle - start < 20000) begin
      @(negedge clk_fabric);
    end
    if (!segment_taken[segment]) begin
      fail($sformatf("deadlock: no end-of-pass marker for the drain beside a word on lane 1 within 20000 fabric cycles (segment %0d)", segment));
      give_up_marker(segment);
      return;
    end
    start = core_cycle;
    while ((lane_ready_cycle[0] <= taken_core_cycle || lane_ready_cycle[1] <= taken_core_cycle) && core_cycle - start < 200) begin
      @(negedge clk_core);
    end
    if (lane_ready_cycle[0] <= taken_core_cycle || lane_ready_cycle[1] <= taken_core_cycle) begin
      fail($sformatf("deadlock: row0_ready %0s and row1_ready %0s within 200 core cycles after the marker of the drain beside a word",
                     lane_ready_cycle[0] > taken_core_cycle ? "came back" : "stayed 0",
                     lane_ready_cycle[1] > taken_core_cycle ? "came back" : "stayed 0"));
    end
  endtask

  // A region that none of the given keys falls in, and keys of it
  task automatic empty_region(logic [127:0] keys [$], int key_level, int count, ref logic [127:0] region [$]);
    bit used [64];
    int bank;
    int partition;
    /* verilator unroll_disable */
    foreach (used[index]) begin
      used[index] = 0;
    end
    /* verilator unroll_disable */
    foreach (keys[index]) begin
      used[stim.bank_of(keys[index], key_level) * 8 + stim.partition_of(keys[index], key_level)] = 1;
    end
    do begin
      bank = $urandom_range(7);
      partition = $urandom_range(7);
    end while (used[bank * 8 + partition]);
    region.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      region.push_back(stim.key_with(key_level, bank, partition, -1));
    end
  endtask

  task automatic test_drain_beside();
    logic [127:0] pass_keys [$];
    logic [127:0] next_keys [$];
    logic [127:0] region [$];
    logic [127:0] key0;
    logic [127:0] key1;
    logic [127:0] word;
    int kind;
    int ahead;
    int count0;
    int count1;
    int current_level;
    int hold_cycles;
    bit reached;
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = 70;
    wait_ready();
    stim.push_packet(0, SET_THRESHOLD, 8'd127);
    stim.push_sync();
    current_level = 0;

    // Each round is tried again, as a pass of its own, if a lane stalled so that the words did not
    // meet in the cycles asked for
    /* verilator unroll_disable */
    for (int round = 0; round < 12; round++) begin
      reached = 0;
      /* verilator unroll_disable */
      for (int attempt = 0; attempt < 3 && !reached; attempt++) begin
        fabric_mode = $urandom_range(FABRIC_BURSTY);
        fabric_percent = $urandom_range(90, 30);
        hold_cycles = 0;

        // Rows of the pass, some of them repeats
        pass_keys = next_keys;
        next_keys.delete();
        /* verilator unroll_disable */
        for (int index = 0; index < (round == 11 ? 90 : 16); index++) begin
          pass_keys.push_back(stim.random_key());
        end
        /* verilator unroll_disable */
        foreach (pass_keys[index]) begin
          stim.push_row($urandom_range(1), pass_keys[index]);
          if ($urandom_range(3) == 0) begin
            stim.push_row($urandom_range(1), pass_keys[$urandom_range(index)]);
          end
        end
        key0 = stim.random_key();
        key1 = stim.random_key();
        ahead = round % 3;
        kind = ROW;
        case (round)
          // A row of a key of the ending pass beside the drain, which must survive again in the
          // next pass. With a row ahead, that row carries the same key.
          0, 1, 2: begin
            word = pass_keys[$urandom_range(pass_keys.size() - 1)];
            key0 = word;
            key1 = pass_keys[0];
          end

          // A row of a new key, with the same key in the cycle ahead on lane 0
          3, 4, 5: begin
            word = stim.random_key();
            key0 = word;
          end

          // Set level beside the drain: the level is that of the next pass
          6, 7, 8: begin
            kind = PACKET;
            current_level = (current_level + 1 + round % 3) % 4;
            word = stim.packet_key(SET_LEVEL, 8'(current_level));
          end

          // Lower threshold beside the drain. The row ahead brings its region to exactly the old
          // threshold of 4, which freezes nothing unless the new threshold of 1 acts early.
          9: begin
            ahead = 1;
            stim.push_sync();
            stim.push_packet(0, SET_THRESHOLD, 8'd4);
            empty_region(pass_keys, current_level, 4, region);
            /* verilator unroll_disable */
            for (int index = 0; index < 3; index++) begin
              stim.push_row(index % 2, region[index]);
            end
            key0 = region[3];
            kind = PACKET;
            word = stim.packet_key(SET_THRESHOLD, 8'd1);
          end

          // Raise threshold beside the drain. The row ahead takes its region past the threshold
          // of 4, which freezes the partition in the ending pass unless the new threshold acts early.
          10: begin
            ahead = 1;
            stim.push_sync();
            stim.push_packet(0, SET_THRESHOLD, 8'd4);
            empty_region(pass_keys, current_level, 5, region);
            /* verilator unroll_disable */
            for (int index = 0; index < 4; index++) begin
              stim.push_row(index % 2, region[index]);
            end
            key0 = region[4];
            kind = PACKET;
            word = stim.packet_key(SET_THRESHOLD, 8'd127);
          end

          // An unknown opcode beside a drain that the fabric holds up: its error word follows the marker
          default: begin
            ahead = 2;
            kind = PACKET;
            word = stim.packet_key(8'h7F, 8'h00);
            hold_cycles = 300;
          end
        endcase
        if (hold_cycles > 0) begin
          wait_lanes();
          fabric_mode = FABRIC_HELD;
        end
        push_drain_beside(ahead, key0, key1, kind, word, count0, count1);

        // Rows that follow, which open the next pass: the row beside the drain again, which must
        // drop there, and keys of the ending pass, which must survive again
        if (kind == ROW) begin
          stim.push_row(1, word);
          stim.push_row(0, word);
          next_keys.push_back(word);
        end
        if (round == 9) begin
          stim.push_packet(0, SET_THRESHOLD, 8'd127);
        end
        /* verilator unroll_disable */
        for (int index = 0; index < 4; index++) begin
          next_keys.push_back(pass_keys[$urandom_range(pass_keys.size() - 1)]);
        end
        next_keys.push_back(key0);
        if (hold_cycles > 0) begin
          wait_cycles(hold_cycles);
          fabric_mode = FABRIC_RANDOM;
        end
        check_drain_beside(ahead, count0, count1, reached);
      end
      if (!reached) begin
        fail($sformatf("round %0d of drain_beside did not reach its case in 3 passes", round));
      end
    end
    /* verilator unroll_disable */
    foreach (next_keys[index]) begin
      stim.push_row(index % 2, next_keys[index]);
    end
    drain_and_wait();
  endtask

  // MARKERS AND SINGLE-DOMAIN RESETS
  // Waits for the marker of a segment to be taken, and gives the segment up if it does not come
  task automatic wait_marker(int segment, int limit, string rule);
    int start;
    start = fabric_cycle;
    while (!segment_taken[segment] && !segment_lost[segment] && fabric_cycle - start < limit) begin
      @(negedge clk_fabric);
    end
    if (!segment_taken[segment] && !segment_lost[segment]) begin
      fail($sformatf("%s: no end-of-pass marker for segment %0d within %0d fabric cycles", rule, segment, limit));
      if (out_segment == segment) begin
        give_up_marker(segment);
      end
    end
  endtask

  // A pass of a few keys at a given level, decided before the caller goes on
  task automatic short_pass(int pass_level, int keys);
    stim.push_packet(0, SET_LEVEL, 8'(pass_level));
    stim.push_sync();
    stim.random_rows(keys, 0, 0);
    wait_lanes();
    wait_cycles(40);
  endtask

  // A drain while the fabric port is held, so that its marker waits in the output FIFO. Rows
  // offered behind the drain show whether the lanes open too early. Returns the segment that the
  // drain closed.
  task automatic drain_while_held(int lane, int cycles, output int segment);
    fabric_mode = FABRIC_HELD;
    segment = in_segment;
    drain(lane);
    stim.random_rows(20, 10, 0);
    wait_cycles(cycles);
  endtask

  task automatic expect_marker_at_port(string what);
    if (!(fab_valid && fab_data[169:168] == END_OF_PASS)) begin
      fail($sformatf("%s: no end-of-pass marker waits at the fabric port, so the case was not reached", what));
    end
  endtask

  // The lanes stay closed until the marker is taken, not only written into the FIFO
  task automatic marker_reset_barrier();
    int segment;
    int start;
    fabric_mode = FABRIC_ALWAYS;
    short_pass(1, 4);
    drain_while_held(0, SCAN_CYCLES + $urandom_range(200), segment);
    if (!fab_valid) begin
      fail("the fabric port shows no word after the drain of four keys, so the case was not reached");
    end
    start = fabric_cycle;
    fabric_mode = FABRIC_ALWAYS;
    wait_marker(segment, 200, "drain held at the fabric port");
    if (segment_taken[segment] && fabric_cycle - start > FIFO_WORDS + 8) begin
      fail($sformatf("the marker of four keys left %0d fabric cycles after fab_ready rose, so it was not in the output FIFO while the port was held",
                     fabric_cycle - start));
    end
    drain_and_wait();

    // A drain with no pass open puts its marker straight into the output register
    drain_while_held(1, SCAN_CYCLES + $urandom_range(100), segment);
    expect_marker_at_port("drain with no pass open, held at the fabric port");
    fabric_mode = FABRIC_ALWAYS;
    wait_marker(segment, 40, "drain with no pass open, held at the fabric port");

    // A slow fabric port over a whole pass
    fabric_mode = FABRIC_RANDOM;
    fabric_percent = $urandom_range(30, 10);
    stim.random_rows(80, 20, 0);
    segment = in_segment;
    drain(0);
    stim.random_rows(40, 20, 0);
    wait_marker(segment, 4000, "drain with a slow fabric port");
    drain_and_wait();
    fabric_mode = FABRIC_ALWAYS;
  endtask

  // A fabric reset alone empties the FIFO while the marker of a drained pass waits there,
  // so that marker is written again, flagged and at its own level. The next pass, at another
  // level, must close unflagged.
  task automatic marker_reset_fabric_drained();
    int segment;
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      short_pass(2 - round % 2, round == 1 ? 40 : 4);
      fabric_mode = FABRIC_HELD;
      segment = in_segment;
      drain(round % 2);
      stim.push_packet(0, SET_LEVEL, 8'd3);
      stim.push_sync();
      stim.random_rows(30, 10, 0);

      // With 40 keys the reset comes during the scan, before the marker is written
      wait_cycles(round == 1 ? 60 + $urandom_range(40) : SCAN_CYCLES + $urandom_range(150));
      fabric_mode = FABRIC_ALWAYS;
      fabric_reset($urandom_range(20, 2));
      wait_marker(segment, round == 1 ? 3 * SCAN_CYCLES : 100, "marker of a drained pass after a fabric reset alone");
      fabric_mode = FABRIC_RANDOM;
      fabric_percent = $urandom_range(90, 40);
      drain_and_wait();
    end

    // The marker of a drain with no pass open, held in the output register
    fabric_mode = FABRIC_ALWAYS;
    stim.push_packet(1, SET_LEVEL, 8'd1);
    stim.push_sync();
    drain_while_held(0, SCAN_CYCLES + $urandom_range(100), segment);
    expect_marker_at_port("drain with no pass open before a fabric reset");
    fabric_mode = FABRIC_ALWAYS;
    fabric_reset($urandom_range(12, 1));
    wait_marker(segment, 100, "marker of an empty pass after a fabric reset alone");
    stim.random_rows(60, 10, 0);
    drain_and_wait();
  endtask

  // A fabric reset alone inside an open pass flags that pass's marker and no later one
  task automatic marker_reset_fabric_open();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      fabric_mode = FABRIC_RANDOM;
      fabric_percent = $urandom_range(90, 50);
      stim.push_packet(0, SET_LEVEL, 8'd2);
      stim.push_packet(1, SET_THRESHOLD, round == 0 ? 8'd6 : 8'd127);
      stim.push_sync();
      stim.random_rows(300, 20, 0);
      wait_cycles($urandom_range(250, 60));
      fabric_reset($urandom_range(30, 2));
      drain_and_wait();
      stim.random_rows(80, 10, 0);
      drain_and_wait();
    end
  endtask

  // A core reset alone writes a marker of its own, flagged and at level 0, after the clearing
  // sweep. The port is held past the sweep, so the marker waits there and the lanes must stay
  // closed. Rows are offered across the reset, so the first cycle that shows ready transfers.
  task automatic marker_reset_core();
    int segment;

    // No pass open, and a level set for the next one, which the reset returns to 0
    wait_markers();
    stim.push_packet(0, SET_LEVEL, 8'd2);
    stim.push_sync();
    wait_lanes();
    wait_cycles(20);
    fabric_mode = FABRIC_HELD;
    core_reset($urandom_range(8, 2));
    segment = in_segment - 1;
    stim.random_rows(40, 10, 0);
    wait_cycles(SWEEP_CYCLES + 40 + $urandom_range(200));
    expect_marker_at_port("core reset alone with no pass open");
    fabric_mode = FABRIC_ALWAYS;
    wait_marker(segment, 40, "core reset alone with no pass open");
    drain_and_wait();

    // Mid-traffic, with spill rows on their way out
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      fabric_mode = FABRIC_RANDOM;
      fabric_percent = $urandom_range(90, 50);
      stim.push_packet(0, SET_LEVEL, 8'd3);
      stim.push_packet(1, SET_THRESHOLD, 8'd10);
      stim.push_sync();
      stim.random_rows(400, 20, 0);
      wait_cycles($urandom_range(150, 60));
      core_reset($urandom_range(6, 2));
      segment = in_segment - 1;
      stim.random_rows(100, 10, 0);
      wait_marker(segment, 1200, "core reset alone in an open pass");
      drain_and_wait();
    end

    // A spill row held in the output register leaves before the marker of the reset
    fabric_mode = FABRIC_ALWAYS;
    stim.push_packet(0, SET_THRESHOLD, 8'd0);
    stim.push_sync();
    stim.random_rows(300, 0, 0);
    wait_cycles(80);
    fabric_mode = FABRIC_HELD;
    wait_cycles(40);
    if (!fab_valid) begin
      fail("no spill row waits at the held fabric port, so the case was not reached");
    end
    core_reset(3);
    segment = in_segment - 1;
    wait_cycles(SWEEP_CYCLES + 40 + $urandom_range(100));
    fabric_mode = FABRIC_ALWAYS;
    wait_marker(segment, 60, "core reset alone with a word in the output register");
    stim.random_rows(60, 10, 0);
    drain_and_wait();

    // The marker of a drained pass held in the output register leaves first
    drain_while_held(1, SCAN_CYCLES, segment);
    expect_marker_at_port("marker in the output register before a core reset");
    core_reset(4);
    segment = in_segment - 1;
    wait_cycles(SWEEP_CYCLES + 40 + $urandom_range(100));
    fabric_mode = FABRIC_ALWAYS;
    wait_marker(segment, 60, "core reset alone with a marker in the output register");
    drain_and_wait();
  endtask

  // Resets of both domains together write no marker and flag nothing. A short fabric reset inside
  // a core reset is together with it in functional mode, and in test mode only across a core edge.
  task automatic marker_reset_both();
    int segment;

    // Mid-traffic, released in either order
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      fabric_mode = FABRIC_RANDOM;
      fabric_percent = $urandom_range(90, 50);
      stim.push_packet(0, SET_LEVEL, 8'd1);
      stim.push_packet(1, SET_THRESHOLD, 8'd8);
      stim.push_sync();
      stim.random_rows(300, 20, 0);
      wait_cycles($urandom_range(120, 50));
      both_reset($urandom_range(10, 2), $urandom_range(10, 2));
      stim.random_rows(100, 10, 0);
      wait_ready();
      wait_lanes();
      wait_cycles(200);
      drain_and_wait();
    end

    // A marker waiting in the FIFO is lost with it
    fabric_mode = FABRIC_ALWAYS;
    short_pass(3, 4);
    drain_while_held(0, SCAN_CYCLES, segment);
    both_reset($urandom_range(6, 2), $urandom_range(6, 2));
    fabric_mode = FABRIC_ALWAYS;
    wait_ready();
    wait_lanes();
    wait_cycles(200);
    drain_and_wait();

    // A short fabric reset inside a core reset, in test mode and in functional mode
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      fabric_mode = FABRIC_RANDOM;
      fabric_percent = $urandom_range(90, 50);
      stim.push_packet(0, SET_LEVEL, 8'(1 + round % 3));
      stim.push_sync();
      stim.random_rows(200, 20, 0);
      wait_cycles($urandom_range(100, 40));
      case (round)
        0: core_reset_fabric_pulse(1, 0, 0, $urandom_range(4, 1), segment);
        1: core_reset_fabric_pulse(1, 0, $urandom_range(3, 1), $urandom_range(4, 1), segment);
        2: core_reset_fabric_pulse(1, 1, $urandom_range(3, 1), $urandom_range(4, 1), segment);
        default: core_reset_fabric_pulse(0, 0, $urandom_range(3), $urandom_range(4, 1), segment);
      endcase
      stim.random_rows(60, 10, 0);
      if (segment >= 0) begin
        wait_marker(segment, 2 * SCAN_CYCLES, "core reset alone with a fabric reset pulse between two core edges in test mode");
      end
      wait_ready();
      wait_lanes();
      wait_cycles(300);
      drain_and_wait();
    end
  endtask

  // Next rising edge of clk_fabric at or after a given time
  function automatic real fabric_edge_after(real when);
    return FABRIC_PHASE_NS + fabric_period_ns / 2.0
           + $ceil((when - FABRIC_PHASE_NS - fabric_period_ns / 2.0) / fabric_period_ns) * fabric_period_ns;
  endfunction

  // A core reset with a fabric reset pulse inside it. Counting core edges from the one before
  // rst_core_n falls, the pulse lies between core edges pulse_edge and pulse_edge + 1 and holds one
  // fabric edge (at pulse_edge 0 both pins fall at one instant), or with across set it holds core
  // edge pulse_edge and two fabric edges. In functional mode a reset counts as asserted until the
  // second core edge after its pin rises, so the two resets overlap and are together. In test mode
  // a reset counts only at the core edges at which its pin is low, so they are together only across
  // a core edge. Otherwise the core domain does not see the pulse, the core reset is alone, and
  // segment returns the segment of its aborted marker (else -1).
  task automatic core_reset_fabric_pulse(bit in_test_mode, bit across, int pulse_edge, int edges_after, output int segment);
    bit both_domains;
    string mode_name;
    string outcome;
    real start;
    real first_edge;
    real fall;
    real rise;
    both_domains = !in_test_mode || across;
    if (across && pulse_edge < 1) begin
      pulse_edge = 1;
    end
    @(negedge clk_core);
    test_mode = in_test_mode;
    wait_cycles(2);

    // A core edge from which the pulse fits, with no pin moving within 0.1 ns of a clock edge
    do begin
      @(posedge clk_core);
      start = $realtime + pulse_edge * core_period_ns;
      if (across) begin
        first_edge = fabric_edge_after(start - 0.8);
        fall = first_edge - 0.15;
        rise = first_edge + fabric_period_ns + 0.15;
      end else begin
        first_edge = fabric_edge_after(start + 0.25);
        fall = pulse_edge == 0 ? start + 0.1 : first_edge - 0.15;
        rise = first_edge + 0.15;
      end
    end while (across ? first_edge > start - 0.2 : first_edge > start + core_period_ns - 0.3);

    // Core pin
    #0.1;
    rst_core_n = 1'b0;
    core_in_reset = 1;
    core_reset_moved = 1;
    held_at_core_reset = fab_valid && !fabric_in_reset;
    held_word_at_core_reset = fab_data;
    last_reset_both = both_domains;
    #0.001;
    if (row0_ready || row1_ready) begin
      fail("row ready just after rst_core_n was asserted");
    end
    lose_core_state();
    segment = -1;
    if (!both_domains) begin
      close_for_core_reset();
      segment = in_segment - 1;
    end

    // Fabric pulse. It empties the output register, so no word of the lost passes may follow.
    if (fall > $realtime) begin
      #(fall - $realtime);
    end
    rst_fabric_n = 1'b0;
    fabric_in_reset = 1;
    fabric_reset_moved = 1;
    held_at_core_reset = 0;
    lost_window_end = fabric_cycle;
    lost_late_words = 1;
    #0.001;
    if (fab_valid) begin
      fail("fab_valid just after rst_fabric_n was asserted");
    end
    fabric_low_core_edges = 0;
    both_low_core_edges = 0;
    fabric_low_fabric_edges = 0;
    #(rise - $realtime);
    rst_fabric_n = 1'b1;
    fabric_in_reset = 0;
    fabric_reset_moved = 1;
    fabric_release_time = $realtime;
    fabric_first_word_time = -1.0;
    mode_name = in_test_mode ? "test" : "functional";
    outcome = both_domains ? "a reset of both domains together" : "a core reset alone";
    $display("%s mode: rst_fabric_n low from %0.3f to %0.3f ns inside a core reset, over %0d core edges and %0d fabric edges: %s",
             mode_name, fall, rise, fabric_low_core_edges, fabric_low_fabric_edges, outcome);
    if (fabric_low_core_edges != (across ? 1 : 0) || both_low_core_edges != fabric_low_core_edges || fabric_low_fabric_edges == 0) begin
      fail($sformatf("the fabric reset pulse held %0d core edges (%0d with rst_core_n low) and %0d fabric edges, so the case was not reached",
                     fabric_low_core_edges, both_low_core_edges, fabric_low_fabric_edges));
    end

    repeat (edges_after) @(posedge clk_core);
    #(core_period_ns * reset_phase());
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_reset_moved = 1;
    core_release_cycle = core_cycle;
    core_sweep_check = 1;
    wait_cycles(4);
    test_mode = 1'b0;
  endtask

  task automatic test_marker_reset();
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    fabric_mode = FABRIC_ALWAYS;
    wait_ready();
    if (part == "all" || part == "a") begin
      marker_reset_barrier();
    end
    if (part == "all" || part == "b") begin
      marker_reset_fabric_drained();
    end
    if (part == "all" || part == "c") begin
      marker_reset_fabric_open();
    end
    if (part == "all" || part == "d") begin
      marker_reset_core();
    end
    if (part == "all" || part == "e") begin
      marker_reset_both();
    end
  endtask

  // OUTPUT FIFO RESETS
  // True when a pin moving at the given time would come within margin of an edge of either clock
  function automatic bit near_edge(real when, real margin);
    real core_phase;
    real fabric_phase;
    core_phase = when - core_edge_time - $floor((when - core_edge_time) / core_edge_step) * core_edge_step;
    fabric_phase = fabric_edge_after(when) - when;
    return core_phase < margin || core_edge_step - core_phase < margin
           || fabric_phase < margin || fabric_period_ns - fabric_phase < margin;
  endfunction

  // A closed pass whose words have all been taken, then idle core cycles, so that the output FIFO
  // and the output register are empty when a reset comes
  task automatic pass_taken(int rows, int idle_low, int idle_high);
    fabric_mode = FABRIC_ALWAYS;
    stim.random_rows(rows, 10, 0);
    drain_and_wait();
    wait_cycles($urandom_range(idle_high, idle_low));
    if (fab_valid) begin
      fail("fab_valid after every word of the pass was taken, so the output FIFO was not empty and the case was not reached");
    end
  endtask

  // In test mode rst_fabric_n falls 50 ps after a core edge and rises 50 ps before the next, over
  // one fabric edge. The core domain does not see it, so it flags nothing.
  task automatic fabric_pulse_between_core_edges();
    real start;
    real first_edge;
    do begin
      @(posedge clk_core);
      start = $realtime;
      first_edge = fabric_edge_after(start + 0.05);
    end while (first_edge < start + 0.15 || first_edge > start + core_edge_step - 0.15);
    #0.05;
    fabric_pin_low(0);
    fabric_low_core_edges = 0;
    fabric_low_fabric_edges = 0;
    #(start + core_edge_step - 0.05 - $realtime);
    fabric_pin_high();
    $display("test mode: rst_fabric_n low from %0.3f to %0.3f ns, over %0d core edges and %0d fabric edges",
             start + 0.05, $realtime, fabric_low_core_edges, fabric_low_fabric_edges);
    if (fabric_low_core_edges != 0 || fabric_low_fabric_edges != 1) begin
      fail($sformatf("the fabric reset pulse held %0d core edges and %0d fabric edges, so the case was not reached",
                     fabric_low_core_edges, fabric_low_fabric_edges));
    end
  endtask

  // Waits until shortly after a core edge, so that the core domain meets the reset as late as it
  // can, at a time from which pins moving at the given delays all keep 30 ps from every clock edge.
  task automatic wait_clear_of_edges(real delays [$]);
    real when;
    bit near;
    @(posedge clk_core);
    when = $realtime + 0.05 + $urandom_range(200) / 1000.0;
    do begin
      near = 0;
      /* verilator unroll_disable */
      foreach (delays[index]) begin
        near |= near_edge(when + delays[index], 0.03);
      end
      if (near) begin
        when += 0.037;
      end
    end while (near);
    #(when - $realtime);
  endtask

  task automatic fabric_pulse(real width);
    wait_clear_of_edges('{0.0, width});
    fabric_pin_low(1);
    #(width - 0.001);
    fabric_pin_high();
  endtask

  task automatic core_pulse(real width);
    wait_clear_of_edges('{0.0, width});
    core_pin_low();
    #(width - 0.001);
    core_pin_high();
  endtask

  // rst_fabric_n low inside a core reset pulse, a reset of both domains in functional mode
  task automatic both_pulse(real core_width, real fabric_start, real fabric_width);
    wait_clear_of_edges('{0.0, fabric_start, fabric_start + fabric_width, core_width});
    rst_core_n = 1'b0;
    core_in_reset = 1;
    core_reset_moved = 1;
    held_at_core_reset = 0;
    last_reset_both = 1;
    #0.001;
    if (row0_ready || row1_ready) begin
      fail("row ready just after rst_core_n was asserted");
    end
    lose_core_state();
    #(fabric_start - 0.001);
    rst_fabric_n = 1'b0;
    fabric_in_reset = 1;
    fabric_reset_moved = 1;
    lost_window_end = fabric_cycle;
    lost_late_words = 1;
    #0.001;
    if (fab_valid) begin
      fail("fab_valid just after rst_fabric_n was asserted");
    end
    #(fabric_width - 0.001);
    fabric_pin_high();
    #(core_width - fabric_start - fabric_width);
    core_pin_high();
  endtask

  // Test mode from power-up. A fabric reset pulse that no core edge sees comes while the output
  // FIFO is empty, so nothing may leave the port until new rows are given.
  task automatic test_fifo_reset_test_mode();
    fabric_mode = FABRIC_ALWAYS;
    if (!test_mode) begin
      fail("test_mode is 0, so the case was not reached");
    end
    wait_ready();
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      pass_taken(100, 50, 100);
      fabric_pulse_between_core_edges();
      wait_cycles(100);
    end
    stim.random_rows(40, 10, 0);
    drain_and_wait();
  endtask

  // Resets that come while the output FIFO is empty, or during a drain, with a core clock much
  // slower than the fabric clock. Nothing the host took may leave again.
  task automatic test_fifo_reset_slow_core();
    string part;
    int segment;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    if (core_period_ns < 4.0) begin
      fail($sformatf("+test=fifo_reset_slow_core runs with +period_ns=4.321, not %0.3f, so the case was not reached", core_period_ns));
    end
    fabric_mode = FABRIC_ALWAYS;
    wait_ready();

    // Fabric reset alone after a pass that was taken, 293 ps and then of any width to 2 ns
    if (part == "all" || part == "a") begin
      /* verilator unroll_disable */
      for (int round = 0; round < 2; round++) begin
        pass_taken(60, 20, 40);
        fabric_pulse(round == 0 ? 0.293 : $urandom_range(2000, 20) / 1000.0);
        wait_cycles(60);
      end
      stim.random_rows(40, 10, 0);
      drain_and_wait();
    end

    // Reset of both domains after a pass that was taken
    if (part == "all" || part == "b") begin
      pass_taken(60, 20, 40);
      both_pulse(0.718, 0.2 + $urandom_range(400) / 1000.0, 0.094);
      wait_ready();
      wait_cycles(20);
      stim.random_rows(40, 10, 0);
      drain_and_wait();
    end

    // Core reset alone during a drain that the fabric takes slowly
    if (part == "all" || part == "c") begin
      fabric_mode = FABRIC_RANDOM;
      fabric_percent = 30;
      stim.push_packet(0, SET_THRESHOLD, 8'd127);
      stim.push_sync();
      stim.random_rows(300, 10, 0);
      drain(0);
      wait_lanes();
      while (segment_delivered[in_segment - 1] < 20) begin
        @(negedge clk_fabric);
      end
      core_pulse($urandom_range(1900, 300) / 1000.0);
      segment = in_segment - 1;
      wait_marker(segment, 4000, "core reset alone during a drain");
      stim.random_rows(40, 10, 0);
      drain_and_wait();
    end
  endtask

  // HASH SELF CHECK
  task automatic check_hash();
    logic [47:0] value;
    int count;
    if (stim.hash_matrix[0] != 48'h5D45_4620_9181 || stim.hash_matrix[1] != 48'h8171_5908_F76A || stim.hash_matrix[127] != 48'hDF7C_88DF_DC10
        || stim.hash48(128'h0123456789ABCDEF0123456789ABCDEF) != 48'hE304_76FF_C6CA) begin
      fail("the bench's hash does not give the reference values of the interface");
    end
    /* verilator unroll_disable */
    for (int index = 0; index < 128; index++) begin
      hash_memory[index] = '1;
    end
    $readmemh("tests/cases/hash_vectors.hex", hash_memory);
    count = 0;
    /* verilator unroll_disable */
    for (int index = 0; index < 128; index++) begin
      if (hash_memory[index] != '1) begin
        count++;
        value = stim.hash48(hash_memory[index][175:48]);
        if (value != hash_memory[index][47:0]) begin
          fail($sformatf("hash of %h is %h, the reference model gives %h", hash_memory[index][175:48], value, hash_memory[index][47:0]));
        end
      end
    end
    if (count < 64) begin
      fail($sformatf("tests/cases/hash_vectors.hex holds %0d vectors, not 64", count));
    end
  endtask

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period_ns)) begin
      fabric_period_ns = 1.0;
    end
    #(FABRIC_PHASE_NS);
    forever begin
      #(fabric_period_ns / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // MAIN
  initial begin
    finished = 0;
    errors = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    core_in_reset = 0;
    fabric_in_reset = 0;
    row0_valid = 1'b0;
    row0_cfg = 1'b0;
    row0_key = '0;
    row0_ptr = '0;
    row1_valid = 1'b0;
    row1_cfg = 1'b0;
    row1_key = '0;
    row1_ptr = '0;
    fab_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    level = 0;
    threshold = DEFAULT_THRESHOLD;
    pass_open = 0;
    out_segment = 0;
    markers_seen = 0;
    taken_core_cycle = 0;
    taken_time = 0.0;
    edges_since_take = 0;
    drain_held_packet = 0;
    held_at_core_reset = 0;
    held_word_at_core_reset = '0;
    fabric_low_core_edges = 0;
    both_low_core_edges = 0;
    fabric_low_fabric_edges = 0;
    last_reset_both = 1;
    words_seen = 0;
    lost_low = 0;
    lost_high = -1;
    lost_window_end = 0;
    lost_late_words = 0;
    last_word_time = 0.0;
    last_marker = '0;
    last_marker_cycle = 0;
    core_edge_time = 0.0;
    core_edge_step = 1.111;
    rows_accepted = 0;
    settles = 0;
    exact_keys = 0;
    loose_keys = 0;
    scenario_words = 0;
    packets_accepted = 0;
    freeze_seen = 0;
    first_accept_cycle = 0;
    freeze_cycle = 0;
    rows_before_freeze = 0;
    rows_this_cycle = 0;
    barrier_check = 0;
    drain_waiting = 0;
    drain_segment = 0;
    core_release_cycle = 0;
    core_sweep_check = 0;
    ready_latency = 0;
    fabric_release_time = 0.0;
    fabric_first_word_time = 0.0;
    quiet_cycles = 0;
    settled_now = 0;
    progress_cycle = 0;
    fabric_mode = FABRIC_ALWAYS;
    fabric_percent = 100;
    fabric_burst = 0;
    fabric_pulses = 0;
    hold_valid = 0;
    hold_data = '0;
    ready_between = '0;
    valid_between = 0;
    data_between = '0;
    core_reset_moved = 1;
    fabric_reset_moved = 1;
    drive_fabric_ready = 0;
    scenario_active = 0;
    scenario_next_expect = 0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 2; lane++) begin
      lane_offering[lane] = 0;
      lane_delay[lane] = 0;
      lane_accepted[lane] = 0;
      lane_ready_cycle[lane] = 0;
      lane_offer[lane] = '0;
      drive_offer[lane] = '0;
      drive_valid[lane] = 0;
      lane_shown[lane] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stim = new($urandom);
    open_segment();
    check_hash();
    test_mode = test_name == "fifo_reset_test_mode";

    // Both domains in reset together. The pins fall after time 0, so that a simulation that
    // starts with them low still sees the asynchronous assertion.
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_in_reset = 1;
    fabric_in_reset = 1;
    core_reset_moved = 1;
    fabric_reset_moved = 1;
    repeat (10) @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_fabric_n = 1'b1;
    fabric_in_reset = 0;
    fabric_reset_moved = 1;

    // In test mode the pins act directly, so both rise at one instant
    if (!test_mode) begin
      #(core_period_ns * 0.4);
    end
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_reset_moved = 1;
    core_release_cycle = core_cycle;
    core_sweep_check = 1;

    case (test_name)
      "workload": test_workload();
      "dups": test_dups();
      "spill": test_spill();
      "backpressure": test_backpressure();
      "config": test_config();
      "directed": test_directed();
      "hazard": test_hazard();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "random": test_random();
      "drain_beside": test_drain_beside();
      "marker_reset": test_marker_reset();
      "fifo_reset_test_mode": test_fifo_reset_test_mode();
      "fifo_reset_slow_core": test_fifo_reset_slow_core();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase

    // Nothing may follow the last marker
    wait_cycles(300);
    if (stim.search_failed) begin
      fail("the bench could not find a key with the fields that a test asked for");
    end
    if (out_segment != in_segment) begin
      fail($sformatf("%0d end-of-pass markers missing at the end", in_segment - out_segment));
    end
    $display("+test=%s: %0d rows and %0d packets accepted, %0d words and %0d markers left in %0d core cycles",
             test_name, rows_accepted, packets_accepted, words_seen, markers_seen, core_cycle);
    $display("+test=%s: %0d keys judged exactly, %0d within bounds, %0d settled points, %0d words matched to the reference model",
             test_name, exact_keys, loose_keys, settles, scenario_words);
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in +test=%s", errors, test_name);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 400000;
    end
    #(1.0 * limit * 1.111);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL watchdog: +test=%s did not finish within %0d core cycles", test_name, limit);
      $finish;
    end
  end

endmodule
