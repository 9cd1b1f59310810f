// ----------------------------------------------------------------------
// asr_tb_driver.sv : request lane driver
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module asr_tb_driver #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  output logic [95:0] data,
  input  logic        ready
);

  import asr_tb_pkg::*;

  request_t held;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // Present the next request
  function automatic void present();
    logic [11:0] rtag;
    if (request_queue[LANE].size() == 0) begin
      valid <= 1'b0;
      return;
    end
    held = request_queue[LANE].pop_front();
    rtag = next_rtag[LANE];
    while (pending[LANE][rtag].open) begin
      rtag++;
    end
    next_rtag[LANE] = rtag + 12'd1;
    valid <= 1'b1;
    data <= request_word(held.pasid, held.va, rtag, held.attr);
  endfunction

  // Valid is held through a reset, so the first edge after it can take the request
  always @(posedge clk) begin
    if (valid && ready) begin
      if (!rst_n) begin
        fail($sformatf("lane %0d accepted a request while core reset is asserted", LANE));
      end else begin
        pending[LANE][data[88:77]] = '{open: 1'b1, pasid: held.pasid, va: held.va,
                                        attr: held.attr, accept_cycle: cycle,
                                        accept_ps: now_ps()};
        open_count[LANE]++;
        accepted[LANE]++;
        present();
      end
    end else if (!valid) begin
      present();
    end
  end

endmodule
