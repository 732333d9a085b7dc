// Top of the deduplication unit: lanes, hash, crossbar, spill control, merge, FIFO and eight banks.
module dedup_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  input  logic         row0_valid,
  input  logic         row0_cfg,
  input  logic [127:0] row0_key,
  input  logic [31:0]  row0_ptr,
  output logic         row0_ready,

  input  logic         row1_valid,
  input  logic         row1_cfg,
  input  logic [127:0] row1_key,
  input  logic [31:0]  row1_ptr,
  output logic         row1_ready,

  output logic         fab_valid,
  output logic [169:0] fab_data,
  input  logic         fab_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 8 and 9 are the top's own flops, which the flow stitches after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  logic core_reset_n;
  logic fabric_reset_n;
  logic fabric_reset_core_n;
  logic core_reset_fabric_n;

  logic [1:0]        packet_accept;
  logic              packet_done;
  logic              sweep_done;
  logic [1:0]        ingress_valid;
  logic [1:0]        ingress_cfg;
  logic [1:0][127:0] ingress_key;
  logic [1:0][31:0]  ingress_ptr;
  logic [1:0]        ingress_ready;
  logic [1:0]        ingress_busy;

  logic [1:0]        head_valid;
  logic [1:0]        head_cfg;
  logic [1:0][127:0] head_key;
  logic [1:0][31:0]  head_ptr;
  logic [1:0][1:0]   head_level;
  logic [1:0][7:0]   head_bank;
  logic [1:0][2:0]   head_partition;
  logic [1:0][5:0]   head_offset;
  logic [1:0]        head_ready;
  logic [1:0]        lane_grant;
  logic [1:0]        lane_take;
  logic              crossbar_busy;
  logic              credits_full;

  logic [7:0]        bank_in_valid;
  logic [7:0][127:0] bank_in_key;
  logic [7:0][31:0]  bank_in_ptr;
  logic [7:0][2:0]   bank_in_partition;
  logic [7:0][5:0]   bank_in_offset;
  logic [7:0][1:0]   bank_in_level;
  logic [7:0]        bank_in_credit;
  logic [7:0]        bank_out_valid;
  logic [7:0][1:0]   bank_out_kind;
  logic [7:0][127:0] bank_out_key;
  logic [7:0][31:0]  bank_out_ptr;
  logic [7:0][2:0]   bank_out_partition;
  logic [7:0][1:0]   bank_out_level;
  logic [7:0]        bank_out_credit;
  logic [7:0]        bank_idle;
  logic [7:0][7:0]   bank_frozen_echo;
  logic [7:0][7:0]   bank_freeze_request;
  logic [7:0]        bank_drain_done;

  logic [7:0]   frozen_map;
  logic [6:0]   threshold;
  logic [1:0]   level;
  logic         drain;
  logic         ends_passed;
  logic         clear_ends;
  logic         control_valid;
  logic [169:0] control_word;
  logic         control_taken;
  logic [3:0]   fifo_read_count;
  logic         marker_taken;
  logic         fifo_hold;
  logic         fifo_write;
  logic [169:0] fifo_data;

  // RESETS
  dedup_reset_synchronizer u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  dedup_reset_synchronizer u_fabric_reset (
    .clk         (clk_fabric),
    .reset_in_n  (rst_fabric_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_n)
  );

  dedup_reset_synchronizer u_fabric_reset_core (
    .clk         (clk_core),
    .reset_in_n  (rst_fabric_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_core_n)
  );

  dedup_reset_synchronizer u_core_reset_fabric (
    .clk         (clk_fabric),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_fabric_n)
  );

  // LANES
  dedup_ingress #(
    .SECOND_LANE (1'b0)
  ) u_ingress0 (
    .clk                 (clk_core),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .row_valid           (row0_valid),
    .row_cfg             (row0_cfg),
    .row_key             (row0_key),
    .row_ptr             (row0_ptr),
    .row_ready           (row0_ready),
    .packet_accept       (packet_accept[0]),
    .other_packet_accept (packet_accept[1]),
    .packet_done         (packet_done),
    .sweep_done          (sweep_done),
    .out_valid           (ingress_valid[0]),
    .out_cfg             (ingress_cfg[0]),
    .out_key             (ingress_key[0]),
    .out_ptr             (ingress_ptr[0]),
    .out_ready           (ingress_ready[0]),
    .busy                (ingress_busy[0])
  );

  dedup_ingress #(
    .SECOND_LANE (1'b1)
  ) u_ingress1 (
    .clk                 (clk_core),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .row_valid           (row1_valid),
    .row_cfg             (row1_cfg),
    .row_key             (row1_key),
    .row_ptr             (row1_ptr),
    .row_ready           (row1_ready),
    .packet_accept       (packet_accept[1]),
    .other_packet_accept (packet_accept[0]),
    .packet_done         (packet_done),
    .sweep_done          (sweep_done),
    .out_valid           (ingress_valid[1]),
    .out_cfg             (ingress_cfg[1]),
    .out_key             (ingress_key[1]),
    .out_ptr             (ingress_ptr[1]),
    .out_ready           (ingress_ready[1]),
    .busy                (ingress_busy[1])
  );

  dedup_hash u_hash0 (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .level         (level),
    .in_valid      (ingress_valid[0]),
    .in_cfg        (ingress_cfg[0]),
    .in_key        (ingress_key[0]),
    .in_ptr        (ingress_ptr[0]),
    .in_ready      (ingress_ready[0]),
    .out_valid     (head_valid[0]),
    .out_cfg       (head_cfg[0]),
    .out_key       (head_key[0]),
    .out_ptr       (head_ptr[0]),
    .out_level     (head_level[0]),
    .out_bank      (head_bank[0]),
    .out_partition (head_partition[0]),
    .out_offset    (head_offset[0]),
    .out_ready     (head_ready[0])
  );

  dedup_hash u_hash1 (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .level         (level),
    .in_valid      (ingress_valid[1]),
    .in_cfg        (ingress_cfg[1]),
    .in_key        (ingress_key[1]),
    .in_ptr        (ingress_ptr[1]),
    .in_ready      (ingress_ready[1]),
    .out_valid     (head_valid[1]),
    .out_cfg       (head_cfg[1]),
    .out_key       (head_key[1]),
    .out_ptr       (head_ptr[1]),
    .out_level     (head_level[1]),
    .out_bank      (head_bank[1]),
    .out_partition (head_partition[1]),
    .out_offset    (head_offset[1]),
    .out_ready     (head_ready[1])
  );

  // A packet at a lane head goes to the spill controller, a row to the crossbar
  assign head_ready = lane_grant | lane_take;

  // CROSSBAR
  dedup_crossbar u_crossbar (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .lane_valid     (head_valid & ~head_cfg),
    .lane_bank      (head_bank),
    .lane_key       (head_key),
    .lane_ptr       (head_ptr),
    .lane_partition (head_partition),
    .lane_offset    (head_offset),
    .lane_level     (head_level),
    .lane_grant     (lane_grant),
    .bank_valid     (bank_in_valid),
    .bank_key       (bank_in_key),
    .bank_ptr       (bank_in_ptr),
    .bank_partition (bank_in_partition),
    .bank_offset    (bank_in_offset),
    .bank_level     (bank_in_level),
    .bank_credit    (bank_in_credit),
    .busy           (crossbar_busy),
    .credits_full   (credits_full)
  );

  // SPILL CONTROL
  dedup_spill_control u_spill_control (
    .clk                 (clk_core),
    .reset_n             (core_reset_n),
    .fabric_reset_n      (fabric_reset_core_n),
    .lane0_packet        (head_valid[0] & head_cfg[0]),
    .lane0_key           (head_key[0]),
    .lane0_ptr           (head_ptr[0]),
    .lane0_take          (lane_take[0]),
    .lane1_packet        (head_valid[1] & head_cfg[1]),
    .lane1_key           (head_key[1]),
    .lane1_ptr           (head_ptr[1]),
    .lane1_take          (lane_take[1]),
    .packet_done         (packet_done),
    .sweep_done          (sweep_done),
    .row_granted         (|lane_grant),
    .pipeline_busy       ((|ingress_busy) | (|head_valid) | crossbar_busy),
    .credits_full        (credits_full),
    .bank_idle           (bank_idle),
    .bank_frozen_echo    (bank_frozen_echo),
    .bank_freeze_request (bank_freeze_request),
    .bank_drain_done     (bank_drain_done),
    .frozen_map          (frozen_map),
    .threshold           (threshold),
    .level               (level),
    .drain               (drain),
    .ends_passed         (ends_passed),
    .clear_ends          (clear_ends),
    .control_valid       (control_valid),
    .control_word        (control_word),
    .control_taken       (control_taken),
    .port_marker_taken   (marker_taken)
  );

  // MERGE AND OUTPUT FIFO
  dedup_merge u_merge (
    .clk            (clk_core),
    .reset_n        (core_reset_n),
    .fabric_reset_n (fabric_reset_core_n),
    .scan_en        (scan_en),
    .bank_valid     (bank_out_valid),
    .bank_kind      (bank_out_kind),
    .bank_key       (bank_out_key),
    .bank_ptr       (bank_out_ptr),
    .bank_partition (bank_out_partition),
    .bank_level     (bank_out_level),
    .bank_credit    (bank_out_credit),
    .control_valid  (control_valid),
    .control_word   (control_word),
    .control_taken  (control_taken),
    .ends_passed    (ends_passed),
    .clear_ends     (clear_ends),
    .fifo_read_count (fifo_read_count),
    .fifo_hold      (fifo_hold),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data)
  );

  dedup_output_fifo u_output_fifo (
    .scan_en             (scan_en),
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .fabric_reset_core_n (fabric_reset_core_n),
    .write_valid         (fifo_write),
    .write_data          (fifo_data),
    .read_count_core     (fifo_read_count),
    .marker_taken_core   (marker_taken),
    .write_hold          (fifo_hold),
    .clk_fabric          (clk_fabric),
    .fabric_reset_n      (fabric_reset_n),
    .core_reset_fabric_n (core_reset_fabric_n),
    .fab_valid           (fab_valid),
    .fab_data            (fab_data),
    .fab_ready           (fab_ready)
  );

  // BANKS
  dedup_bank u_bank0 (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .in_valid           (bank_in_valid[0]),
    .in_key             (bank_in_key[0]),
    .in_ptr             (bank_in_ptr[0]),
    .in_partition       (bank_in_partition[0]),
    .in_offset          (bank_in_offset[0]),
    .in_level           (bank_in_level[0]),
    .in_credit          (bank_in_credit[0]),
    .out_valid          (bank_out_valid[0]),
    .out_kind           (bank_out_kind[0]),
    .out_key            (bank_out_key[0]),
    .out_ptr            (bank_out_ptr[0]),
    .out_partition      (bank_out_partition[0]),
    .out_level          (bank_out_level[0]),
    .out_credit         (bank_out_credit[0]),
    .ctl_frozen         (frozen_map),
    .ctl_threshold      (threshold),
    .ctl_level          (level),
    .ctl_drain          (drain),
    .ctl_freeze_request (bank_freeze_request[0]),
    .ctl_idle           (bank_idle[0]),
    .ctl_frozen_echo    (bank_frozen_echo[0]),
    .ctl_drain_done     (bank_drain_done[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0]),
    .scan_out           (scan_out[0])
  );

  dedup_bank u_bank1 (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .in_valid           (bank_in_valid[1]),
    .in_key             (bank_in_key[1]),
    .in_ptr             (bank_in_ptr[1]),
    .in_partition       (bank_in_partition[1]),
    .in_offset          (bank_in_offset[1]),
    .in_level           (bank_in_level[1]),
    .in_credit          (bank_in_credit[1]),
    .out_valid          (bank_out_valid[1]),
    .out_kind           (bank_out_kind[1]),
    .out_key            (bank_out_key[1]),
    .out_ptr            (bank_out_ptr[1]),
    .out_partition      (bank_out_partition[1]),
    .out_level          (bank_out_level[1]),
    .out_credit         (bank_out_credit[1]),
    .ctl_frozen         (frozen_map),
    .ctl_threshold      (threshold),
    .ctl_level          (level),
    .ctl_drain          (drain),
    .ctl_freeze_request (bank_freeze_request[1]),
    .ctl_idle           (bank_idle[1]),
    .ctl_frozen_echo    (bank_frozen_echo[1]),
    .ctl_drain_done     (bank_drain_done[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1]),
    .scan_out           (scan_out[1])
  );

  dedup_bank u_bank2 (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .in_valid           (bank_in_valid[2]),
    .in_key             (bank_in_key[2]),
    .in_ptr             (bank_in_ptr[2]),
    .in_partition       (bank_in_partition[2]),
    .in_offset          (bank_in_offset[2]),
    .in_level           (bank_in_level[2]),
    .in_credit          (bank_in_credit[2]),
    .out_valid          (bank_out_valid[2]),
    .out_kind           (bank_out_kind[2]),
    .out_key            (bank_out_key[2]),
    .out_ptr            (bank_out_ptr[2]),
    .out_partition      (bank_out_partition[2]),
    .out_level          (bank_out_level[2]),
    .out_credit         (bank_out_credit[2]),
    .ctl_frozen         (frozen_map),
    .ctl_threshold      (threshold),
    .ctl_level          (level),
    .ctl_drain          (drain),
    .ctl_freeze_request (bank_freeze_request[2]),
    .ctl_idle           (bank_idle[2]),
    .ctl_frozen_echo    (bank_frozen_echo[2]),
    .ctl_drain_done     (bank_drain_done[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[2]),
    .scan_out           (scan_out[2])
  );

  dedup_bank u_bank3 (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .in_valid           (bank_in_valid[3]),
    .in_key             (bank_in_key[3]),
    .in_ptr             (bank_in_ptr[3]),
    .in_partition       (bank_in_partition[3]),
    .in_offset          (bank_in_offset[3]),
    .in_level           (bank_in_level[3]),
    .in_credit          (bank_in_credit[3]),
    .out_valid          (bank_out_valid[3]),
    .out_kind           (bank_out_kind[3]),
    .out_key            (bank_out_key[3]),
    .out_ptr            (bank_out_ptr[3]),
    .out_partition      (bank_out_partition[3]),
    .out_level          (bank_out_level[3]),
    .out_credit         (bank_out_credit[3]),
    .ctl_frozen         (frozen_map),
    .ctl_threshold      (threshold),
    .ctl_level          (level),
    .ctl_drain          (drain),
    .ctl_freeze_request (bank_freeze_request[3]),
    .ctl_idle           (bank_idle[3]),
    .ctl_frozen_echo    (bank_frozen_echo[3]),
    .ctl_drain_done     (bank_drain_done[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3]),
    .scan_out           (scan_out[3])
  );

  dedup_bank u_bank4 (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .in_valid           (bank_in_valid[4]),
    .in_key             (bank_in_key[4]),
    .in_ptr             (bank_in_ptr[4]),
    .in_partition       (bank_in_partition[4]),
    .in_offset          (bank_in_offset[4]),
    .in_level           (bank_in_level[4]),
    .in_credit          (bank_in_credit[4]),
    .out_valid          (bank_out_valid[4]),
    .out_kind           (bank_out_kind[4]),
    .out_key            (bank_out_key[4]),
    .out_ptr            (bank_out_ptr[4]),
    .out_partition      (bank_out_partition[4]),
    .out_level          (bank_out_level[4]),
    .out_credit         (bank_out_credit[4]),
    .ctl_frozen         (frozen_map),
    .ctl_threshold      (threshold),
    .ctl_level          (level),
    .ctl_drain          (drain),
    .ctl_freeze_request (bank_freeze_request[4]),
    .ctl_idle           (bank_idle[4]),
    .ctl_frozen_echo    (bank_frozen_echo[4]),
    .ctl_drain_done     (bank_drain_done[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[4]),
    .scan_out           (scan_out[4])
  );

  dedup_bank u_bank5 (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .in_valid           (bank_in_valid[5]),
    .in_key             (bank_in_key[5]),
    .in_ptr             (bank_in_ptr[5]),
    .in_partition       (bank_in_partition[5]),
    .in_offset          (bank_in_offset[5]),
    .in_level           (bank_in_level[5]),
    .in_credit          (bank_in_credit[5]),
    .out_valid          (bank_out_valid[5]),
    .out_kind           (bank_out_kind[5]),
    .out_key            (bank_out_key[5]),
    .out_ptr            (bank_out_ptr[5]),
    .out_partition      (bank_out_partition[5]),
    .out_level          (bank_out_level[5]),
    .out_credit         (bank_out_credit[5]),
    .ctl_frozen         (frozen_map),
    .ctl_threshold      (threshold),
    .ctl_level          (level),
    .ctl_drain          (drain),
    .ctl_freeze_request (bank_freeze_request[5]),
    .ctl_idle           (bank_idle[5]),
    .ctl_frozen_echo    (bank_frozen_echo[5]),
    .ctl_drain_done     (bank_drain_done[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5]),
    .scan_out           (scan_out[5])
  );

  dedup_bank u_bank6 (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .in_valid           (bank_in_valid[6]),
    .in_key             (bank_in_key[6]),
    .in_ptr             (bank_in_ptr[6]),
    .in_partition       (bank_in_partition[6]),
    .in_offset          (bank_in_offset[6]),
    .in_level           (bank_in_level[6]),
    .in_credit          (bank_in_credit[6]),
    .out_valid          (bank_out_valid[6]),
    .out_kind           (bank_out_kind[6]),
    .out_key            (bank_out_key[6]),
    .out_ptr            (bank_out_ptr[6]),
    .out_partition      (bank_out_partition[6]),
    .out_level          (bank_out_level[6]),
    .out_credit         (bank_out_credit[6]),
    .ctl_frozen         (frozen_map),
    .ctl_threshold      (threshold),
    .ctl_level          (level),
    .ctl_drain          (drain),
    .ctl_freeze_request (bank_freeze_request[6]),
    .ctl_idle           (bank_idle[6]),
    .ctl_frozen_echo    (bank_frozen_echo[6]),
    .ctl_drain_done     (bank_drain_done[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[6]),
    .scan_out           (scan_out[6])
  );

  dedup_bank u_bank7 (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .in_valid           (bank_in_valid[7]),
    .in_key             (bank_in_key[7]),
    .in_ptr             (bank_in_ptr[7]),
    .in_partition       (bank_in_partition[7]),
    .in_offset          (bank_in_offset[7]),
    .in_level           (bank_in_level[7]),
    .in_credit          (bank_in_credit[7]),
    .out_valid          (bank_out_valid[7]),
    .out_kind           (bank_out_kind[7]),
    .out_key            (bank_out_key[7]),
    .out_ptr            (bank_out_ptr[7]),
    .out_partition      (bank_out_partition[7]),
    .out_level          (bank_out_level[7]),
    .out_credit         (bank_out_credit[7]),
    .ctl_frozen         (frozen_map),
    .ctl_threshold      (threshold),
    .ctl_level          (level),
    .ctl_drain          (drain),
    .ctl_freeze_request (bank_freeze_request[7]),
    .ctl_idle           (bank_idle[7]),
    .ctl_frozen_echo    (bank_frozen_echo[7]),
    .ctl_drain_done     (bank_drain_done[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7]),
    .scan_out           (scan_out[7])
  );

  assign scan_out[9:8] = 2'b00;

endmodule
