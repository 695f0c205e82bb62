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

# CORE CLOCK
if {$::sdc_mode eq "func"} {
  set core_period $grade_period
} else {
  set core_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
if {$::sdc_mode eq "func"} {
  # Functional mode: scan muxes and clock gate test pins stay on their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift: every scan flop takes its scan input and every clock gate passes the clock.
  set_case_analysis 1 [get_ports scan_en]
  # Shift: test mode is on, as the top holds it during shift.
  set_case_analysis 1 [get_ports scan_mode]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register file has a typical view only, so its own delays and its setup time carry 10% in place of 5%.
# Its hold time is left as the view gives it. Hold binds at the fast corner, where a typical hold time
# is already the longer one, and a factor below 1 would shorten it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
