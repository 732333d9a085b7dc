`timescale 1ns/1ps
module power_up_tb;

  // CONSTANTS
  localparam int FABRIC_PERIOD_PS = 1000;
  localparam int SWEEP_CYCLES = 256;
  localparam int OPEN_CYCLES = 320;        // core cycles after the pin rises by which both lanes are ready
  localparam int WATCH_FABRIC_CYCLES = 2000;
  localparam int WATCH_CORE_CYCLES = 400;
  localparam int EARLIEST_PULSE_PS = 20;
  localparam int LATEST_PULSE_PS = 1000;
  localparam int SHORTEST_PULSE_PS = 20;
  localparam int LONGEST_PULSE_PS = 1500;
  localparam int MOST_REPORTED = 4;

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
  int unsigned seed;
  int          core_period_ps;
  int          core_phase_ps;
  int          fabric_phase_ps;
  int          pulse_start_ps;
  int          pulse_width_ps;

  // The phases and the pulse come from a counter hashed with the MurmurHash3 finalizer rather
  // than from $urandom, so that a seed gives the same settings in every simulator and neighbouring
  // seeds give unrelated ones.
  int unsigned draw_state;

  function automatic int draw(input int low, input int high);
    int unsigned mixed;
    draw_state = draw_state + 32'h9E37_79B9;
    mixed = draw_state;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'hC2B2_AE35;
    mixed = mixed ^ (mixed >> 16);
    return low + int'(mixed % (high - low + 1));
  endfunction

  // CHECK STATE
  bit  watching;           // from the fall of the reset pins
  bit  released;           // from their rise
  int  core_cycle;         // rising clk_core edges since the pins rose
  int  fabric_cycle;       // rising clk_fabric edges since the pins rose
  int  valid_samples;
  int  ready_early;
  int  ready_late;
  int  ready_dropped;
  int  open_cycle;
  real valid_rise_ns;

  // FABRIC PORT
  // Nothing was written into the block, so every word offered after the reset is a fault.
  always @(fab_valid) begin
    if (watching && fab_valid && valid_rise_ns < 0.0) begin
      valid_rise_ns = $realtime;
    end
  end

  always @(negedge clk_fabric) begin
    if (watching && fab_valid) begin
      valid_samples++;
      if (valid_samples <= MOST_REPORTED) begin
        $display("power_up_tb: fab_valid is 1 at %0.3f ns (fabric cycle %0d after the reset), word %h",
                 $realtime, fabric_cycle, fab_data);
      end
    end
  end

  always @(posedge clk_fabric) begin
    if (released) begin
      fabric_cycle++;
    end
  end

  // ROW LANES
  // Ready must stay 0 through the clearing sweep, then both lanes must open and stay open.
  always @(posedge clk_core) begin
    if (released) begin
      core_cycle++;
    end
  end

  always @(negedge clk_core) begin
    if (watching && (!released || core_cycle <= SWEEP_CYCLES)) begin
      if (row0_ready || row1_ready) begin
        ready_early++;
        if (ready_early <= MOST_REPORTED) begin
          $display("power_up_tb: row ready %b%b at %0.3f ns, core cycle %0d after the reset, before the sweep ended",
                   row1_ready, row0_ready, $realtime, core_cycle);
        end
      end
    end else if (released && open_cycle < 0) begin
      if (row0_ready && row1_ready) begin
        open_cycle = core_cycle;
      end else if (core_cycle >= OPEN_CYCLES) begin
        ready_late++;
        if (ready_late == 1) begin
          $display("power_up_tb: row ready %b%b at core cycle %0d after the reset", row1_ready, row0_ready,
                   core_cycle);
        end
      end
    end else if (released && !(row0_ready && row1_ready)) begin
      ready_dropped++;
      if (ready_dropped == 1) begin
        $display("power_up_tb: row ready fell to %b%b at %0.3f ns, core cycle %0d after the reset", row1_ready,
                 row0_ready, $realtime, core_cycle);
      end
    end
  end

  // SEQUENCE
  initial begin
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    row0_valid = 1'b0;
    row0_cfg = 1'b0;
    row0_key = '0;
    row0_ptr = '0;
    row1_valid = 1'b0;
    row1_cfg = 1'b0;
    row1_key = '0;
    row1_ptr = '0;
    fab_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    watching = 1'b0;
    released = 1'b0;
    core_cycle = 0;
    fabric_cycle = 0;
    valid_samples = 0;
    ready_early = 0;
    ready_late = 0;
    ready_dropped = 0;
    open_cycle = -1;
    valid_rise_ns = -1.0;

    if (!$value$plusargs("seed=%d", seed)) begin
      $display("power_up_tb: no +seed given");
      $display("power_up_tb: FAIL");
      $finish;
    end
    if (!$value$plusargs("core_period_ps=%d", core_period_ps)) begin
      core_period_ps = 1111;
    end
    draw_state = seed;
    core_phase_ps = draw(0, core_period_ps - 1);
    fabric_phase_ps = draw(0, FABRIC_PERIOD_PS - 1);
    pulse_start_ps = draw(EARLIEST_PULSE_PS, LATEST_PULSE_PS);
    pulse_width_ps = draw(SHORTEST_PULSE_PS, LONGEST_PULSE_PS);
    void'($value$plusargs("pulse_start_ps=%d", pulse_start_ps));
    void'($value$plusargs("pulse_width_ps=%d", pulse_width_ps));
    $display("power_up_tb: seed %0d, clk_core %0d ps rising first at %0d ps, clk_fabric %0d ps at %0d ps, reset pulse %0d ps at %0d ps",
             seed, core_period_ps, core_phase_ps, FABRIC_PERIOD_PS, fabric_phase_ps, pulse_width_ps, pulse_start_ps);

    // Clocks run from power-up
    fork
      begin
        #(core_phase_ps / 1000.0);
        forever begin
          clk_core = 1'b1;
          #((core_period_ps / 2) / 1000.0);
          clk_core = 1'b0;
          #((core_period_ps - core_period_ps / 2) / 1000.0);
        end
      end
      begin
        #(fabric_phase_ps / 1000.0);
        forever begin
          clk_fabric = 1'b1;
          #((FABRIC_PERIOD_PS / 2) / 1000.0);
          clk_fabric = 1'b0;
          #((FABRIC_PERIOD_PS - FABRIC_PERIOD_PS / 2) / 1000.0);
        end
      end
    join_none

    // Both pins pulse together
    #(pulse_start_ps / 1000.0);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    watching = 1'b1;
    #(pulse_width_ps / 1000.0);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    released = 1'b1;

    wait (fabric_cycle >= WATCH_FABRIC_CYCLES && core_cycle >= WATCH_CORE_CYCLES);
    @(negedge clk_core);

    // VERDICT
    if (valid_rise_ns >= 0.0) begin
      $display("power_up_tb: fab_valid rose at %0.3f ns although no row or packet was given, %0d fabric samples with fab_valid 1",
               valid_rise_ns, valid_samples);
    end
    if (ready_early > 0) begin
      $display("power_up_tb: row ready before the clearing sweep ended in %0d core cycles", ready_early);
    end
    if (open_cycle < 0) begin
      $display("power_up_tb: the lanes never both became ready within %0d core cycles", core_cycle);
    end else if (ready_late > 0) begin
      $display("power_up_tb: both lanes ready only at core cycle %0d after the reset, limit %0d", open_cycle,
               OPEN_CYCLES);
    end
    if (ready_dropped > 0) begin
      $display("power_up_tb: a lane was not ready in %0d core cycles after both had opened", ready_dropped);
    end
    $display("power_up_tb: %0d fabric and %0d core cycles watched, lanes open at core cycle %0d", fabric_cycle,
             core_cycle, open_cycle);
    $display("power_up_tb: %s", (valid_rise_ns < 0.0 && valid_samples == 0 && ready_early == 0 && open_cycle >= 0 &&
                                 ready_late == 0 && ready_dropped == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
