// ----------------------------------------------------------------------
// x_check_tb.sv : four-state check of outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module x_check_tb;

  localparam real        CORE_PERIOD = 0.952;
  localparam real        CMD_PERIOD  = 1.25;
  localparam int         LANES       = 4;
  localparam int         MAX_REPORT  = 8;
  localparam int         TIMEOUT     = 8000;
  localparam int         FILL_DELAY  = 12;
  localparam logic [19:0] PASID      = 20'h3_1a05;
  localparam logic [39:0] TABLE      = 40'h00_0123_4000;

  logic         core_clk = 1'b0;
  logic         cmd_clk  = 1'b0;
  logic         core_rst_n;
  logic         cmd_rst_n;
  logic [3:0]   req_valid;
  logic [95:0]  req_data [LANES];
  wire  [3:0]   req_ready;
  wire  [3:0]   rsp_valid;
  wire  [103:0] rsp_data [LANES];
  logic [3:0]   rsp_ready;
  wire          fet_valid;
  wire  [63:0]  fet_data;
  logic         fet_credit;
  logic         fil_valid;
  logic [135:0] fil_data;
  wire          fil_credit;
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  wire          cmd_ready;
  wire          cpl_valid;
  wire  [31:0]  cpl_data;
  logic         cpl_ready;
  wire  [16:0]  scan_out;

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

  // --------------------------------------------------------------------
  // Clocks and cycle count
  // --------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.311;
    forever #(CMD_PERIOD / 2.0) cmd_clk = ~cmd_clk;
  end

  int unsigned cycle = 0;
  int unsigned core_up_cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------
  // Unknown checks
  // --------------------------------------------------------------------

  int unsigned unknowns = 0;
  int unsigned core_edges = 0;
  int unsigned cmd_edges = 0;

  function automatic void unknown(string text);
    if (unknowns < MAX_REPORT) begin
      $error("x check: %s", text);
    end
    unknowns++;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_edges++;
      if ($isunknown({req_ready, rsp_valid, fet_valid, fil_credit})) begin
        unknown($sformatf("cycle %0d: req_ready %b rsp_valid %b fet_valid %b fil_credit %b",
                          cycle, req_ready, rsp_valid, fet_valid, fil_credit));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (rsp_valid[lane] === 1'b1 && $isunknown(rsp_data[lane][14:0])) begin
          unknown($sformatf("cycle %0d: rsp%0d result %h has an unknown rtag or status", cycle,
                            lane, rsp_data[lane]));
        end
      end
    end
  end

  always @(posedge cmd_clk) begin
    if (cmd_rst_n === 1'b1) begin
      cmd_edges++;
      if ($isunknown({cmd_ready, cpl_valid})) begin
        unknown($sformatf("cycle %0d: cmd_ready %b cpl_valid %b", cycle, cmd_ready, cpl_valid));
      end
      if (cpl_valid === 1'b1 && $isunknown(cpl_data)) begin
        unknown($sformatf("cycle %0d: completion %h has unknown bits", cycle, cpl_data));
      end
    end
  end

  // --------------------------------------------------------------------
  // Requests and results
  // --------------------------------------------------------------------

  logic [95:0] request_queue [LANES][$];
  logic [11:0] next_rtag [LANES] = '{default: '0};
  int unsigned sent = 0;
  int unsigned results = 0;
  int unsigned status_count [8] = '{default: 0};

  function automatic logic [95:0] request_word(logic [19:0] pasid, logic [35:0] granule,
                                               logic [20:0] offset, logic [11:0] rtag);
    return {7'b000_0001, rtag, granule, offset, pasid};
  endfunction

  task automatic send(int lane, logic [19:0] pasid, logic [35:0] granule, logic [20:0] offset);
    request_queue[lane].push_back(request_word(pasid, granule, offset, next_rtag[lane]));
    next_rtag[lane]++;
    sent++;
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge core_clk) begin
      if (!core_rst_n) begin
        req_valid[lane] <= 1'b0;
      end else if (!req_valid[lane] || req_ready[lane]) begin
        if (request_queue[lane].size() != 0) begin
          req_valid[lane] <= 1'b1;
          req_data[lane] <= request_queue[lane].pop_front();
        end else begin
          req_valid[lane] <= 1'b0;
        end
      end
    end

    always @(posedge core_clk) begin
      if (core_rst_n && rsp_valid[lane] && rsp_ready[lane]) begin
        results++;
        status_count[rsp_data[lane][14:12]]++;
      end
    end
  end

  // --------------------------------------------------------------------
  // Fabric: fetch credits, fills and fill credits
  // --------------------------------------------------------------------

  typedef struct {
    logic [63:0] word;
    int unsigned due;
  } fetch_t;

  fetch_t      fetch_queue [$];
  int unsigned fill_credits = 0;
  int unsigned credits_owed = 4;
  int unsigned fetches = 0;

  function automatic logic [127:0] way_word(logic [35:0] granule);
    logic [127:0] word;
    word = '0;
    word[45:0] = {granule[35:10], PASID};
    word[67:56] = 12'h05a;
    word[98:68] = granule[30:0];
    word[116:108] = 9'h1ff;
    word[119:117] = 3'b011;
    return word;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fet_credit <= 1'b0;
      fil_valid <= 1'b0;
      fil_data <= '0;
      fetch_queue.delete();
      fill_credits = 0;
      credits_owed = 4;
    end else begin
      if (fil_credit) begin
        fill_credits++;
      end
      if (fet_valid) begin
        fetches++;
        fetch_queue.push_back('{word: fet_data, due: cycle + FILL_DELAY});
      end

      fet_credit <= 1'b0;
      if (cycle > core_up_cycle + 20 && credits_owed != 0) begin
        fet_credit <= 1'b1;
        credits_owed--;
      end

      fil_valid <= 1'b0;
      if (fetch_queue.size() != 0 && fetch_queue[0].due <= cycle && fill_credits != 0) begin
        fetch_t       fetch;
        logic [47:0]  granule;
        fetch = fetch_queue.pop_front();
        granule = fetch.word[54:7] - {TABLE, 8'd0};
        fil_valid <= 1'b1;
        fil_data <= {1'b0, fetch.word[6:0], way_word(granule[35:0])};
        fill_credits--;
        credits_owed++;
      end
    end
  end

  // --------------------------------------------------------------------
  // Commands and completions
  // --------------------------------------------------------------------

  int unsigned commands = 0;
  int unsigned completions = 0;

  task automatic command(logic [63:0] word);
    @(posedge cmd_clk);
    cmd_valid <= 1'b1;
    cmd_data <= word;
    do begin
      @(posedge cmd_clk);
    end while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;
    commands++;
  endtask

  always @(posedge cmd_clk) begin
    if (cmd_rst_n && cpl_valid && cpl_ready) begin
      completions++;
    end
  end

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  task automatic wait_results();
    while (results != sent || completions != commands) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
  endtask

  task automatic traffic(logic [19:0] pasid, int granules, int base);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < granules; k++) begin
        send(lane, pasid, 36'(base + (lane + k) % 6), 21'(lane * 4096 + k * 64));
      end
    end
  endtask

  initial begin
    int unsigned init_cycles;

    core_rst_n = 1'b0;
    cmd_rst_n = 1'b0;
    req_valid = '0;
    rsp_ready = '1;
    fet_credit = 1'b0;
    fil_valid = 1'b0;
    fil_data = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cpl_ready = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      req_data[lane] = '0;
    end

    // Both resets, then their release
    repeat (10) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    core_up_cycle = cycle;
    repeat (3) @(posedge cmd_clk);
    #0.3 cmd_rst_n = 1'b1;

    // Context initialization
    while (req_ready !== 4'hf) begin
      @(posedge core_clk);
    end
    init_cycles = cycle - core_up_cycle;

    // Context faults, then misses, fills and hits on a written context
    traffic(PASID, 3, 0);
    wait_results();
    command({TABLE, PASID, 4'd1});
    wait_results();
    traffic(PASID, 6, 16);
    wait_results();
    traffic(PASID, 6, 16);
    wait_results();

    // Invalidations, an unknown opcode and misses again
    command({4'd0, 36'(16), PASID, 4'd3});
    command({40'd0, PASID, 4'd4});
    command({60'd0, 4'd9});
    wait_results();
    traffic(PASID, 4, 16);
    command({60'd0, 4'd5});
    wait_results();

    $display("x check: %0d cycles of initialization, %0d requests, %0d results, %0d fetches, %0d commands, %0d completions",
             init_cycles, sent, results, fetches, commands, completions);
    $display("x check: results by status ok %0d, context fault %0d, others %0d", status_count[0],
             status_count[1], results - status_count[0] - status_count[1]);
    $display("x check: %0d core and %0d command edges checked, %0d unknowns", core_edges,
             cmd_edges, unknowns);
    if (unknowns != 0) begin
      $fatal(1, "x check: FAIL");
    end
    $display("x check: PASS");
    $finish;
  end

  initial begin
    wait (cycle == TIMEOUT);
    $error("x check: %0d of %0d results and %0d of %0d completions after %0d cycles", results,
           sent, completions, commands, TIMEOUT);
    $fatal(1, "x check: FAIL");
  end

endmodule
