# ==============================================================================
# seim_asr_shift.sdc : seim_asr constraints, scan shift mode
# ==============================================================================

set constraints_dir [file dirname [info script]]

# Every interface has the same budget in shift.
array set budget_ps {
    request     2500
    response    2500
    fetch       2500
    fill        2500
    command     2500
    completion  2500
    scan        2500
}

source $constraints_dir/clocks_shift.sdc
source $constraints_dir/case_shift.sdc
source $constraints_dir/environment.sdc

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cmd_arrival  [at_mean_arrival cmd_clk]

source $constraints_dir/ports_core.sdc
source $constraints_dir/ports_cmd.sdc
source $constraints_dir/ports_scan.sdc

# One period of the faster clock bounds every crossing and reset.
set bound_ps 10000

source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
