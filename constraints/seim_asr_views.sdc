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

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The resets are timed as plain inputs of their own clock, without the bound
# of the mode SDCs, so that the models keep their checks.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cmd_clk  [get_ports cmd_rst_n]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

set test_ports [get_ports {scan_en test_mode}]
set bound_ps   $fast_period_ps

# Sign-off holds scan_en and test_mode by case analysis in each mode. The
# views leave them free like the flow's constraints, so that one model
# serves both modes. The zero input delay only gives them a clock.
set_input_delay 0 -clock core_clk $test_ports

# Both are static while a mode runs and reach both domains, so they are
# bounded by one period of the faster clock instead of being timed to one
# clock. The bound keeps the capture clock's latency, unlike the flow's,
# because a model's setup arc holds the insertion delay and cannot drop it.
set_max_delay $bound_ps -from $test_ports

# Same ports as above, static during each mode, so no hold relation.
set_false_path -hold -from $test_ports
