# ==============================================================================
# crossings.sdc : core_clk and cmd_clk crossings in u_cmd_cdc
# ==============================================================================

# Only the command and completion FIFOs and the resets that flush them cross
# between the two clocks. Each crossing is bounded to one period of the faster
# clock, so a Gray pointer changes at most one bit within a capture period and
# a FIFO word has settled before the pointer that announces it has passed its
# synchronizer. Hold has no meaning between asynchronous clocks and is left
# out on the same paths. Any other path between the clocks stays timed.

# ------------------------------------------------------------------------------
# Gray pointers into synchronizers
# ------------------------------------------------------------------------------

# meta_q is the first stage of every asr_sync and the only register that
# samples the other domain. Its D pin alone is named, so the scan input keeps
# its own timing, and each exception names the clock that launches into it,
# so the synchronizer's own reset into meta_q stays timed.
set core_first_stages {}
foreach pin [all_registers -clock core_clk -data_pins] {
    if {[string match {*.meta_q*/D} [get_full_name $pin]]} {
        lappend core_first_stages $pin
    }
}
set cmd_first_stages {}
foreach pin [all_registers -clock cmd_clk -data_pins] {
    if {[string match {*.meta_q*/D} [get_full_name $pin]]} {
        lappend cmd_first_stages $pin
    }
}

# Pointer bits launched on cmd_clk and taken by a first stage on core_clk.
set_max_delay $bound_ps -ignore_clock_latency -from [get_clocks cmd_clk] -to $core_first_stages

# Same paths as above, no hold relation between the clocks.
set_false_path -hold -from [get_clocks cmd_clk] -to $core_first_stages

# Pointer bits launched on core_clk and taken by a first stage on cmd_clk.
set_max_delay $bound_ps -ignore_clock_latency -from [get_clocks core_clk] -to $cmd_first_stages

# Same paths as above, no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to $cmd_first_stages

# ------------------------------------------------------------------------------
# FIFO words
# ------------------------------------------------------------------------------

set command_words    [get_cells {u_cmd_cdc.g_command_word*.stored*}]
set completion_words [get_cells {u_cmd_cdc.g_completion_word*.stored*}]

# Command words written on cmd_clk and read on core_clk once the synchronized
# write pointer covers them.
set_max_delay $bound_ps -ignore_clock_latency -from $command_words -to [get_clocks core_clk]

# Same paths as above, no hold relation between the clocks.
set_false_path -hold -from $command_words -to [get_clocks core_clk]

# Completion words written on core_clk and read on cmd_clk once the
# synchronized write pointer covers them.
set_max_delay $bound_ps -ignore_clock_latency -from $completion_words -to [get_clocks cmd_clk]

# Same paths as above, no hold relation between the clocks.
set_false_path -hold -from $completion_words -to [get_clocks cmd_clk]

# ------------------------------------------------------------------------------
# Resets into the other domain
# ------------------------------------------------------------------------------

set core_reset_in_cmd [get_cells {u_cmd_cdc.u_core_reset_cmd_sync.*}]
set cmd_reset_in_core [get_cells {u_cmd_cdc.u_cmd_reset_core_sync.*}]

# The synchronized core_clk reset clears the reset synchronizer on cmd_clk,
# which takes its release.
set_max_delay $bound_ps -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_in_cmd

# Same paths as above, no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_in_cmd

# The synchronized cmd_clk reset clears the reset synchronizer on core_clk,
# which takes its release.
set_max_delay $bound_ps -ignore_clock_latency -from [get_clocks cmd_clk] -to $cmd_reset_in_core

# Same paths as above, no hold relation between the clocks.
set_false_path -hold -from [get_clocks cmd_clk] -to $cmd_reset_in_core
