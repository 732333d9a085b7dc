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

  input  logic         clk_fabric,
  input  logic         fabric_reset_n,
  input  logic         core_reset_fabric_n,    // core reset released into the fabric domain
  output logic         fab_valid,
  output logic [169:0] fab_data,
  input  logic         fab_ready
);

  localparam logic [1:0] KIND_END_OF_PASS = 2'd2;

  logic [169:0] storage [8];

  logic       write_reset_n;
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [7:0] write_onehot;
  logic [3:0] read_gray_core;
  logic [3:0] write_count_next;
  logic       taken_parity;
  logic       taken_parity_last;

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
    .reset_n  (write_reset_n),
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

  // READ SIDE
  assign read_reset_n = fabric_reset_n & core_reset_fabric_n;

  dedup_synchronizer #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (clk_fabric),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_fabric)
  );

  assign write_count_fabric = gray_to_binary(write_gray_fabric);
  assign empty = read_count == write_count_fabric;
  assign load = ~empty & read_reset_n & (~out_valid | fab_ready);
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge clk_fabric) begin
    if (!read_reset_n) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
      read_onehot <= 8'h01;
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

  // MARKER TAKEN
  // The parity toggles when a marker leaves the port and crosses like a one-bit Gray pointer.
  // Either reset clears both ends, and out_marker falls with a core reset, so that a marker
  // left in the output register by a core reset is not taken for one the core wrote later.
  always_ff @(posedge clk_fabric) begin
    if (!read_reset_n) begin
      out_marker <= 1'b0;
      marker_parity <= 1'b0;
    end else begin
      if (load) begin
        out_marker <= read_word[169:168] == KIND_END_OF_PASS;
      end
      if (out_valid && fab_ready && out_marker) begin
        marker_parity <= ~marker_parity;
      end
    end
  end

  dedup_synchronizer #(
    .WIDTH (1)
  ) u_marker_sync (
    .clk      (clk_core),
    .reset_n  (write_reset_n),
    .data_in  (marker_parity),
    .data_out (taken_parity)
  );

  always_ff @(posedge clk_core) begin
    if (!write_reset_n) begin
      taken_parity_last <= 1'b0;
    end else begin
      taken_parity_last <= taken_parity;
    end
  end

  assign marker_taken_core = taken_parity ^ taken_parity_last;

endmodule
