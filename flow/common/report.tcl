# PLACEMENT REPORT

proc placement_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set figures [dict create cells 0 cell_area 0.0 taps 0 flops 0 scan_flops 0 buffers 0 macros 0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      continue
    }
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr figures taps
      continue
    }
    dict incr figures cells
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr figures flops
    }
    if {[string match SDF* $name]} {
      dict incr figures scan_flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr figures buffers
    }
  }
  dict set figures core_area $core_area
  dict set figures utilization [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) / $core_area}]
  return $figures
}

proc write_placement_report {file loop_pattern} {
  set figures [placement_figures]
  set text ""
  append text [format "core area          %10.1f um2\n" [dict get $figures core_area]]
  append text [format "cell area          %10.1f um2 (taps included)\n" [dict get $figures cell_area]]
  append text [format "macro area         %10.1f um2 in %d macros\n" [dict get $figures macro_area] [dict get $figures macros]]
  append text [format "utilization        %10.1f %%\n" [expr {100.0 * [dict get $figures utilization]}]]
  append text [format "cells              %10d (taps excluded)\n" [dict get $figures cells]]
  append text [format "taps               %10d\n" [dict get $figures taps]]
  append text [format "flops              %10d, %d of them scan flops\n" [dict get $figures flops] [dict get $figures scan_flops]]
  append text [format "buffers            %10d\n" [dict get $figures buffers]]
  with_output_to_variable slack {
    report_worst_slack -max -digits 1
    report_tns -digits 1
  }
  append text "$slack\n"

  set loop_registers {}
  foreach register [all_registers -cells] {
    if {[string match $loop_pattern [get_full_name $register]]} {
      lappend loop_registers $register
    }
  }
  if {[llength $loop_registers] > 0} {
    with_output_to_variable path {
      report_checks -path_delay max -from $loop_registers -to $loop_registers \
        -fields {fanout capacitance slew} -digits 1
    }
    append text "\nworst path within the merge loop ($loop_pattern):\n$path\n"
  } elseif {$loop_pattern ne ""} {
    append text "\nno registers match $loop_pattern, so the merge loop is not reported\n"
  }
  with_output_to_variable path {
    report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
  }
  append text "\nworst path:\n$path\n"

  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts $text
  return $figures
}
