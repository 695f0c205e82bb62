# SAMPLE-SET STREAM
if {$::sdc_mode eq "func"} {
  set in_budget 400
} else {
  set in_budget $shift_budget
}
set_input_delay {*}$core_outside -max $in_budget [get_ports {in_valid in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$core_outside -max $in_budget [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]
