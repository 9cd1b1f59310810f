# ==============================================================================
# clocks_func.sdc : functional clocks and their margins
# ==============================================================================

# The periods come from the grade's design file.
source [file join [file dirname [info script]] periods.sdc]

create_clock -name core_clk -period $core_period_ps [get_ports core_clk]
create_clock -name cmd_clk  -period $cmd_period_ps  [get_ports cmd_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks cmd_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cmd_clk}]
