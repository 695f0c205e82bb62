# CLOCK FIGURES
# The arrival of a sink is taken midway between its early and late arrival,
# and the skew is the spread of these over every flop and register file
# clock pin. Slews are read at every pin of the tree.
proc clock_sinks {} {
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin {rclk wclk} {
        lappend sinks [get_pins "[$inst getName]/$pin"]
      }
    }
  }
  return [lsort -unique $sinks]
}

proc clock_tree_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB|ICG)} $name]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc clock_figures {corner sinks tree_pins} {
  set arrivals {}
  foreach pin $sinks {
    with_output_to_variable text {
      report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clk_core arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 0]}]
  }

  set worst_slew {0.0 {}}
  foreach pin $tree_pins {
    with_output_to_variable text {
      report_slews -scenes $corner -digits 3 $pin
    }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > [lindex $worst_slew 0]} {
        set worst_slew [list $value [get_full_name $pin]]
      }
    }
  }
  return [dict create \
    earliest [lindex $arrivals 0] latest [lindex $arrivals end] \
    mean [expr {$sum / [llength $arrivals]}] \
    skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] \
    slew $worst_slew]
}

# REPORT
set sinks [clock_sinks]
set tree_pins [clock_tree_pins clk_core]
set skew_limit 50.0                    ;# the partition's share of the flat 100 ps
set skew_faults 0
with_output_to_variable text {
  puts "clock sinks [llength $sinks], clock tree pins [llength $tree_pins]"
  foreach corner $corners {
    set figures [clock_figures $corner $sinks $tree_pins]
    puts [format "%-8s insertion delay mean %.1f ps, earliest %.1f (%s), latest %.1f (%s)" $corner \
      [dict get $figures mean] {*}[dict get $figures earliest] {*}[dict get $figures latest]]
    puts [format "%-8s skew %.1f ps, worst clock slew %.1f ps at %s" $corner \
      [dict get $figures skew] {*}[dict get $figures slew]]
    if {[dict get $figures skew] > $skew_limit} {
      incr skew_faults
    }
  }
  foreach corner $corners {
    puts "\n$corner corner"
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
  }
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

if {$skew_faults > 0} {
  error "clock skew inside the partition is over $skew_limit ps at $skew_faults corners"
}

