# ==============================================================================
# clocks_func.sdc : functional clocks and their margins
# ==============================================================================

# The periods come from the grade's design file.
source [file join [file dirname [info script]] periods.sdc]

create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
create_clock -name cmd_clk  -period $cmd_period_ps  [get_ports cmd_clk]

# The layout flow reads the setup uncertainties by clock from the array.
array set setup_uncertainty_ps {core_clk 30 cmd_clk 40}

set_clock_uncertainty -setup $setup_uncertainty_ps(core_clk) [get_clocks core_clk]
set_clock_uncertainty -setup $setup_uncertainty_ps(cmd_clk)  [get_clocks cmd_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cmd_clk}]
