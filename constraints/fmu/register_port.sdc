# REGISTER PORT
# Every register port pin is registered in clk_reg beside the west edge, so the budget is an
# ordinary path within the clk_reg period.
if {$::sdc_mode eq "func"} {
  set reg_budget 2000
} else {
  set reg_budget $shift_budget
}
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
