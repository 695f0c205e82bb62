source [file join [file dirname [file dirname [file normalize [info script]]]] flow common setup.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "regfile slack: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "regfile slack: $name names $path, which is missing"
  }
  return $path
}

set corner [setting REGFILE_CORNER]
set out [setting REGFILE_OUT]
set odb [input_file REGFILE_ODB]
set spef [input_file REGFILE_SPEF]
set sdc [input_file REGFILE_SDC]
set macro_lib [input_file REGFILE_MACRO_LIB]
set macro_master [file rootname [file tail $macro_lib]]
file mkdir [file dirname $out]
set faults {}

# LIBRARIES AND LAYOUT
set platform [setting PLATFORM]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
foreach lib [setting REGFILE_LIBS] {
  if {![file readable $lib]} {
    error "regfile slack: library $lib is missing"
  }
  read_liberty $lib
}
read_liberty $macro_lib
set_thread_count [setting THREADS]
load_stage $odb

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_constraints $sdc
read_spef $spef

set macros [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]
if {[llength $macros] == 0} {
  error "regfile slack: the layout has no $macro_master"
}

# WORST PATHS
# Each report must give one path with its slack, the register file's pin on it, and for
# paths into the register file its check. A report that lacks any of them is a fault.
set number {(-?[0-9]+\.[0-9]+)}
set report [open $out.part w]

proc worst_path {side delay} {
  global macros macro_master number report faults
  set name [expr {$side eq "from" ? "launched" : "captured"}]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  with_output_to_variable text [list report_checks -$side $macros -path_delay $delay -format full_clock -digits 2]
  puts $report "$name, $check\n$text"

  set path [dict create name $name check $check]
  if {![regexp -line "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $text -> slack]} {
    lappend faults "$name $check: no slack in the report"
    return $path
  }
  dict set path slack $slack

  # The register file's own line: its clock to output when launched, the pin checked when captured.
  set macro_lines [regexp -all -inline -line "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+) \\($macro_master\\)$" $text]
  set pins {}
  foreach {line increment arrival pin} $macro_lines {
    if {![string match */*clk $pin]} {
      lappend pins $pin $increment
    }
  }
  if {[llength $pins] != 2} {
    lappend faults "$name $check: [expr {[llength $pins] / 2}] data pins of $macro_master on the path, expected 1"
    return $path
  }
  lassign $pins pin increment
  dict set path pin $pin

  if {$side eq "from"} {
    dict set path basis "clock to output"
    dict set path basis_ps $increment
  } else {
    if {![regexp -line "^\\s*$number\\s+$number\\s+library $check time$" $text -> requirement]} {
      lappend faults "$name $check: no library $check time in the report"
      return $path
    }
    dict set path basis "$check requirement"
    dict set path basis_ps [expr {abs($requirement)}]
  }
  return $path
}

set paths {}
foreach delay {max min} {
  foreach side {from to} {
    lappend paths [worst_path $side $delay]
  }
}
close $report
file rename -force $out.part $out.paths

# SUMMARY
# For setup, the slack is also given as the share of the register file's clock to output or
# setup requirement that the path could still take on top of the derate.
set core_clock [get_clocks -quiet clk_core]
set period [expr {$core_clock eq "" ? "no clk_core" : "clk_core at [format %.0f [get_property $core_clock period]] ps"}]
set lines [list "register files: [llength $macros] instances of $macro_master, corner $corner, $period" \
  [format "%-9s %-6s %10s  %-20s %10s %8s  %s" paths check "slack ps" basis "basis ps" absorbs pin]]
foreach path $paths {
  if {![dict exists $path slack] || ![dict exists $path basis_ps]} {
    continue
  }
  set absorbs ""
  if {[dict get $path check] eq "setup"} {
    if {[dict get $path basis_ps] <= 0.0} {
      lappend faults "[dict get $path name] setup: [dict get $path basis] is [dict get $path basis_ps] ps"
      continue
    }
    set absorbs [format "%.0f%%" [expr {100.0 * [dict get $path slack] / [dict get $path basis_ps]}]]
  }
  lappend lines [format "%-9s %-6s %10.2f  %-20s %10.2f %8s  %s" [dict get $path name] [dict get $path check] \
    [dict get $path slack] [dict get $path basis] [dict get $path basis_ps] $absorbs [dict get $path pin]]
}
foreach fault $faults {
  lappend lines "FAIL regfile slack: $fault"
}
if {[llength $faults] == 0} {
  lappend lines "regfile slack: 4 of 4 worst paths read"
}
set channel [open $out w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {[llength $faults] > 0}]
