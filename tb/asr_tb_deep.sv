// ----------------------------------------------------------------------
// asr_tb_deep.sv : testbench top with a deeper tracker
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module asr_tb_deep #(
  parameter int TRACKER_ENTRIES = 112
);

  asr_tb bench ();

  // The simulator sets parameters of the top only, and asr_tb has none,
  // so the depth reaches the design by a defparam.
  defparam bench.dut.TRACKER_ENTRIES = TRACKER_ENTRIES;

endmodule
