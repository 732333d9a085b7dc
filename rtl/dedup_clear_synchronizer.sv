// Synchronizer of STAGES flops for a one-bit level, cleared asynchronously by clear_n. Whatever
// the flops held before a clear, or at power-up, is gone however short the clear.
module dedup_clear_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
