// ----------------------------------------------------------------------
// fakeram7_128x64.sv : behavioural model of the fakeram7_128x64 macro
// ----------------------------------------------------------------------

// Plain write and read-before-write, unlike the kit's model, which ORs
// each write into the stored word.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import asr_sram_fault_pkg::*;

  logic [63:0] memory [128];
  logic [63:0] word;
  string        path;

  initial begin
    path = $sformatf("%m");
  end

  always @(posedge clk) begin
    if (flip_request && selects(path, flip_scope, flip_unit)) begin
      memory[flip_address[6:0]] <= memory[flip_address[6:0]] ^ flip_mask[63:0];
      flip_request <= 1'b0;
    end

    if (ce_in) begin
      word = memory[addr_in];
      if (stuck_on && selects(path, stuck_scope, stuck_unit) && addr_in == stuck_address[6:0]) begin
        word = (word & ~stuck_mask[63:0]) | (stuck_value[63:0] & stuck_mask[63:0]);
      end
      rd_out <= word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
