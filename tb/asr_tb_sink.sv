// ----------------------------------------------------------------------
// asr_tb_sink.sv : resolved output sink with backpressure
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module asr_tb_sink #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic [103:0] data,
  output logic         ready
);

  import asr_tb_pkg::*;

  logic         offered;
  logic [103:0] offered_data;
  int unsigned  offered_reset;

  initial begin
    ready = 1'b0;
    offered = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (valid) begin
        fail($sformatf("rsp%0d_valid high while core reset is asserted", LANE));
      end
      offered <= 1'b0;
    end else begin
      if (offered && offered_reset == core_resets && (!valid || data !== offered_data)) begin
        fail($sformatf("rsp%0d dropped or changed an offered result %h before it was taken",
                       LANE, offered_data));
      end
      if (valid && ready && $isunknown(data)) begin
        fail($sformatf("rsp%0d result %h has unknown bits", LANE, data));
      end else if (valid && ready) begin
        take_result(LANE, data);
      end
      offered <= valid && !ready;
      offered_data <= data;
      offered_reset <= core_resets;
    end
    ready <= ready_percent[LANE] >= 100 ? 1'b1 : chance(ready_percent[LANE]);
  end

endmodule
