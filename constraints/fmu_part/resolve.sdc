# RESOLVE STEP IN
set_input_delay {*}$outside -max $input_budget [get_ports rs_step]
set_input_delay {*}$outside -min 0 [get_ports rs_step]

# RESOLVED PIXEL OUT
set resolve_outputs [get_ports {rs_valid rs_data*}]
set_output_delay {*}$outside -max $output_budget $resolve_outputs
set_output_delay {*}$outside -min 0 $resolve_outputs
