// ----------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 17;
  localparam real PERIOD     = 10.0;
  localparam int  MAX_REPORT = 4;

  logic              core_clk = 1'b0;
  logic              cmd_clk  = 1'b0;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  int unsigned errors [CHAINS];
  int unsigned checked [CHAINS];
  bit          pattern [CHAINS][$];
  int unsigned longest;

  // Functional inputs stay open, since scan_en holds every flop on SI.
  seim_asr dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .cmd_clk    (cmd_clk),
    .cmd_rst_n  (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // --------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------

  initial begin
    int unsigned chains;
    int unsigned state;
    int unsigned index;
    int unsigned broken;
    logic        expected;

    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: +scan_chains must give %0d chains", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $fatal(1, "scan shift: no +scan_length_%0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 * (chain + 1);
      for (int unsigned bit_index = 0; bit_index < longest; bit_index++) begin
        state = xorshift(state);
        pattern[chain].push_back(state[7]);
      end
    end

    // Clock gates open while both clocks are low.
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    #(PERIOD);

    // The bit taken at edge e leaves after edge e + length - 1. Each SDFH
    // stores SI and drives only QN, so the bit comes out inverted when the
    // chain has an odd number of flops.
    for (int unsigned edge_count = 1; edge_count <= 2 * longest; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_count <= longest) ? pattern[chain][edge_count-1] : 1'b0;
      end
      #(PERIOD / 2);
      core_clk = 1'b1;
      cmd_clk  = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      cmd_clk  = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < length[chain] || edge_count - length[chain] >= longest) begin
          continue;
        end
        index = edge_count - length[chain];
        expected = pattern[chain][index] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= MAX_REPORT) begin
            $display("scan shift: chain %0d bit %0d at edge %0d is %b, expected %b",
                     chain, index, edge_count, scan_out[chain], expected);
          end
        end
      end
    end

    // --------------------------------------------------------------------
    // Result
    // --------------------------------------------------------------------

    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d  %5d flops  %5d bits  %5d wrong  %s", chain, length[chain],
               checked[chain], errors[chain], (errors[chain] == 0 && checked[chain] == longest) ? "PASS" : "FAIL");
      if (errors[chain] != 0 || checked[chain] != longest) begin
        broken++;
      end
    end
    if (broken != 0) begin
      $error("scan shift: %0d of %0d chains broken", broken, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d edges", CHAINS, 2 * longest);
    end
    $finish;
  end

endmodule
