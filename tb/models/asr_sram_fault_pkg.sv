// ----------------------------------------------------------------------
// asr_sram_fault_pkg.sv : error injection into the SRAM models
// ----------------------------------------------------------------------

package asr_sram_fault_pkg;

  // One-shot flip of stored bits, taken by the first model whose path holds both names
  bit          flip_request = 1'b0;
  string       flip_scope   = "";
  string       flip_unit    = "";
  int unsigned flip_address = 0;
  logic [127:0] flip_mask   = '0;

  // Stuck bits seen on every read of one word
  bit          stuck_on      = 1'b0;
  string       stuck_scope   = "";
  string       stuck_unit    = "";
  int unsigned stuck_address = 0;
  logic [127:0] stuck_mask   = '0;
  logic [127:0] stuck_value  = '0;

  function automatic bit path_has(string path, string name);
    int length;
    length = name.len();
    if (length == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + length <= path.len(); i++) begin
      if (path.substr(i, i + length - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit selects(string path, string scope, string unit_name);
    return path_has(path, scope) && path_has(path, unit_name);
  endfunction

endpackage
