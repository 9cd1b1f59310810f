# ==============================================================================
# clocks_shift.sdc : scan shift clocks and their margins
# ==============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cmd_clk  -period 10000 [get_ports cmd_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks cmd_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cmd_clk}]
