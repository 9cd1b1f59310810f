# ==============================================================================
# resets.sdc : asynchronous reset inputs
# ==============================================================================

set reset_ports [get_ports {core_rst_n cmd_rst_n}]

# Each reset is asserted asynchronously and released through asr_reset_sync.
# The zero input delays only give every input a clock, since the bound below
# replaces the timing of every path from these ports.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cmd_clk  [get_ports cmd_rst_n]

# A reset edge must reach every reset synchronizer and every gated ready,
# valid and credit output within one period of the faster clock, output
# delays included.
set_max_delay $bound_ps -ignore_clock_latency -from $reset_ports

# Same ports as above. The synchronizers take the release, so the reset has no
# hold relation to either clock.
set_false_path -hold -from $reset_ports
