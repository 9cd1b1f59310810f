// ----------------------------------------------------------------------
// asr_reset_sync.sv : reset with asynchronous assert, synchronous release
// ----------------------------------------------------------------------

module asr_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  // Test mode hands the reset port straight to the logic
  assign rst_sync_n = test_mode ? rst_n : stage_q[STAGES-1];

endmodule
