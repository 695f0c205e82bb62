# RESET, SETTINGS AND BIST IN
set control_inputs [get_ports {rst_n cfg_* bist_start}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# STATUS OUT
set status_outputs [get_ports {bist_done bist_fail busy}]
set_output_delay {*}$outside -max $output_budget $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs
