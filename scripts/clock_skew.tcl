# SINKS
# Every rising-edge register and every register file clock pin of clk_core. Clock gates are not
# sinks. The arrival of a sink is taken midway between its early and late arrival.
set skew_clock clk_core
set skew_limit 100.0                   ;# the specification's skew target through the hierarchy
set partition_budget 50.0              ;# the partition's share of it
set top_budget 50.0                    ;# the top's share of it

set sinks [all_registers -rise_clock $skew_clock -edge_triggered -clock_pins]
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    lappend sinks $pin
  }
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] == 0} {
  error "clock skew: no sinks of $skew_clock"
}

# ARRIVALS
set arrivals {}
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set name [get_full_name $pin]
  if {![regexp "\\($skew_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock skew: no rising $skew_clock arrival at $name in\n$text"
  }
  set level top
  regexp {^(g_part\[\d+\]\.u_part)/} $name -> level
  dict lappend arrivals $level [list [expr {($early + $late) / 2.0}] $name]
}

# SPREADS
proc spread {points} {
  set sorted [lsort -real -index 0 $points]
  set sum 0.0
  foreach point $sorted {
    set sum [expr {$sum + [lindex $point 0]}]
  }
  return [dict create first [lindex $sorted 0] last [lindex $sorted end] \
    mean [expr {$sum / [llength $sorted]}] \
    spread [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
}

puts $report "\nclock $skew_clock, [llength $sinks] sinks, arrivals in ps"
puts $report [format {%-18s %6s %8s %8s %8s} level sinks mean earliest spread]
set flat_points {}
set balance_points {}
set part_worst {0.0 none}
dict for {level points} $arrivals {
  set figures [spread $points]
  puts $report [format {%-18s %6d %8.1f %8.1f %8.1f} $level [llength $points] \
    [dict get $figures mean] [lindex [dict get $figures first] 0] [dict get $figures spread]]
  lappend flat_points {*}$points
  if {$level eq "top"} {
    lappend balance_points {*}$points
  } else {
    lappend balance_points [list [dict get $figures mean] "$level mean"]
    if {[dict get $figures spread] > [lindex $part_worst 0]} {
      set part_worst [list [dict get $figures spread] $level]
    }
  }
}
if {![dict exists $arrivals top] || [dict size $arrivals] != [llength $parts] + 1} {
  error "clock skew: sinks found in [dict keys $arrivals], expected the top and [llength $parts] partitions"
}

# The top's share is its own sinks against the mean insertion of each partition.
set flat [spread $flat_points]
set balance [spread $balance_points]
set flat_skew [dict get $flat spread]
set top_skew [dict get $balance spread]
set part_skew [lindex $part_worst 0]

puts $report ""
puts $report [format {flat spread        %6.1f ps (limit %.0f), earliest %s, latest %s} $flat_skew $skew_limit \
  [lindex [dict get $flat first] 1] [lindex [dict get $flat last] 1]]
puts $report [format {partition spread   %6.1f ps (budget %.0f), worst in %s} $part_skew $partition_budget [lindex $part_worst 1]]
puts $report [format {top spread         %6.1f ps (budget %.0f), earliest %s, latest %s} $top_skew $top_budget \
  [lindex [dict get $balance first] 1] [lindex [dict get $balance last] 1]]
foreach {name value limit} [list flat $flat_skew $skew_limit partition $part_skew $partition_budget top $top_skew $top_budget] {
  set verdict within
  if {$value > $limit} {
    set verdict over
  }
  puts [format {%-6s %-8s %-8s %-16s %10.1f  %s %.0f ps} $mode $corner skew $name $value $verdict $limit]
}
if {$flat_skew > $skew_limit} {
  lappend faults [format {flat skew of %s is %.1f ps, over %.0f} $skew_clock $flat_skew $skew_limit]
}
if {$part_skew > $partition_budget} {
  lappend faults [format {partition skew of %s is %.1f ps in %s, over its share of %.0f} $skew_clock $part_skew \
    [lindex $part_worst 1] $partition_budget]
}
if {$top_skew > $top_budget} {
  lappend faults [format {top skew of %s is %.1f ps, over its share of %.0f} $skew_clock $top_skew $top_budget]
}
