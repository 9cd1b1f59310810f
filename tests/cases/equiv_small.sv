// =============================================================================
// equiv_small.sv : two-clock block for the equivalence rejection test
// =============================================================================

module equiv_small (
  input  logic       core_clk,
  input  logic       cmd_clk,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  input  logic [3:0] a,
  input  logic [3:0] b,
  input  logic       c,
  output logic [3:0] q,
  output logic       r,
  output logic [1:0] scan_out
);

  always_ff @(posedge core_clk) begin
    q <= a & b;
  end

  always_ff @(posedge cmd_clk) begin
    r <= c;
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
