// ----------------------------------------------------------------------
// fakeram_256x128.sv : behavioural model of the fakeram_256x128 macro
// ----------------------------------------------------------------------

// Plain write and read-before-write, unlike the kit's model, which ORs
// each write into the stored word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import asr_sram_fault_pkg::*;

  logic [127:0] memory [256];
  logic [127:0] word;
  string        path;

  initial begin
    path = $sformatf("%m");
  end

  always @(posedge clk) begin
    if (flip_request && selects(path, flip_scope, flip_unit)) begin
      memory[flip_address[7:0]] <= memory[flip_address[7:0]] ^ flip_mask[127:0];
      flip_request <= 1'b0;
    end

    if (ce_in) begin
      word = memory[addr_in];
      if (stuck_on && selects(path, stuck_scope, stuck_unit) && addr_in == stuck_address[7:0]) begin
        word = (word & ~stuck_mask[127:0]) | (stuck_value[127:0] & stuck_mask[127:0]);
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
