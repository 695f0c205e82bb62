# SAMPLE SET IN
set sample_ports [get_ports {ss_early_valid ss_valid ss_data*}]
set_input_delay {*}$outside -max $input_budget $sample_ports
set_input_delay {*}$outside -min 0 $sample_ports
