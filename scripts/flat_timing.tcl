proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "flat timing: $name names $path, which is missing"
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set checks [setting FLAT_CHECKS]
set out [setting FLAT_OUT]
set session ${mode}_$corner
set start [clock seconds]

# INPUTS
# Every input is looked for before anything is read, so that a missing level fails at once.
set part_netlist [input_file PART_NETLIST]
set part_spef [input_file PART_SPEF]
set top_netlist [input_file TOP_NETLIST]
set sdc [input_file FLAT_SDC]
set macro_lib [input_file FLAT_MACRO_LIB]
set top_spef ""
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  set top_spef [input_file TOP_SPEF]
}
file mkdir $out
set report [open $out/$session.rpt w]
set faults {}

# LIBRARIES
# Every flavour of the corner, then the register file, whose typical view serves every corner.
set libs [setting FLAT_LIBS]
foreach lib $libs {
  if {![file readable $lib]} {
    error "flat timing: library $lib is missing"
  }
  read_liberty $lib
}
read_liberty $macro_lib
set macro_master [file rootname [file tail $macro_lib]]

# NETLISTS
set part_module [setting FLAT_PART_MODULE]
set part_count [setting FLAT_PARTITIONS]
read_verilog $part_netlist
read_verilog $top_netlist
link_design [setting FLAT_TOP]

set parts [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $part_module"] { get_full_name $cell }]]
set expected {}
for {set p 0} {$p < $part_count} {incr p} {
  lappend expected "g_part\[$p\].u_part"
}
if {$parts ne $expected} {
  error "flat timing: partition instances are {$parts}, expected {$expected}"
}
foreach part $parts {
  if {[llength [get_cells -quiet "$part/*"]] == 0} {
    error "flat timing: $part is empty, so $part_module was not linked from its netlist"
  }
}
set instances [get_cells -hierarchical *]
set macros [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]
puts $report "design [setting FLAT_TOP], $part_count x $part_module, [llength $instances] instances, [llength $macros] macros"

puts "linked after [expr {[clock seconds] - $start}] s"

# PARASITICS
# Without the top's own SPEF the run still reports, so that the partitions can be judged before the
# top is routed, but it can never pass.
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  lappend faults "no parasitics for the top's own nets (TOP_SPEF is empty)"
}
foreach part $parts {
  read_spef -path $part $part_spef
}

puts "parasitics read after [expr {[clock seconds] - $start}] s"

# CONSTRAINTS
# The top's SDC never sees the register file, which sits inside the partitions, so its typical-only
# derates are added here as the partition's own SDC gives them.
set ::clock_tree_built 1
read_sdc $sdc
if {[llength $macros] > 0} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro_master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro_master]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro_master]
}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set row [format {clock %-8s period %7.1f} $clock [get_property [get_clocks $clock] period]]
  puts $report $row
  puts $row
}

puts "constraints read after [expr {[clock seconds] - $start}] s"

# ANNOTATION
# A driver without parasitics counts only if its net has a load, since the kit's adders leave
# unused outputs that extraction skips. Without the top's SPEF nearly every top net is missing,
# and only the count is given.
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "flat timing: no annotation summary in\n$text"
}
set loaded {}
if {$top_spef ne ""} {
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] eq ""} {
      error "flat timing: cannot find the unannotated driver $name"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
}
puts $report "unannotated drivers $unannotated, of them with a load [llength $loaded]"
foreach name [lrange $loaded 0 19] {
  puts $report "  $name"
}
if {[llength $loaded] > 0} {
  lappend faults "[llength $loaded] loaded nets have no parasitics, for example [lindex $loaded 0]"
}
puts "annotation read after [expr {[clock seconds] - $start}] s"

# SLACK BY GROUP
# Recovery and clock gating checks go with setup, removal with hold. Only setup and hold must find
# paths, in every clock.
# Hold at a corner may have to keep a margin past zero (FLAT_HOLD_FLOOR, in ps).
set hold_floor 0.0
if {[info exists ::env(FLAT_HOLD_FLOOR)] && $::env(FLAT_HOLD_FLOOR) ne ""} {
  set hold_floor $::env(FLAT_HOLD_FLOOR)
}
set kinds {}
if {"setup" in $checks} {
  lappend kinds setup max_delay recovery recovery gating clock_gating_setup
}
if {"hold" in $checks} {
  lappend kinds hold min_delay removal removal gating clock_gating_hold
}
puts $report "\n[format {%-6s %-8s %-8s %-16s %10s} mode corner check group slack]"
foreach {kind flag} $kinds {
  with_output_to_variable text [list report_check_types -$flag -digits 1]
  set table 0
  set seen {}
  foreach line [split $text "\n"] {
    if {[regexp {^-+$} $line]} {
      set table 1
      continue
    }
    if {!$table || [string trim $line] in {"" "No paths found."}} {
      continue
    }
    if {![regexp {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
      error "flat timing: cannot read '$line' in the $kind slack table"
    }
    lappend seen $group
    set row [format {%-6s %-8s %-8s %-16s %10.1f} $mode $corner $kind $group $slack]
    puts $report $row
    puts $row
    if {$slack < 0.0} {
      lappend faults "$kind slack $slack ps in group $group"
    }
    if {$kind eq "hold" && $hold_floor > 0.0 && $slack < $hold_floor} {
      lappend faults "hold slack $slack ps in group $group, under the floor of $hold_floor ps"
    }
  }
  if {!$table} {
    error "flat timing: no $kind slack table in\n$text"
  }
  if {$kind in {setup hold}} {
    foreach clock [all_clocks] {
      if {[get_name $clock] ni $seen} {
        lappend faults "no $kind paths in clock group [get_name $clock]"
      }
    }
  }
}

puts "slack reported after [expr {[clock seconds] - $start}] s"

# WORST PATHS
foreach {kind delay} {setup max hold min} {
  if {$kind ni $checks} {
    continue
  }
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 3 -format full_clock -digits 1]
  puts $report "\n$kind paths\n$text"
}

# SKEW
if {"skew" in $checks} {
  source [file join [file dirname [info script]] clock_skew.tcl]
}

# VERDICT
puts $report ""
foreach fault $faults {
  puts $report "FAIL $session: $fault"
  puts "FAIL $session: $fault"
}
if {[llength $faults] == 0} {
  puts $report "PASS $session"
  puts "PASS $session"
}
close $report
exit [expr {[llength $faults] > 0}]
