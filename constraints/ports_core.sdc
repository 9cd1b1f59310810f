# ==============================================================================
# ports_core.sdc : core_clk interface budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Request lanes
# ------------------------------------------------------------------------------

set request_inputs  [get_ports {req?_valid req?_data*}]
set request_outputs [get_ports req?_ready]

set_input_delay  {*}$core_arrival -max $budget_ps(request) $request_inputs
set_input_delay  {*}$core_arrival -min 0                   $request_inputs
set_output_delay {*}$core_arrival -max $budget_ps(request) $request_outputs
set_output_delay {*}$core_arrival -min 0                   $request_outputs

# ------------------------------------------------------------------------------
# Resolved outputs
# ------------------------------------------------------------------------------

set response_inputs  [get_ports rsp?_ready]
set response_outputs [get_ports {rsp?_valid rsp?_data*}]

set_input_delay  {*}$core_arrival -max $budget_ps(response) $response_inputs
set_input_delay  {*}$core_arrival -min 0                    $response_inputs
set_output_delay {*}$core_arrival -max $budget_ps(response) $response_outputs
set_output_delay {*}$core_arrival -min 0                    $response_outputs

# ------------------------------------------------------------------------------
# Fetch link
# ------------------------------------------------------------------------------

set fetch_inputs  [get_ports fet_credit]
set fetch_outputs [get_ports {fet_valid fet_data*}]

set_input_delay  {*}$core_arrival -max $budget_ps(fetch) $fetch_inputs
set_input_delay  {*}$core_arrival -min 0                 $fetch_inputs
set_output_delay {*}$core_arrival -max $budget_ps(fetch) $fetch_outputs
set_output_delay {*}$core_arrival -min 0                 $fetch_outputs

# ------------------------------------------------------------------------------
# Fill link
# ------------------------------------------------------------------------------

set fill_inputs  [get_ports {fil_valid fil_data*}]
set fill_outputs [get_ports fil_credit]

set_input_delay  {*}$core_arrival -max $budget_ps(fill) $fill_inputs
set_input_delay  {*}$core_arrival -min 0                $fill_inputs
set_output_delay {*}$core_arrival -max $budget_ps(fill) $fill_outputs
set_output_delay {*}$core_arrival -min 0                $fill_outputs
