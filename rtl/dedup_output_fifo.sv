// Asynchronous output FIFO, 8 words of 170 bits, from the core clock to the fabric port.
module dedup_output_fifo (
  input  logic         scan_en,

  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         fabric_reset_core_n,    // fabric reset released into the core domain
  input  logic         write_valid,
  input  logic [169:0] write_data,
  output logic [3:0]   read_count_core,        // words read, as seen in the core domain
  output logic         marker_taken_core,      // an end-of-pass marker left the port
  output logic         write_hold,             // no writes until the read side has followed a clear

  input  logic         clk_fabric,
  input  logic         fabric_reset_n,
  input  logic         core_reset_fabric_n,    // core reset released into the fabric domain
  output logic         fab_valid,
  output logic [169:0] fab_data,
  input  logic         fab_ready
);

  localparam logic [1:0] KIND_END_OF_PASS = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    REQUEST,
    RELEASE,
    SETTLE
  } handshake_t;

  logic [169:0] storage [8];

  logic       write_reset_n;
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [7:0] write_onehot;
  logic [3:0] read_gray_core;
  logic [3:0] write_count_next;
  logic       taken_parity;
  logic       taken_parity_last;
  handshake_t handshake;
  logic [1:0] drain_count;
  logic       follow_request;
  logic       follow_done_core;
  logic       read_reset_seen_core;

  logic         read_reset_n;
  logic [3:0]   read_count;
  logic [3:0]   read_gray;
  logic [7:0]   read_onehot;
  logic         empty;
  logic [3:0]   write_gray_fabric;
  logic [3:0]   write_count_fabric;
  logic         load;
  logic [3:0]   read_count_next;
  logic [169:0] read_word;
  logic         out_valid;
  logic         out_marker;             // the output register holds a marker written since reset
  logic         marker_parity;          // markers taken at the port, modulo 2
  logic         read_reset_seen;        // a reset reached the read side, not yet answered
  logic         request_fabric;         // follow_request through five flops
  logic         follow_done;
  logic         freeze;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // WRITE SIDE
  // Either domain's reset empties the FIFO
  assign write_reset_n = core_reset_n & fabric_reset_core_n;

  for (genvar i = 0; i < 8; i++) begin : g_word
    logic         gated_clk;
    logic [169:0] word;

    dedup_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_valid & write_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= write_data;
    end

    assign storage[i] = word;
  end

  dedup_synchronizer #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  assign read_count_core = gray_to_binary(read_gray_core);
  assign write_count_next = write_count + {3'd0, write_valid};

  always_ff @(posedge clk_core) begin
    if (!write_reset_n) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
      write_onehot <= 8'h01;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
      if (write_valid) begin
        write_onehot <= {write_onehot[6:0], write_onehot[7]};
      end
    end
  end

  // RESET HANDSHAKE
  // The two sides leave reset at unrelated times, and in test mode one side can miss a pulse that
  // the other sees, so the read side never clears its own pointer. After a reset of either side
  // the read side stops reading, and the core domain answers with a four-phase handshake. It
  // stops writing, lets the words on their way land, and requests, and the read side copies the
  // write pointer for as long as it sees the request. The core domain writes again only once the
  // read side has seen the request fall.
  always_ff @(posedge clk_core) begin
    if (!write_reset_n) begin
      handshake <= DRAIN;
      drain_count <= 2'd0;
      follow_request <= 1'b0;
    end else begin
      case (handshake)
        IDLE: begin
          if (read_reset_seen_core) begin
            handshake <= DRAIN;
            drain_count <= 2'd0;
          end
        end
        DRAIN: begin
          if (drain_count != 2'd3) begin
            drain_count <= drain_count + 2'd1;
          end else if (!follow_done_core) begin
            handshake <= REQUEST;
            follow_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (follow_done_core) begin
            handshake <= RELEASE;
            follow_request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!follow_done_core) begin
            handshake <= SETTLE;
          end
        end
        default: begin
          handshake <= IDLE;
        end
      endcase
    end
  end

  assign write_hold = handshake != IDLE;

  dedup_synchronizer #(
    .WIDTH (2)
  ) u_answer_sync (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  ({follow_done, read_reset_seen}),
    .data_out ({follow_done_core, read_reset_seen_core})
  );

  // MARKER TAKEN, CORE SIDE
  // Takes are ignored while the write side holds, since the read side clears the parity
  dedup_synchronizer #(
    .WIDTH (1)
  ) u_marker_sync (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  (marker_parity),
    .data_out (taken_parity)
  );

  always_ff @(posedge clk_core) begin
    taken_parity_last <= taken_parity;
  end

  assign marker_taken_core = (taken_parity ^ taken_parity_last) & ~write_hold;

  // READ SIDE
  assign read_reset_n = fabric_reset_n & core_reset_fabric_n;

  dedup_synchronizer #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (clk_fabric),
    .reset_n  (1'b1),
    .data_in  (write_gray),
    .data_out (write_gray_fabric)
  );

  // Five stages against the pointer's two, so that the last copy is taken after the pointer has
  // settled, even where a reset ends the request in the cycle that clears the pointer, a pointer
  // bit arrives a cycle late and one bit resolves late. The five flops and the answer are cleared
  // asynchronously by the read side's reset, like read_reset_seen: whatever they held before it,
  // or at power-up, is gone however short the reset, so only a request sampled after it ends
  // the stop, and by then the pointer's synchronizer has been flushed.
  dedup_clear_synchronizer #(
    .STAGES (5)
  ) u_request_sync (
    .clk      (clk_fabric),
    .clear_n  (read_reset_n),
    .data_in  (follow_request),
    .data_out (request_fabric)
  );

  always_ff @(posedge clk_fabric or negedge read_reset_n) begin
    if (!read_reset_n) begin
      follow_done <= 1'b0;
    end else begin
      follow_done <= request_fabric;
    end
  end

  // Set asynchronously, so that a pulse between two fabric edges still stops the read side.
  // Only the rise of a request clears it.
  always_ff @(posedge clk_fabric or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_reset_seen <= 1'b1;
    end else if (request_fabric && !follow_done) begin
      read_reset_seen <= 1'b0;
    end
  end

  assign freeze = read_reset_seen | request_fabric;
  assign write_count_fabric = gray_to_binary(write_gray_fabric);
  assign empty = read_count == write_count_fabric;
  assign load = ~empty & ~freeze & (~out_valid | fab_ready);
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge clk_fabric) begin
    if (request_fabric) begin
      read_count <= write_count_fabric;
      read_gray <= write_gray_fabric;
      read_onehot <= 8'h01 << write_count_fabric[2:0];
    end else if (load) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
      read_onehot <= {read_onehot[6:0], read_onehot[7]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < 8; i++) begin
      read_word = read_word | (storage[i] & {170{read_onehot[i]}});
    end
  end

  // OUTPUT REGISTER
  // Only the fabric reset clears the output register, so a word in it outlives a core reset
  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~fab_ready);
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (load) begin
      fab_data <= read_word;
    end
  end

  assign fab_valid = out_valid & fabric_reset_n;

  // MARKER TAKEN, FABRIC SIDE
  // The parity toggles when a marker leaves the port and crosses like a one-bit Gray pointer.
  // It is cleared during the handshake, while the core domain ignores takes, and out_marker
  // falls with a reset of either side, so that a marker left in the output register by a core
  // reset is not taken for one the core wrote later.
  always_ff @(posedge clk_fabric) begin
    if (!read_reset_n || request_fabric) begin
      out_marker <= 1'b0;
    end else if (load) begin
      out_marker <= read_word[169:168] == KIND_END_OF_PASS;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (request_fabric) begin
      marker_parity <= 1'b0;
    end else if (out_valid && fab_ready && out_marker) begin
      marker_parity <= ~marker_parity;
    end
  end

endmodule
