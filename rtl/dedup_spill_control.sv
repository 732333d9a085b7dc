// Spill controller: level, threshold, frozen map, pass state and the configuration barrier.
module dedup_spill_control (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                fabric_reset_n,     // fabric reset released into the core domain

  input  logic                lane0_packet,
  input  logic [127:0]        lane0_key,
  input  logic [31:0]         lane0_ptr,
  output logic                lane0_take,
  input  logic                lane1_packet,
  input  logic [127:0]        lane1_key,
  input  logic [31:0]         lane1_ptr,
  output logic                lane1_take,
  output logic                packet_done,
  output logic                sweep_done,

  input  logic                row_granted,        // a row left a lane for a bank
  input  logic                pipeline_busy,
  input  logic                credits_full,

  input  logic [7:0]          bank_idle,
  input  logic [7:0][7:0]     bank_frozen_echo,
  input  logic [7:0][7:0]     bank_freeze_request,
  input  logic [7:0]          bank_drain_done,
  output logic [7:0]          frozen_map,
  output logic [6:0]          threshold,
  output logic [1:0]          level,
  output logic                drain,

  input  logic                ends_passed,
  output logic                clear_ends,
  output logic                control_valid,
  output logic [169:0]        control_word,
  input  logic                control_taken,
  input  logic                port_marker_taken   // a marker left the fabric port
);

  // Status from the banks is registered on both sides, and a freeze request reaches every
  // bank's echo about four cycles after it leaves its bank. Eight quiet cycles cover that lag.
  localparam logic [3:0] QUIET_CYCLES = 4'd8;
  localparam logic [6:0] THRESHOLD_RESET = 7'd48;

  localparam logic [7:0] OPCODE_SET_LEVEL = 8'h01;
  localparam logic [7:0] OPCODE_SET_THRESHOLD = 8'h02;
  localparam logic [7:0] OPCODE_DRAIN = 8'h03;

  localparam logic [1:0] KIND_END_OF_PASS = 2'd2;
  localparam logic [1:0] KIND_CONFIG_ERROR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    BARRIER,
    DRAIN,
    ENDS,
    WORD,
    PORT
  } state_t;

  state_t       state;
  logic [127:0] packet_key;
  logic [31:0]  packet_ptr;
  logic [3:0]   quiet_count;
  logic         pass_open;
  logic         aborted;
  logic         word_marker;
  logic         fabric_running;
  logic         fabric_running_last;
  logic         core_running;
  logic         core_running_last;
  logic         core_reset_alone;   // a core reset without the fabric, not yet marked

  logic [7:0] opcode;
  logic [6:0] argument;
  logic       quiet;
  logic       echo_match;
  logic [7:0] freeze_any;
  logic       settled;
  logic       execute;
  logic       level_write;
  logic       threshold_write;
  logic       drain_start;
  logic       config_error;
  logic       marker_granted;
  logic       restart_marker;
  logic       fabric_reset_seen;
  logic       both_reset_n;

  // PACKET CAPTURE
  // Lane 0 is taken first, although the barrier already keeps a second packet in its ingress.
  // A drain clears the packet while the banks drain, and so does the clearing sweep, and the
  // cleared packet forms the zero fields of the marker word, so that the marker flag does not
  // select 160 bits on their way to the merge.
  assign lane0_take = (state == IDLE) & lane0_packet;
  assign lane1_take = (state == IDLE) & lane1_packet & ~lane0_packet;

  always_ff @(posedge clk) begin
    if (lane0_take) begin
      packet_key <= lane0_key;
      packet_ptr <= lane0_ptr;
    end else if (lane1_take) begin
      packet_key <= lane1_key;
      packet_ptr <= lane1_ptr;
    end else if (state == DRAIN || !sweep_done) begin
      packet_key <= '0;
      packet_ptr <= '0;
    end
  end

  assign opcode = packet_key[7:0];
  assign argument = packet_key[14:8];

  // QUIET DETECTION
  always_comb begin
    echo_match = 1'b1;
    freeze_any = 8'h00;
    for (int b = 0; b < 8; b++) begin
      echo_match = echo_match & (bank_frozen_echo[b] == frozen_map);
      freeze_any = freeze_any | bank_freeze_request[b];
    end
  end

  assign quiet = ~pipeline_busy & credits_full & (&bank_idle) & echo_match
                 & ~(|freeze_any) & ~(|bank_drain_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= 4'd0;
      sweep_done <= 1'b0;
    end else begin
      if (!quiet) begin
        quiet_count <= 4'd0;
      end else if (quiet_count != QUIET_CYCLES) begin
        quiet_count <= quiet_count + 4'd1;
      end
      sweep_done <= sweep_done | (settled & (state == IDLE) & ~core_reset_alone);
    end
  end

  assign settled = quiet_count == QUIET_CYCLES;

  // EXECUTION
  assign execute = (state == BARRIER) & settled;
  assign level_write = execute & (opcode == OPCODE_SET_LEVEL) & ~pass_open;
  assign threshold_write = execute & (opcode == OPCODE_SET_THRESHOLD);
  assign drain_start = execute & (opcode == OPCODE_DRAIN);
  assign config_error = execute & ~level_write & ~threshold_write & ~drain_start;
  assign marker_granted = (state == WORD) & word_marker & control_taken;
  assign restart_marker = (state == IDLE) & settled & ~sweep_done & core_reset_alone;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      word_marker <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (restart_marker) begin
            state <= WORD;
            word_marker <= 1'b1;
          end else if (lane0_take || lane1_take) begin
            state <= BARRIER;
          end
        end
        BARRIER: begin
          if (drain_start) begin
            state <= DRAIN;
          end else if (config_error) begin
            state <= WORD;
            word_marker <= 1'b0;
          end else if (execute) begin
            state <= IDLE;
          end
        end
        DRAIN: begin
          if (&bank_drain_done) begin
            state <= ENDS;
          end
        end
        ENDS: begin
          if (ends_passed) begin
            state <= WORD;
            word_marker <= 1'b1;
          end
        end
        WORD: begin
          if (control_taken && word_marker) begin
            state <= PORT;
          end else if (control_taken) begin
            state <= IDLE;
          end
        end
        // A fabric reset may have lost the marker anywhere between the merge and the port
        PORT: begin
          if (port_marker_taken) begin
            state <= IDLE;
          end else if (fabric_reset_seen) begin
            state <= WORD;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The ready flops reopen one cycle after packet_done, and the hash units' level copies
  // follow the level register one cycle after it is written, before any later row reaches them.
  // A drain is done when its marker has left the port. The marker after a core reset has no
  // packet behind it, and ends the sweep instead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_done <= 1'b0;
      clear_ends <= 1'b0;
    end else begin
      packet_done <= level_write | threshold_write | ((state == WORD) & ~word_marker & control_taken)
                     | ((state == PORT) & port_marker_taken & sweep_done);
      clear_ends <= marker_granted;
    end
  end

  // ARCHITECTURAL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level <= 2'd0;
      threshold <= THRESHOLD_RESET;
      frozen_map <= 8'h00;
      pass_open <= 1'b0;
      drain <= 1'b0;
    end else begin
      if (level_write) begin
        level <= argument[1:0];
      end
      if (threshold_write) begin
        threshold <= argument[6:0];
      end
      if (marker_granted) begin
        frozen_map <= 8'h00;
      end else begin
        frozen_map <= frozen_map | freeze_any;
      end
      if (row_granted) begin
        pass_open <= 1'b1;
      end else if (marker_granted) begin
        pass_open <= 1'b0;
      end
      if (drain_start) begin
        drain <= 1'b1;
      end else if (&bank_drain_done) begin
        drain <= 1'b0;
      end
    end
  end

  // ABORTED FLAG
  // The fabric reset is asserted asynchronously, so its level is synchronized before the edge
  // is taken. Both flops reset to the asserted level, so a reset of both domains sets nothing.
  dedup_synchronizer #(
    .WIDTH (1)
  ) u_fabric_running_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (fabric_reset_n),
    .data_out (fabric_running)
  );

  assign fabric_reset_seen = fabric_running_last & ~fabric_running;

  // Every fabric reset alone flags the next marker written, which is the rewritten one when
  // the marker was outstanding
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fabric_running_last <= 1'b0;
      aborted <= 1'b0;
    end else begin
      fabric_running_last <= fabric_running;
      aborted <= fabric_reset_seen | restart_marker | (aborted & ~marker_granted);
    end
  end

  // CORE RESET ALONE
  // These flops are cleared only while both domains are in reset, so they outlive a core reset
  // alone. The core reset is synchronized like the fabric reset above, and its asserting edge
  // asks for one aborted marker after the sweep.
  assign both_reset_n = reset_n | fabric_reset_n;

  dedup_synchronizer #(
    .WIDTH (1)
  ) u_core_running_sync (
    .clk      (clk),
    .reset_n  (both_reset_n),
    .data_in  (reset_n),
    .data_out (core_running)
  );

  always_ff @(posedge clk) begin
    if (!both_reset_n) begin
      core_running_last <= 1'b0;
      core_reset_alone <= 1'b0;
    end else begin
      core_running_last <= core_running;
      core_reset_alone <= (core_running_last & ~core_running) | (core_reset_alone & ~restart_marker);
    end
  end

  // CONTROL WORD
  // The offer waits until the synchronized fabric reset has ended, so the flag is already set
  // when the merge grants and no grant meets the edge of a fabric reset
  assign control_valid = (state == WORD) & fabric_running;
  assign control_word[169:168] = word_marker ? KIND_END_OF_PASS : KIND_CONFIG_ERROR;
  assign control_word[167:166] = level;
  assign control_word[165:160] = 6'd0;
  assign control_word[159:129] = packet_ptr[31:1];
  assign control_word[128] = word_marker ? aborted : packet_ptr[0];
  assign control_word[127:0] = packet_key;

endmodule
