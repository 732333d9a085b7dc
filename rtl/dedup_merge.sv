// Output merge: eight bank streams and the controller's words to one, round-robin.
module dedup_merge (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                fabric_reset_n,     // fabric reset released into the core domain
  input  logic                scan_en,

  input  logic [7:0]          bank_valid,
  input  logic [7:0][1:0]     bank_kind,
  input  logic [7:0][127:0]   bank_key,
  input  logic [7:0][31:0]    bank_ptr,
  input  logic [7:0][2:0]     bank_partition,
  input  logic [7:0][1:0]     bank_level,
  output logic [7:0]          bank_credit,

  input  logic                control_valid,
  input  logic [169:0]        control_word,
  output logic                control_taken,      // registered, granted in the previous cycle
  output logic                ends_passed,
  input  logic                clear_ends,

  input  logic [3:0]          fifo_read_count,    // words read, as seen in the core domain
  input  logic                fifo_hold,
  output logic                fifo_write,
  output logic [169:0]        fifo_data
);

  localparam logic [1:0] KIND_END = 2'd2;

  // Entry fields: kind 166:165, level 164:163, partition 162:160, pointer 159:128, key 127:0
  logic [166:0]    entry [8][2];
  logic [7:0]      write_select;
  logic [7:0]      read_select;
  logic [7:0][1:0] count;
  logic [8:0]      above_last;       // sources after the last granted one
  logic [15:0]     select;           // granted entry 2b+e, one-hot
  logic            control_select;
  logic            control_request;  // the controller's offer, registered
  logic [3:0]      ends;
  logic [3:0]      reserve_count;    // words granted into the FIFO, from the select stage
  logic            fifo_room;
  logic            word_valid;       // a word in the select stage
  logic            output_clock;

  logic [7:0]   head_end;
  logic [8:0]   request;          // every source with a word
  logic [8:0]   end_request;      // the banks with an end word at the head
  logic [8:0]   any_grant;
  logic [8:0]   end_grant_only;
  logic [8:0]   any_after;
  logic [8:0]   end_after;
  logic [8:0]   grant;
  logic [7:0]   end_grant;
  logic [15:0]  select_next;
  logic         word_won;
  logic         word_granted;
  logic         fifo_reset_n;
  logic [3:0]   reserved_words;
  logic [2:0]   bank_number;
  logic [169:0] word;

  // BANK BUFFERS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic         gated_clk;
      logic [166:0] stored;

      dedup_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_valid[b] & (write_select[b] == e[0])),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= {bank_kind[b], bank_level[b], bank_partition[b], bank_ptr[b], bank_key[b]};
      end

      assign entry[b][e] = stored;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      head_end[b] = (read_select[b] ? entry[b][1][166:165] : entry[b][0][166:165]) == KIND_END;
    end
  end

  // ARBITRATION
  // An end word writes nothing, so it passes even when the FIFO has no room. Both outcomes of
  // the room flag are arbitrated ahead of it, among every source and among the end words alone,
  // and the flag only picks one of the two grants, so that it is not needed early.
  function automatic logic [8:0] round_robin(input logic [8:0] requests, input logic [8:0] after);
    logic [8:0] masked;
    logic [8:0] candidates;
    masked = requests & after;
    candidates = (masked != 9'd0) ? masked : requests;
    return candidates & (~candidates + 9'd1);
  endfunction

  // The controller sits apart on the spine, so its offer is registered here and it learns of
  // the grant a cycle later, from the select register. The offer is therefore dropped for the
  // two cycles after a grant, while the controller leaves its word state.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control_request <= 1'b0;
    end else begin
      control_request <= control_valid & ~grant[8] & ~control_select;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      request[b] = count[b] != 2'd0;
    end
    request[8] = control_request;
  end

  assign end_request = {1'b0, request[7:0] & head_end};
  assign any_grant = round_robin(request, above_last);
  assign end_grant_only = round_robin(end_request, above_last);
  assign grant = fifo_room ? any_grant : end_grant_only;
  assign end_grant = grant[7:0] & head_end;
  assign any_after = ~((any_grant << 1) - 9'd1);
  assign end_after = ~((end_grant_only << 1) - 9'd1);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      select_next[2*b] = grant[b] & ~head_end[b] & ~read_select[b];
      select_next[2*b+1] = grant[b] & ~head_end[b] & read_select[b];
    end
  end

  assign control_taken = control_select;
  assign word_won = (|(any_grant[7:0] & ~head_end)) | any_grant[8];
  assign word_granted = fifo_room & word_won;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_last <= 9'h1ff;
      select <= 16'h0000;
      control_select <= 1'b0;
    end else begin
      if (fifo_room && request != 9'd0) begin
        above_last <= any_after;
      end else if (!fifo_room && end_request != 9'd0) begin
        above_last <= end_after;
      end
      select <= select_next;
      control_select <= grant[8];
    end
  end

  // BUFFER POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= 8'h00;
      read_select <= 8'h00;
      bank_credit <= 8'h00;
      for (int b = 0; b < 8; b++) begin
        count[b] <= 2'd0;
      end
    end else begin
      write_select <= write_select ^ bank_valid;
      read_select <= read_select ^ grant[7:0];
      bank_credit <= grant[7:0];
      for (int b = 0; b < 8; b++) begin
        count[b] <= count[b] + {1'b0, bank_valid[b]} - {1'b0, grant[b]};
      end
    end
  end

  // END WORDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ends <= 4'd0;
    end else if (clear_ends) begin
      ends <= 4'd0;
    end else if (end_grant != 8'h00) begin
      ends <= ends + 4'd1;
    end
  end

  assign ends_passed = ends == 4'd8;

  // FIFO CREDITS
  // The merge counts its registered grants against the FIFO's read count, so that neither the
  // count nor the room flag waits for the arbitration. The flag then misses the grant of the
  // cycle before it is used as well as the grant it allows, so room means at least two entries
  // not reserved. A reset of either domain empties the FIFO, so it also clears the count and
  // drops the words still on their way there. While the fabric is in reset, and while the FIFO
  // holds its write side after a reset, it shows no room.
  assign fifo_reset_n = reset_n & fabric_reset_n;
  assign reserved_words = reserve_count - fifo_read_count;

  always_ff @(posedge clk) begin
    if (!fifo_reset_n) begin
      reserve_count <= 4'd0;
      fifo_room <= 1'b0;
      word_valid <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      reserve_count <= reserve_count + {3'd0, word_valid};
      fifo_room <= ~fifo_hold & ((reserved_words < 4'd6) | ((reserved_words == 4'd6) & ~word_valid));
      word_valid <= word_granted;
      fifo_write <= word_valid;
    end
  end

  // OUTPUT REGISTER
  // The granted word is registered on its way to the FIFO, one cycle after the grant.
  always_comb begin
    word = control_word & {170{control_select}};
    for (int b = 0; b < 8; b++) begin
      bank_number = b[2:0];
      for (int e = 0; e < 2; e++) begin
        word = word | ({entry[b][e][166:160], bank_number, entry[b][e][159:0]}
                       & {170{select[2*b+e]}});
      end
    end
  end

  dedup_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    fifo_data <= word;
  end

endmodule
