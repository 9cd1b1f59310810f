// ----------------------------------------------------------------------
// asr_cdc_reset_tb.sv : command FIFO after a skewed core reset pulse
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module asr_cdc_reset_tb;

  // ====================================================================
  // Trial settings
  // ====================================================================

  localparam int OFFSETS = 21;
  localparam int PHASES  = 18;

  real core_period = 0.952;
  real cmd_period  = 1.25;
  real skew        = 0.6;
  bit  clocks_on   = 1'b0;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic core_clk    = 1'b0;
  logic cmd_clk     = 1'b0;
  logic core_rst_n  = 1'b0;
  logic cmd_rst_n   = 1'b0;
  logic core_reset_n;
  logic cmd_reset_n;
  logic core_reset_late_n;

  asr_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_reset_n)
  );

  asr_reset_sync u_cmd_rst_sync (
    .clk        (cmd_clk),
    .rst_n      (cmd_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (cmd_reset_n)
  );

  // The reset tree brings the core reset to the command side skew later,
  // pulses included, so the copy is a transport delay.
  always @(core_reset_n) begin
    core_reset_late_n <= #(skew) core_reset_n;
  end

  initial begin
    force u_cdc.u_core_reset_cmd_sync.rst_n = core_reset_late_n;
  end

  // ====================================================================
  // Design
  // ====================================================================

  logic        cmd_valid = 1'b0;
  logic [63:0] cmd_data  = '0;
  logic        cmd_ready;
  logic        cpl_valid;
  logic [31:0] cpl_data;
  logic        command_valid;
  logic [63:0] command_data;
  logic        command_pop;
  logic        completion_ready;
  logic        command_flush;

  asr_cmd_cdc u_cdc (
    .cmd_clk          (cmd_clk),
    .cmd_reset_n      (cmd_reset_n),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .test_mode        (1'b0),
    .test_enable      (1'b0),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .cpl_ready        (1'b1),
    .command_valid    (command_valid),
    .command_data     (command_data),
    .command_pop      (command_pop),
    .completion_valid (1'b0),
    .completion_data  (32'b0),
    .completion_ready (completion_ready),
    .command_flush    (command_flush)
  );

  // The core side takes every word offered
  assign command_pop = command_valid;

  int unsigned pops = 0;
  logic [63:0] last_pop;

  always @(posedge core_clk) begin
    if (core_reset_n && command_valid && command_pop) begin
      pops++;
      last_pop = command_data;
    end
  end

  // ====================================================================
  // Steps
  // ====================================================================

  task automatic core_clock();
    core_clk = 1'b0;
    while (clocks_on) begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
    core_clk = 1'b0;
  endtask

  task automatic cmd_clock(real offset);
    cmd_clk = 1'b0;
    #(offset);
    while (clocks_on) begin
      #(cmd_period / 2.0);
      cmd_clk = ~cmd_clk;
    end
    cmd_clk = 1'b0;
  endtask

  // cmd_ready only moves at cmd_clk edges, so its value at the falling
  // edge decides the handshake at the next rising edge.
  task automatic send(logic [63:0] word, int limit, output bit taken);
    taken = 1'b0;
    @(negedge cmd_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    for (int waited = 0; waited < limit && !taken; waited++) begin
      taken = cmd_ready === 1'b1;
      @(posedge cmd_clk);
      @(negedge cmd_clk);
    end
    cmd_valid = 1'b0;
  endtask

  task automatic wait_ready(int limit, output bit ready);
    ready = 1'b0;
    for (int waited = 0; waited < limit && !ready; waited++) begin
      @(negedge cmd_clk);
      ready = cmd_ready === 1'b1;
    end
  endtask

  // One command passes, then a 50 ps core reset pulse falls phase after a
  // core_clk edge. Both sides get 40 core cycles and the time to show
  // cmd_ready again, and no word may pop meanwhile. A new command must
  // then pop exactly once.
  task automatic trial_body(real phase, logic [63:0] tag, output string failure);
    bit ready;
    bit taken;
    int unsigned earlier;

    failure = "";
    cmd_valid = 1'b0;
    core_rst_n = 1'b0;
    cmd_rst_n = 1'b0;
    repeat (8) @(posedge cmd_clk);
    #0.1;
    cmd_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready(200, ready);
    if (!ready) begin
      failure = "cmd_ready never rose after power-up";
      return;
    end

    earlier = pops;
    send(tag | 64'h1, 50, taken);
    repeat (40) @(posedge core_clk);
    if (!taken || pops != earlier + 1 || last_pop !== (tag | 64'h1)) begin
      failure = $sformatf("first command taken %b, %0d pops, last word %h", taken, pops - earlier,
                          last_pop);
      return;
    end

    // Reset pulse
    repeat (3) @(posedge core_clk);
    @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b0;
    #0.050;
    core_rst_n = 1'b1;

    earlier = pops;
    repeat (40) @(posedge core_clk);
    wait_ready(200, ready);
    repeat (8) @(posedge core_clk);
    if (pops != earlier) begin
      failure = $sformatf("%0d old words popped after the reset, last %h", pops - earlier,
                          last_pop);
      return;
    end
    if (!ready) begin
      failure = "cmd_ready never rose after the reset";
      return;
    end

    earlier = pops;
    send(tag | 64'h2, 50, taken);
    repeat (40) @(posedge core_clk);
    if (!taken || pops != earlier + 1 || last_pop !== (tag | 64'h2)) begin
      failure = $sformatf("command after the reset taken %b, %0d pops, last word %h", taken,
                          pops - earlier, last_pop);
    end
  endtask

  task automatic trial(real offset, real phase, logic [63:0] tag, output string failure);
    clocks_on = 1'b1;
    fork
      core_clock();
      cmd_clock(offset);
      begin
        trial_body(phase, tag, failure);
        clocks_on = 1'b0;
      end
    join
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  int unsigned failed_total = 0;
  int unsigned trials_total = 0;
  int unsigned shown = 0;

  task automatic sweep(real core, real d);
    string failure;
    int unsigned failed;
    logic [63:0] tag;
    core_period = core;
    skew = d;
    failed = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        tag = {16'hc0de, 8'(offset), 8'(phase), 32'(trials_total) << 4};
        trial(cmd_period * offset / OFFSETS, core_period * (phase + 0.5) / PHASES, tag, failure);
        trials_total++;
        if (failure != "") begin
          failed++;
          if (shown < 8) begin
            $display("BENCH FAIL core_clk %0.3f ns, skew %0.0f ps, cmd_clk offset %0.3f ns, reset %0.3f ns after a core_clk edge: %s; expected no pop until a new command",
                     core, d * 1000.0, cmd_period * offset / OFFSETS,
                     core_period * (phase + 0.5) / PHASES, failure);
            shown++;
          end
        end
      end
    end
    $display("cdc reset: core_clk %0.3f ns, skew %0.0f ps: %0d of %0d trials failed", core,
             d * 1000.0, failed, OFFSETS * PHASES);
    failed_total += failed;
  endtask

  initial begin
    sweep(0.952, 0.600);
    sweep(0.952, 0.800);
    sweep(0.952, 0.950);
    sweep(0.833, 0.580);
    sweep(0.833, 0.700);
    $display("cdc reset: %0d of %0d trials failed", failed_total, trials_total);
    if (failed_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog: cdc reset trials still running after 2 ms");
    $finish;
  end

endmodule
