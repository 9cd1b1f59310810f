// ----------------------------------------------------------------------
// lint.vlt : lint waivers of the RTL
// ----------------------------------------------------------------------

`verilator_config
// The kit's cell models carry a timescale and the RTL has none
lint_off -rule TIMESCALEMOD
// Shared package: sizes and fields that other units use
lint_off -rule UNUSEDPARAM -file "*rtl/asr_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/asr_pkg.sv"
// Kit cells and memory models are not ours
lint_off -file "*/asap7sc7p5t_*"
lint_off -file "*tb/models/*"
// The models clear a one-shot flip request that the testbench sets
lint_off -rule MULTIDRIVEN -file "*tb/models/asr_sram_fault_pkg.sv"
// The lane checks valid, tag and epoch of a context word; the table base is for the fetch link
lint_off -rule UNUSEDSIGNAL -file "*rtl/asr_lane.sv" -match "*'context_word'[63:21]*"
