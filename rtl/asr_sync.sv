// ----------------------------------------------------------------------
// asr_sync.sv : multi-flop synchronizer
// ----------------------------------------------------------------------

module asr_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // meta_q is the only flop that samples the other domain
  logic [WIDTH-1:0]             meta_q;
  logic [STAGES-2:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_q <= '0;
      stage_q <= '0;
    end else begin
      meta_q <= async_in;
      stage_q[0] <= meta_q;
      for (int i = 1; i < STAGES - 1; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  assign sync_out = stage_q[STAGES-2];

endmodule
