# CLOCK DOMAIN CROSSINGS
# The bounds hold in both modes. In shift these paths end at D pins, which the scan flops ignore.
set core_registers [all_registers -clock clk_core]
set reg_registers [all_registers -clock clk_reg]

# The bound is one functional core period less both clock uncertainties (27 ps setup, 8 ps hold):
# 874 ps at 909 ps and 798 ps at 833 ps. It holds in shift as well, where the period is longer.
set crossing_bound [expr {$grade_period - 35}]

# Register port request, address and data into the core: two-flop synchronizer or data held by the
# handshake. The bound keeps the skew between the held bits well under one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from $reg_registers -to $core_registers
# Same crossing: the clocks are asynchronous, so hold is not checked between them.
set_false_path -hold -from $reg_registers -to $core_registers

# Done level and read data into the register port clock, with the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $reg_registers
# Same crossing: the clocks are asynchronous, so hold is not checked between them.
set_false_path -hold -from $core_registers -to $reg_registers

# RESET INPUTS
set reset_ports [get_ports {rst_core_n rst_reg_n}]
if {$::sdc_mode eq "func"} {
  set clear_pins [all_registers -async_pins]
  # The resets are asserted asynchronously and released through synchronizers, so their delay to
  # the synchronizers' clear pins is bounded.
  set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $clear_pins
  # Same reset inputs: they have no clock, so they have no hold check.
  set_false_path -hold -from $reset_ports -to $clear_pins

  # The core reset also enters clk_reg through a plain two-flop synchronizer, which holds reg_ack
  # low while the core is in reset. Its data pin gets the same bound.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n] -to [all_registers -clock clk_reg -data_pins]
  # Same input: asynchronous to clk_reg, so it has no hold check.
  set_false_path -hold -from [get_ports rst_core_n] -to [all_registers -clock clk_reg -data_pins]
} else {
  set_input_delay {*}$core_outside -max $shift_budget [get_ports rst_core_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
  set_input_delay {*}$reg_outside -max $shift_budget [get_ports rst_reg_n]
  set_input_delay {*}$reg_outside -min 0 [get_ports rst_reg_n]
}
