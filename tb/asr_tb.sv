// ----------------------------------------------------------------------
// asr_tb.sv : seim_asr top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module asr_tb;

  import asr_tb_pkg::*;
  import asr_tb_tests_pkg::*;

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The command clock starts off phase so that its edges drift across the core edges
  initial begin
    #0.311;
    forever #(cmd_period / 2.0) cmd_clk = ~cmd_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [95:0]  req_data [4];
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [103:0] rsp_data [4];
  logic         fet_valid;
  logic [63:0]  fet_data;
  logic         fet_credit;
  logic         fil_valid;
  logic [135:0] fil_data;
  logic         fil_credit;
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready;
  logic [16:0]  scan_out;

  seim_asr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_clk    (cmd_clk),
    .cmd_rst_n  (cmd_rst_n),
    .req0_valid (req_valid[0]),
    .req0_data  (req_data[0]),
    .req0_ready (req_ready[0]),
    .req1_valid (req_valid[1]),
    .req1_data  (req_data[1]),
    .req1_ready (req_ready[1]),
    .req2_valid (req_valid[2]),
    .req2_data  (req_data[2]),
    .req2_ready (req_ready[2]),
    .req3_valid (req_valid[3]),
    .req3_data  (req_data[3]),
    .req3_ready (req_ready[3]),
    .rsp0_valid (rsp_valid[0]),
    .rsp0_data  (rsp_data[0]),
    .rsp0_ready (rsp_ready[0]),
    .rsp1_valid (rsp_valid[1]),
    .rsp1_data  (rsp_data[1]),
    .rsp1_ready (rsp_ready[1]),
    .rsp2_valid (rsp_valid[2]),
    .rsp2_data  (rsp_data[2]),
    .rsp2_ready (rsp_ready[2]),
    .rsp3_valid (rsp_valid[3]),
    .rsp3_data  (rsp_data[3]),
    .rsp3_ready (rsp_ready[3]),
    .fet_valid  (fet_valid),
    .fet_data   (fet_data),
    .fet_credit (fet_credit),
    .fil_valid  (fil_valid),
    .fil_data   (fil_data),
    .fil_credit (fil_credit),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'b0),
    .scan_out   (scan_out)
  );

  // The event list is written out because one simulator loses combinational
  // writes to package variables from always_comb and @*.
  always @(req_valid or req_ready or rsp_valid or fet_valid or fil_credit or cmd_valid or
           cmd_ready or cpl_valid or cpl_data) begin
    seen_req_valid = req_valid;
    seen_req_ready = req_ready;
    seen_rsp_valid = rsp_valid;
    seen_fet_valid = fet_valid;
    seen_fil_credit = fil_credit;
    seen_cmd_valid = cmd_valid;
    seen_cmd_ready = cmd_ready;
    seen_cpl_valid = cpl_valid;
    seen_cpl_data = cpl_data;
  end

  // ====================================================================
  // Bench units
  // ====================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    asr_tb_driver #(.LANE(lane)) u_driver (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .valid (req_valid[lane]),
      .data  (req_data[lane]),
      .ready (req_ready[lane])
    );

    asr_tb_sink #(.LANE(lane)) u_sink (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .valid (rsp_valid[lane]),
      .data  (rsp_data[lane]),
      .ready (rsp_ready[lane])
    );
  end

  asr_tb_fabric u_fabric (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .fet_valid  (fet_valid),
    .fet_data   (fet_data),
    .fet_credit (fet_credit),
    .fil_valid  (fil_valid),
    .fil_data   (fil_data),
    .fil_credit (fil_credit)
  );

  asr_tb_command u_command (
    .clk        (cmd_clk),
    .cmd_rst_n  (cmd_rst_n),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready)
  );

  // ====================================================================
  // Reset and port checks
  // ====================================================================


  always @(negedge core_rst_n) begin
    core_resets++;
    reset_contexts();
    drop_open_requests();
    command_queue.delete();
    #0.05;
    check_core_ports_low("just after core_rst_n asserted");
  end

  always @(posedge core_rst_n) begin
    core_release_cycle = cycle;
  end

  always @(negedge cmd_rst_n) begin
    #0.05;
    if (cmd_ready !== 1'b0 || cpl_valid !== 1'b0) begin
      fail($sformatf("just after cmd_rst_n asserted: cmd_ready %b cpl_valid %b", cmd_ready, cpl_valid));
    end
  end

  // Control outputs must be known once the reset has acted. Each port group
  // fails once and is then counted, so the other checks go on.
  int unsigned unknown_core = 0;
  int unsigned unknown_cmd = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && cycle > core_release_cycle + 4 &&
        $isunknown({req_ready, rsp_valid, fet_valid, fil_credit})) begin
      if (unknown_core == 0) begin
        fail($sformatf("unknown control output: req_ready %b rsp_valid %b fet_valid %b fil_credit %b",
                       req_ready, rsp_valid, fet_valid, fil_credit));
      end
      unknown_core++;
    end
  end

  always @(posedge cmd_clk) begin
    if (cmd_rst_n && core_rst_n && cycle > core_release_cycle + 4 &&
        $isunknown({cmd_ready, cpl_valid})) begin
      if (unknown_cmd == 0) begin
        fail($sformatf("unknown control output: cmd_ready %b cpl_valid %b", cmd_ready, cpl_valid));
      end
      unknown_cmd++;
    end
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        $finish;
      end
    end
  end

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string test;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("tracker_entries=%d", tracker_entries) &&
        (tracker_entries < 24 || tracker_entries > 112)) begin
      fail($sformatf("+tracker_entries=%0d is outside 24 to 112", tracker_entries));
    end
    trace = $test$plusargs("trace");
    seed_random(seed);
    asr_tb_tests::run(test);
    if (unknown_core + unknown_cmd != 0) begin
      note($sformatf("control outputs unknown in %0d core and %0d command cycles", unknown_core,
                     unknown_cmd));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
