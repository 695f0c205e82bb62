# DRIVERS AND LOADS
# Timing views are written with timing_view set to 1 and no driving cell, since the view would
# otherwise carry the driver's delay into every arc from the clock port.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered beside its pin inside the partition, so the partition needs little of
# the period there. The top gets half the period to reach an input and 40% from an output, for
# its transport registers and the wires to the back row.
set input_budget [expr {0.5 * $core_period}]
set output_budget [expr {0.4 * $core_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
