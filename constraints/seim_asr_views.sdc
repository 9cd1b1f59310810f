# ==============================================================================
# seim_asr_views.sdc : func clocks and port budgets for the timing views
# ==============================================================================

set constraints_dir [file dirname [info script]]

array set budget_ps {
    request     380
    response    430
    fetch       520
    fill        520
    command     440
    completion  440
    scan        380
}

source $constraints_dir/clocks_func.sdc

# ------------------------------------------------------------------------------
# Loads and derates
# ------------------------------------------------------------------------------

# No driving cell and no load on the inputs. The model writer counts a
# clock port's driver into every arc and an input's load into its pin
# capacitance, and the top brings both of its own.
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have typical views only, so they are derated twice as hard. A
# session that has no SRAM library, such as a top over the model, skips
# this, since a derate on an empty list would set the global one.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -early 0.90 -cell_delay $macro_cells
        set_timing_derate -late  1.10 -cell_delay $macro_cells
    }
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the clock edge at the port, so that a top over the
# model and the flat block see the same port delays.
set core_arrival [list -clock core_clk]
set cmd_arrival  [list -clock cmd_clk]

source $constraints_dir/ports_core.sdc
source $constraints_dir/ports_cmd.sdc
source $constraints_dir/ports_scan.sdc

# The resets and test controls are timed as plain inputs of core_clk or
# cmd_clk, without the bounds of the mode SDCs, so that the model keeps
# their checks.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cmd_clk  [get_ports cmd_rst_n]
set_input_delay {*}$core_arrival -max $budget_ps(scan) [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -min 0                [get_ports {scan_en test_mode}]
