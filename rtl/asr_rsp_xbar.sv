// ----------------------------------------------------------------------
// asr_rsp_xbar.sv : bank-to-lane result crossbar
// ----------------------------------------------------------------------

module asr_rsp_xbar
  import asr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [BANKS-1:0]              bank_res_valid,
  input  res_rec_t [BANKS-1:0]          bank_res,
  output logic [LANES-1:0]              lane_res_valid,
  output res_kind_t [LANES-1:0]         lane_res_kind,
  output logic [LANES-1:0][2:0]         lane_res_slot,
  output logic [LANES-1:0][RSP_W-1:0]   lane_res_word
);

  logic [LANES-1:0][BANKS-1:0] route;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_res_valid[l] = 1'b0;
      lane_res_kind[l] = RES_RESULT;
      lane_res_slot[l] = '0;
      lane_res_word[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        route[l][b] = bank_res_valid[b] && bank_res[b].lane == 2'(l);
        lane_res_valid[l] = lane_res_valid[l] || route[l][b];
        if (route[l][b]) begin
          lane_res_kind[l] = res_kind_t'(lane_res_kind[l] | bank_res[b].kind);
          lane_res_slot[l] = lane_res_slot[l] | bank_res[b].slot;
          lane_res_word[l] = lane_res_word[l] | bank_res[b].word;
        end
      end
    end
  end

  // Each lane accepted at most one bank per cycle, so its results never meet
  for (genvar l = 0; l < LANES; l++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        one_result_per_lane: assert ((route[l] & (route[l] - 4'd1)) == '0);
      end
    end
  end

endmodule
