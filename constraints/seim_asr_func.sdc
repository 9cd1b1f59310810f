# ==============================================================================
# seim_asr_func.sdc : seim_asr constraints, functional mode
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
source $constraints_dir/case_func.sdc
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
