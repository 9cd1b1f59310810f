# ==============================================================================
# ports_scan.sdc : scan chain ports on their chain clocks
# ==============================================================================

# Chains 0 to 15 shift on core_clk and chain 16 on cmd_clk.
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chain_inputs  "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set core_chain_inputs  [get_ports $core_chain_inputs]
set core_chain_outputs [get_ports $core_chain_outputs]
set command_chain_input  [get_ports {scan_in[16]}]
set command_chain_output [get_ports {scan_out[16]}]

set_input_delay  {*}$core_arrival -max $budget_ps(scan) $core_chain_inputs
set_input_delay  {*}$core_arrival -min 0                $core_chain_inputs
set_output_delay {*}$core_arrival -max $budget_ps(scan) $core_chain_outputs
set_output_delay {*}$core_arrival -min 0                $core_chain_outputs

set_input_delay  {*}$cmd_arrival  -max $budget_ps(scan) $command_chain_input
set_input_delay  {*}$cmd_arrival  -min 0                $command_chain_input
set_output_delay {*}$cmd_arrival  -max $budget_ps(scan) $command_chain_output
set_output_delay {*}$cmd_arrival  -min 0                $command_chain_output
