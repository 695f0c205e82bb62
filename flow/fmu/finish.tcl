set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/fmu/settings.tcl
source $flow/fmu/clocks.tcl

# LIBRARIES BY CORNER
# The typical corner is where the clock-pin slew limit applies.
set corners {slow fast typical}
set platform $::env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIBS_$corner) [list [dict get $partition_libs $corner]]] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)

# A metal revision's final stage starts from its own ECO database, given as FINAL_SOURCE.
load_stage [env_or FINAL_SOURCE $stage_dir/vt_swap/vt_swap.odb]
set ::clock_tree_built 1
read_constraints $constraints
set_layer_parasitics

# The platform gives the power layers no resistance. These are the extraction
# rules' values, so that nothing downstream guesses them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set out $stage_dir/final
file mkdir $out

# FILLER
# Decaps are left out, since one placed after routing can break spacing to
# the wires above it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}

# FINAL DATABASE
# Written before extraction, which drops the router's patches. It takes its
# final name only once the checks below have passed.
write_db $out/unchecked.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER*} $out/final.v

# EXTRACTION
extract_routed $out/final.def $out/$design.spef $corners $macro_lefs

# The port delays follow the mean clock arrival, which the timer takes when
# the constraints are read, so they are read again on the extracted wires.
read_constraints $constraints

# CLOCK FIGURES
# A clock-pin slew over its limit stops the stage. A skew over the top's share
# is written to the report and to clock_misses.txt, and the stage goes on, so
# that the layout can still be judged: the share is the plan's, and the
# specification's limit is the flat 100 ps, which the project's own check
# measures over both levels.
set skew_limit 50.0                    ;# the top's share of the flat 100 ps
set slew_limit 60.0                    ;# at clock pins, typical corner
set faults {}
set misses {}
set clock_text {}
foreach corner $corners {
  set tables [internal_delay_tables [dict get $partition_libs $corner]]
  set figures [clock_figures $corner clk_core [register_clock_pins clk_core] [partition_clock_pins] $tables \
    [clock_tree_pins clk_core]]
  lappend clock_text [format_clock_figures $corner clk_core $figures]
  if {[dict get $figures skew] > $skew_limit} {
    lappend misses [format "clk_core skew %.1f ps at the %s corner, over the top's share of %.0f ps" \
      [dict get $figures skew] $corner $skew_limit]
  }
  set reg_figures [clock_figures $corner clk_reg [register_clock_pins clk_reg] {} {} [clock_tree_pins clk_reg]]
  lappend clock_text [format_clock_figures $corner clk_reg $reg_figures]
  if {$corner eq "typical"} {
    foreach result [list $figures $reg_figures] {
      lassign [dict get $result sink_slew] slew pin
      if {$slew > $slew_limit} {
        lappend faults [format "clock pin slew %.1f ps at %s" $slew $pin]
      }
    }
  }
}

# REPORT
with_output_to_variable text {
  puts [join $clock_text "\n"]
  foreach miss $misses {
    puts "MISS $miss"
  }
  foreach corner $corners {
    puts "\n$corner corner"
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes slow -digits 1
  report_checks -path_delay min -scenes fast -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_design_area
  report_cell_usage
}
set channel [open $out/final.rpt w]
puts $channel $text
close $channel
puts $text

set channel [open $out/clock_misses.txt w]
puts -nonewline $channel [join [lmap miss $misses {string cat $miss "\n"}] ""]
close $channel

if {[llength $faults] > 0} {
  error "clock limits missed: [join $faults {, }]"
}

file rename -force $out/unchecked.odb $out/final.odb
