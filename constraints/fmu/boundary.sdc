# DRIVERS AND LOADS
# Timing views are written with timing_view set to 1 and no driving cell, since the view would
# otherwise carry the driver's delay into every arc from a clock port.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set shift_budget 3000
