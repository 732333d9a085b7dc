// Probe pipeline of the bank, from issue to the registered decision.
module dedup_probe_engine #(
  parameter int ENTRIES = 8
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              row_valid,           // head of the input queue
  input  logic [127:0]      row_key,
  input  logic [31:0]       row_ptr,
  input  logic [8:0]        row_slot,            // {partition, offset}
  input  logic [1:0]        row_level,
  input  logic              accept_enable,
  output logic              row_taken,

  input  logic [7:0]        frozen,

  output logic              read_valid,          // probe read in this cycle
  output logic [8:0]        read_slot,
  input  logic [1:0][127:0] read_key,            // per pair, from the read of the previous cycle
  input  logic [1:0]        read_occupied,

  output logic [1:0]        write_valid,         // pending inserts, per pair
  output logic [1:0][7:0]   write_address,
  output logic [1:0][127:0] write_key,
  output logic [1:0][31:0]  write_pointer,

  output logic              spill_valid,
  output logic [166:0]      spill_word,          // {kind, level, partition, pointer, key}
  input  logic              spill_accept,

  output logic              insert_valid,        // decision register
  output logic [2:0]        insert_partition,
  output logic [7:0]        region_pending,
  output logic              all_free
);

  typedef logic [ENTRIES-1:0] entry_mask_t;

  localparam logic [1:0] KIND_SPILL = 2'd1;

  logic [127:0]      entry_key [ENTRIES];
  logic [31:0]       entry_ptr [ENTRIES];
  logic [1:0]        entry_level [ENTRIES];

  entry_mask_t       load_entry;
  logic              issue_valid;
  entry_mask_t       issue_entry;
  logic [8:0]        issue_slot;
  logic [5:0]        issue_probes;
  logic [1:0][ENTRIES-1:0] write_entry;
  entry_mask_t       spill_entry;
  logic [2:0]        spill_partition;

  logic              decide_valid;
  entry_mask_t       decide_entry;
  logic [8:0]        decide_slot;
  logic [5:0]        decide_probes;
  logic              decide_last;        // the 64th slot of the region
  logic [7:0]        decide_region;      // one-hot partition
  logic [127:0]      decide_key;
  logic [127:0]      issue_key;
  logic              decide_clock;

  entry_mask_t [3:0] forward_select;   // one copy per 32-bit key slice
  logic              forward_pending;
  logic              forward_decided;
  logic              forward_hit;
  logic [127:0]      forward_key;
  logic              forward_equal;
  logic [1:0]        read_equal;
  logic              occupied;
  logic              key_equal;
  logic              frozen_now;

  entry_mask_t       decided_entry;
  logic              decided_drop;
  logic              decided_insert;
  logic              decided_reprobe;
  logic              decided_spill;
  logic [8:0]        decided_next_slot;
  logic [5:0]        decided_next_probes;

  // ENTRY TABLE
  dedup_hazard_table #(
    .ENTRIES (ENTRIES)
  ) u_hazard_table (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .incoming_valid      (row_valid),
    .incoming_slot       (row_slot),
    .accept_enable       (accept_enable),
    .load                (row_taken),
    .load_entry          (load_entry),
    .issue_valid         (issue_valid),
    .issue_entry         (issue_entry),
    .issue_slot          (issue_slot),
    .issue_probes        (issue_probes),
    .decide_entry        (decide_entry),
    .forward_select      (forward_select),
    .forward_pending     (forward_pending),
    .forward_decided     (forward_decided),
    .decided_entry       (decided_entry),
    .decided_drop        (decided_drop),
    .decided_insert      (decided_insert),
    .decided_reprobe     (decided_reprobe),
    .decided_spill       (decided_spill),
    .decided_next_slot   (decided_next_slot),
    .decided_next_probes (decided_next_probes),
    .write_valid         (write_valid),
    .write_entry         (write_entry),
    .write_address       (write_address),
    .spill_valid         (spill_valid),
    .spill_entry         (spill_entry),
    .spill_partition     (spill_partition),
    .spill_accept        (spill_accept),
    .region_pending      (region_pending),
    .all_free            (all_free)
  );

  // ROW PAYLOAD
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic         entry_clock;
    logic [127:0] key;
    logic [31:0]  pointer;
    logic [1:0]   level;

    dedup_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_entry[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      key <= row_key;
      pointer <= row_ptr;
      level <= row_level;
    end

    assign entry_key[j] = key;
    assign entry_ptr[j] = pointer;
    assign entry_level[j] = level;
  end

  // ISSUE
  assign read_valid = issue_valid;
  assign read_slot = issue_slot;

  always_comb begin
    issue_key = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      issue_key = issue_key | (entry_key[j] & {128{issue_entry[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
      decide_entry <= '0;
      decide_slot <= '0;
      decide_probes <= '0;
      decide_last <= 1'b0;
      decide_region <= '0;
    end else begin
      decide_valid <= issue_valid;
      decide_entry <= issue_entry;
      decide_slot <= issue_slot;
      decide_probes <= issue_probes;
      decide_last <= &issue_probes;
      decide_region <= 8'(1) << issue_slot[8:6];
    end
  end

  dedup_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    decide_key <= issue_key;
  end

  // DECIDE
  // Only the macro data is late. The forwarded key is compared from flops, each pair's read
  // data has its own compare at its macro, and the registered selects pick the result. Only the
  // probe decided in the previous cycle is qualified here, by its insert.
  assign forward_hit = forward_pending | (forward_decided & decided_insert);

  // One process a slice, so that the slice index is a constant: Icarus rejects a select of
  // forward_select by a loop variable inside a replication.
  for (genvar c = 0; c < 4; c++) begin : g_forward_slice
    logic [31:0] slice_key;
    always_comb begin
      slice_key = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        slice_key = slice_key | (entry_key[j][32*c +: 32] & {32{forward_select[c][j]}});
      end
    end
    assign forward_key[32*c +: 32] = slice_key;
  end

  assign forward_equal = forward_key == decide_key;
  assign read_equal[0] = read_key[0] == decide_key;
  assign read_equal[1] = read_key[1] == decide_key;
  assign occupied = forward_hit | (decide_slot[0] ? read_occupied[1] : read_occupied[0]);

  // The result is picked with gates rather than a select of the three comparisons, because
  // synthesis shares equal-width comparators behind a select, which would put a 128-bit operand
  // select, and the late forward_hit, ahead of a single comparator.
  assign key_equal = (forward_hit & forward_equal)
                     | (~forward_hit & decide_slot[0] & read_equal[1])
                     | (~forward_hit & ~decide_slot[0] & read_equal[0]);
  assign frozen_now = |(decide_region & frozen);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decided_entry <= '0;
      decided_drop <= 1'b0;
      decided_insert <= 1'b0;
      decided_reprobe <= 1'b0;
      decided_spill <= 1'b0;
      decided_next_slot <= '0;
      decided_next_probes <= '0;
    end else begin
      decided_entry <= decide_entry;
      decided_drop <= decide_valid & occupied & key_equal;
      decided_insert <= decide_valid & ~occupied & ~frozen_now;
      decided_reprobe <= decide_valid & occupied & ~key_equal & ~decide_last;
      decided_spill <= decide_valid & ((~occupied & frozen_now) | (occupied & ~key_equal & decide_last));
      decided_next_slot <= {decide_slot[8:6], decide_slot[5:0] + 6'd1};
      decided_next_probes <= decide_probes + 6'd1;
    end
  end

  assign insert_valid = decided_insert;
  assign insert_partition = decided_next_slot[8:6];

  // PENDING WRITE DATA
  for (genvar p = 0; p < 2; p++) begin : g_pair
    always_comb begin
      write_key[p] = '0;
      write_pointer[p] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        write_key[p] = write_key[p] | (entry_key[j] & {128{write_entry[p][j]}});
        write_pointer[p] = write_pointer[p] | (entry_ptr[j] & {32{write_entry[p][j]}});
      end
    end
  end

  // SPILL ROW
  always_comb begin
    logic [127:0] key;
    logic [31:0]  pointer;
    logic [1:0]   level;

    key = '0;
    pointer = '0;
    level = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      key = key | (entry_key[j] & {128{spill_entry[j]}});
      pointer = pointer | (entry_ptr[j] & {32{spill_entry[j]}});
      level = level | (entry_level[j] & {2{spill_entry[j]}});
    end
    spill_word = {KIND_SPILL, level, spill_partition, pointer, key};
  end

endmodule
