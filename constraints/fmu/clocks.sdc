# SPEED GRADE
# One layout serves two speed grades, and the core clock's period in func is the one value that
# differs between them: 909 ps for 1.1 GHz and 833 ps for 1.2 GHz. Whoever reads these constraints
# gives it as CORE_PERIOD_PS, a Tcl or an environment variable. Every budget that derives from the
# period follows it; the derivations are in the plan, section Constraints.
if {[info exists ::CORE_PERIOD_PS]} {
  set grade_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set grade_period $::env(CORE_PERIOD_PS)
} else {
  error "CORE_PERIOD_PS is not set: give the core clock's period in ps for the grade (909 or 833)"
}
if {![string is integer -strict $grade_period] || $grade_period < 500 || $grade_period > 2000} {
  error "CORE_PERIOD_PS is '$grade_period': a whole number of ps between 500 and 2000 is expected"
}

# CORE AND REGISTER PORT CLOCKS
# In shift the tester drives both clock ports in phase at 10 ns.
if {$::sdc_mode eq "func"} {
  set core_period $grade_period
  set reg_period 5000
} else {
  set core_period 10000
  set reg_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# MODE
if {$::sdc_mode eq "func"} {
  # Functional mode: scan muxes and clock gate test pins stay on their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers are in use, not bypassed.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift: every scan flop takes its scan input and every clock gate passes the clock.
  set_case_analysis 1 [get_ports scan_en]
  # Shift: the reset synchronizers are bypassed, so the tester drives every reset.
  set_case_analysis 1 [get_ports scan_mode]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
