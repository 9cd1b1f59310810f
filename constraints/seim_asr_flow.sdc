# ==============================================================================
# seim_asr_flow.sdc : seim_asr constraints for synthesis and layout
# ==============================================================================

set constraints_dir [file dirname [info script]]

# The scan ports sit on the west edge beside the request lanes and take their
# budget in this mode.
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
source $constraints_dir/environment.sdc

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cmd_arrival  [at_mean_arrival cmd_clk]

source $constraints_dir/ports_core.sdc
source $constraints_dir/ports_cmd.sdc
source $constraints_dir/ports_scan.sdc

# One period of the faster clock (clocks_func.sdc) bounds every crossing and
# reset.
set bound_ps $fast_period_ps

source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

set test_ports [get_ports {scan_en test_mode}]

# Sign-off holds scan_en and test_mode by case analysis in each mode. The flow
# leaves them free, so that repair sees the shift paths and every clock gate
# passing edges. The zero input delay only gives them a clock.
set_input_delay 0 -clock core_clk $test_ports

# Both are static while a mode runs and reach both domains, so they are
# bounded like the resets instead of being timed to one clock.
set_max_delay $bound_ps -ignore_clock_latency -from $test_ports

# Same ports as above, static during each mode, so no hold relation.
set_false_path -hold -from $test_ports
