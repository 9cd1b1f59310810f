# ==============================================================================
# ports_cmd.sdc : cmd_clk interface budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Command channel
# ------------------------------------------------------------------------------

set command_inputs  [get_ports {cmd_valid cmd_data*}]
set command_outputs [get_ports cmd_ready]

set_input_delay  {*}$cmd_arrival -max $budget_ps(command) $command_inputs
set_input_delay  {*}$cmd_arrival -min 0                   $command_inputs
set_output_delay {*}$cmd_arrival -max $budget_ps(command) $command_outputs
set_output_delay {*}$cmd_arrival -min 0                   $command_outputs

# ------------------------------------------------------------------------------
# Completions
# ------------------------------------------------------------------------------

set completion_inputs  [get_ports cpl_ready]
set completion_outputs [get_ports {cpl_valid cpl_data*}]

set_input_delay  {*}$cmd_arrival -max $budget_ps(completion) $completion_inputs
set_input_delay  {*}$cmd_arrival -min 0                      $completion_inputs
set_output_delay {*}$cmd_arrival -max $budget_ps(completion) $completion_outputs
set_output_delay {*}$cmd_arrival -min 0                      $completion_outputs
