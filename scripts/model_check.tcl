proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "model check: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "model check: $name names $path, which is missing"
  }
  return $path
}

set corner [setting MODEL_CORNER]
set out [setting MODEL_FIGURES]
set start [clock seconds]

# INPUTS
set part_netlist [input_file PART_NETLIST]
set part_spef [input_file PART_SPEF]
set top_netlist [input_file TOP_NETLIST]
set top_spef [input_file TOP_SPEF]
set sdc [input_file MODEL_SDC]
set macro_lib [input_file MODEL_MACRO_LIB]

# LIBRARIES
foreach lib [setting MODEL_LIBS] {
  if {![file readable $lib]} {
    error "model check: library $lib is missing"
  }
  read_liberty $lib
}
read_liberty $macro_lib
set macro_master [file rootname [file tail $macro_lib]]

# NETLISTS AND PARASITICS
set part_module [setting MODEL_PART_MODULE]
set part_count [setting MODEL_PARTITIONS]
read_verilog $part_netlist
read_verilog $top_netlist
link_design [setting MODEL_TOP]

set parts [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $part_module"] { get_full_name $cell }]]
if {[llength $parts] != $part_count} {
  error "model check: found [llength $parts] instances of $part_module, expected $part_count"
}
foreach part $parts {
  if {[llength [get_cells -quiet "$part/*"]] == 0} {
    error "model check: $part is empty, so $part_module was not linked from its netlist"
  }
}
read_spef $top_spef
foreach part $parts {
  read_spef -path $part $part_spef
}
puts "read after [expr {[clock seconds] - $start}] s"

# CONSTRAINTS
# The context is the one in which the views were written: no driving cells, derates as the SDC
# sets them. The SDC is read as before the clock tree, so that every port budget is a plain
# delay on its clock, which can then be replaced. The clock of every budgeted port is noted
# while the file is read.
proc port_names {objects} {
  set names {}
  foreach object $objects {
    if {![sta::is_object $object] || [sta::object_type $object] ne "Port"} {
      return {}
    }
    lappend names [get_full_name $object]
  }
  return $names
}

set ::timing_view 1
set ::clock_tree_built 0
set model_port_clocks [dict create]
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::${command}_sdc
  proc ::$command {args} [format {
    set at [lsearch -exact $args -clock]
    set ports [port_names [lindex $args end]]
    if {$at < 0 || [llength $ports] == 0} {
      error "model check: cannot follow %1$s $args"
    }
    foreach port $ports {
      dict set ::model_port_clocks $port [lindex $args $at+1]
    }
    uplevel 1 [linsert $args 0 ::%1$s_sdc]
  } $command]
}

# The global late cell derate and the outputs' load are noted too. A timer applies the derate
# to the model's delay arcs but not to its checks, and reads those arcs at the load.
set model_output_load {}
rename ::set_load ::set_load_sdc
proc ::set_load {args} {
  set value [lindex $args end-1]
  if {[string is double -strict $value] && [llength [port_names [lindex $args end]]] > 0} {
    set ::model_output_load $value
  }
  uplevel 1 [linsert $args 0 ::set_load_sdc]
}

set model_late_derate {}
rename ::set_timing_derate ::set_timing_derate_sdc
proc ::set_timing_derate {args} {
  set factor [lindex $args end]
  if {"-late" in $args && "-cell_delay" in $args && [string is double -strict $factor]} {
    set ::model_late_derate $factor
  }
  uplevel 1 [linsert $args 0 ::set_timing_derate_sdc]
}

read_sdc $sdc
foreach command {set_input_delay set_output_delay set_timing_derate set_load} {
  rename ::$command {}
  rename ::${command}_sdc ::$command
}
if {$model_late_derate eq "" || $model_output_load eq ""} {
  error "model check: $sdc sets no global late cell derate or no load on the outputs"
}

# The register files sit inside the partitions, out of the top SDC's sight, so their typical-only
# derates are added here as the partition's own SDC gives them. Uncertainty is left out, as the
# model leaves it out.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]] > 0} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro_master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro_master]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro_master]
}
set_propagated_clock [all_clocks]

# LEAST PERIOD
# The block's least period is read over every register of the flat design, partitions
# included, with the SDC's uncertainty and no port paths, as the view sessions read it.
with_output_to_variable text {
  report_clock_min_period
}
set least_periods [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp "(?n)^$name period_min = (\[0-9.\]+) fmax" $text -> least]} {
    error "model check: no least period of $name in:\n$text"
  }
  dict set least_periods $name $least
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Figures are taken within one clock, so no path between the clocks may set a port's slack.
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
puts "constraints read after [expr {[clock seconds] - $start}] s"

# PORT DELAYS
# Every budget becomes 0 on its clock, so that a port's slack gives its figure directly: setup
# is the period less the setup slack, hold the negated hold slack, and clock to output the
# period less the setup slack.
set inputs {}
set outputs {}
foreach port [lsort -dictionary [dict keys $model_port_clocks]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    lappend inputs $port
    set_input_delay 0 -clock [dict get $model_port_clocks $port] $object
  } elseif {$direction eq "output"} {
    lappend outputs $port
    set_output_delay 0 -clock [dict get $model_port_clocks $port] $object
  } else {
    error "model check: $port is $direction"
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbudgeted {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni $inputs && $name ni $clock_ports} {
    lappend unbudgeted $name
  }
}

# FIGURES
proc slack {port property} {
  set value [get_property [get_ports $port] $property]
  if {[string is double -strict $value]} {
    return $value
  }
  return {}
}

set channel [open $out.part w]
puts $channel "corner $corner"
puts $channel "late_derate $model_late_derate"
puts $channel "output_load $model_output_load"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $channel [format "period %s %.3f" $name [get_property $clock period]]
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  if {[llength $sources] != 1} {
    error "model check: clock $name has [llength $sources] sources, where the model's arc needs one port"
  }
  puts $channel [format "least_period %s %s %.3f" $name [lindex $sources 0] [dict get $least_periods $name]]
}
foreach port $inputs {
  set clock [dict get $model_port_clocks $port]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [slack $port slack_max_$edge]
    set hold [slack $port slack_min_$edge]
    puts $channel [format "input %s %s %s setup %s" $port $clock $edge \
      [expr {$setup eq "" ? "none" : [format %.3f [expr {$period - $setup}]]}]]
    puts $channel [format "input %s %s %s hold %s" $port $clock $edge \
      [expr {$hold eq "" ? "none" : [format %.3f [expr {-$hold}]]}]]
  }
}
foreach port [lsort -dictionary $unbudgeted] {
  puts $channel "unbudgeted $port"
}
foreach port $outputs {
  set clock [dict get $model_port_clocks $port]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [slack $port slack_max_$edge]
    puts $channel [format "output %s %s %s clock_to_output %s" $port $clock $edge \
      [expr {$setup eq "" ? "none" : [format %.3f [expr {$period - $setup}]]}]]
  }
}
puts $channel "end [llength $inputs] inputs [llength $unbudgeted] unbudgeted [llength $outputs] outputs"
close $channel
file rename -force $out.part $out
puts "figures of [llength $inputs] inputs and [llength $outputs] outputs after [expr {[clock seconds] - $start}] s"
