# RESOLVE STREAM
if {$::sdc_mode eq "func"} {
  set out_budget 410
} else {
  set out_budget $shift_budget
}
set_output_delay {*}$core_outside -max $out_budget [get_ports {out_valid out_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data*}]
set_input_delay {*}$core_outside -max $out_budget [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
