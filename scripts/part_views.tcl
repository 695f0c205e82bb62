proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "partition views check: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "partition views check: $name names $path, which is missing"
  }
  return $path
}

set corner [setting VIEWS_CORNER]
set out [setting VIEWS_FIGURES]
set start [clock seconds]

# INPUTS
set netlist [input_file VIEWS_NETLIST]
set spef [input_file VIEWS_SPEF]
set sdc [input_file VIEWS_SDC]
set macro_lib [input_file VIEWS_MACRO_LIB]
set grade [setting CORE_PERIOD_PS]

# LIBRARIES, NETLIST AND PARASITICS
foreach lib [setting VIEWS_LIBS] {
  if {![file readable $lib]} {
    error "partition views check: library $lib is missing"
  }
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $netlist
link_design [setting VIEWS_TOP]
read_spef $spef
puts "read after [expr {[clock seconds] - $start}] s"

# CONSTRAINTS
# The context is the one in which the views are written: no driving cells, derates and
# uncertainty as the SDC sets them. The SDC is read as before the clock tree, so that every port
# budget is a plain delay on its clock, which can then be replaced. The clock of every budgeted
# port, the outputs' load and the global cell derates are noted while the file is read.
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
set port_clocks [dict create]
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::${command}_sdc
  proc ::$command {args} [format {
    set at [lsearch -exact $args -clock]
    set ports [port_names [lindex $args end]]
    if {$at < 0 || [llength $ports] == 0} {
      error "partition views check: cannot follow %1$s $args"
    }
    foreach port $ports {
      dict set ::port_clocks $port [lindex $args $at+1]
    }
    uplevel 1 [linsert $args 0 ::%1$s_sdc]
  } $command]
}

set output_load {}
rename ::set_load ::set_load_sdc
proc ::set_load {args} {
  set value [lindex $args end-1]
  if {[string is double -strict $value] && [llength [port_names [lindex $args end]]] > 0} {
    set ::output_load $value
  }
  uplevel 1 [linsert $args 0 ::set_load_sdc]
}

# A global derate has no object after its factor. The model's delay arcs leave it out and the
# reading timer applies it, so the comparison needs both.
set derates [dict create]
rename ::set_timing_derate ::set_timing_derate_sdc
proc ::set_timing_derate {args} {
  set factor [lindex $args end]
  if {"-cell_delay" in $args && [string is double -strict $factor]} {
    foreach side {early late} {
      if {"-$side" in $args} {
        dict set ::derates $side $factor
      }
    }
  }
  uplevel 1 [linsert $args 0 ::set_timing_derate_sdc]
}

read_sdc $sdc
foreach command {set_input_delay set_output_delay set_timing_derate set_load} {
  rename ::$command {}
  rename ::${command}_sdc ::$command
}
if {![dict exists $derates early] || ![dict exists $derates late] || $output_load eq ""} {
  error "partition views check: $sdc sets no global early and late cell derate or no load on the outputs"
}
set_propagated_clock [all_clocks]
puts "constraints read after [expr {[clock seconds] - $start}] s"

# LEAST PERIOD
# Read as the view session reads it, with the SDC's uncertainty and no port paths.
with_output_to_variable text {
  report_clock_min_period
}
set periods [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp "(?n)^$name period_min = (\[0-9.\]+) fmax" $text -> least]} {
    error "partition views check: no least period of $name in:\n$text"
  }
  dict set periods $name $least
}

# PORT DELAYS
# Uncertainty is left out, as the model leaves it out, and every budget becomes 0 on its clock,
# so that a port's slack gives its figure directly: setup is the period less the setup slack,
# hold the negated hold slack, the late clock to output the period less the setup slack, and
# the early clock to output the hold slack.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# A port that reaches no cell has no path, so it gets no figure.
set inputs {}
set outputs {}
set unconnected {}
foreach port [lsort -dictionary [dict keys $port_clocks]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set net [get_nets -quiet $port]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    lappend unconnected $port
  } elseif {$direction eq "input"} {
    lappend inputs $port
    set_input_delay 0 -clock [dict get $port_clocks $port] $object
  } elseif {$direction eq "output"} {
    lappend outputs $port
    set_output_delay 0 -clock [dict get $port_clocks $port] $object
  } else {
    error "partition views check: $port is $direction"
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
  if {$name ni $inputs && $name ni $clock_ports && $name ni $unconnected} {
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

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f $value]
}

set channel [open $out.part w]
puts $channel "corner $corner"
puts $channel "grade $grade"
puts $channel "derate [dict get $derates early] [dict get $derates late]"
puts $channel "output_load $output_load"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $channel [format "period %s %.3f" $name [get_property $clock period]]
  puts $channel [format "least_period %s %.3f" $name [dict get $periods $name]]
}
foreach port $inputs {
  set clock [dict get $port_clocks $port]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [slack $port slack_max_$edge]
    set hold [slack $port slack_min_$edge]
    puts $channel "input $port $clock $edge setup [figure [expr {$setup eq "" ? "" : $period - $setup}]]"
    puts $channel "input $port $clock $edge hold [figure [expr {$hold eq "" ? "" : -$hold}]]"
  }
}
foreach port [lsort -dictionary $unbudgeted] {
  puts $channel "unbudgeted $port"
}
foreach port $unconnected {
  puts $channel "unconnected $port"
}
foreach port $outputs {
  set clock [dict get $port_clocks $port]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [slack $port slack_max_$edge]
    set hold [slack $port slack_min_$edge]
    puts $channel "output $port $clock $edge late_clock_to_output [figure [expr {$setup eq "" ? "" : $period - $setup}]]"
    puts $channel "output $port $clock $edge early_clock_to_output [figure $hold]"
  }
}
puts $channel "end [llength $inputs] inputs [llength $unbudgeted] unbudgeted [llength $unconnected] unconnected [llength $outputs] outputs"
close $channel
file rename -force $out.part $out
puts "figures of [llength $inputs] inputs and [llength $outputs] outputs after [expr {[clock seconds] - $start}] s"
