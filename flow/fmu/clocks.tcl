# CLOCK SINKS

# Rising-edge flops of a clock at the top. Clock gates and the partitions are
# left out, since they are no sinks of the top's own tree.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property [$cell liberty_cell] name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/clk_core"]
    }
  }
  return $pins
}

# Every pin of a clock's tree, from its port through buffers, inverters and
# clock gates down to the sinks.
proc clock_tree_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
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

# PARTITION INSERTION DELAY

# The rising clock tree delays of a timing view, as {index values} tables of
# the clock pin's slew, for the earliest and the latest of its sinks.
proc internal_delay_tables {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set templates [dict create]
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set tables [dict create]
  foreach type {min max} {
    set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\\{\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp $pattern $text -> template values]} {
      error "$lib gives no ${type}_clock_tree_path"
    }
    dict set tables $type [list [dict get $templates $template] [split $values ,]]
  }
  return $tables
}

proc table_value {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# FIGURES

proc rising_arrival {pin corner clock} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc worst_slew {pins corner} {
  set worst {0.0 {}}
  foreach pin $pins {
    with_output_to_variable text {
      report_slews -scenes $corner -digits 3 $pin
    }
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      if {$value > [lindex $worst 0]} {
        set worst [list $value [get_full_name $pin]]
      }
    }
  }
  return $worst
}

# A sink's arrival is taken midway between its early and late arrival. A
# partition pin counts with the partition's own delay, midway between its
# earliest and latest sink at the pin's slew, so the spread over all sinks is
# the top's share of the skew. The partition's own skew comes on top of it.
proc clock_figures {corner clock sinks partition_pins tables tree_pins} {
  set arrivals {}
  foreach pin $sinks {
    lassign [rising_arrival $pin $corner $clock] early late
    lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin] top]
  }
  foreach pin $partition_pins {
    lassign [rising_arrival $pin $corner $clock] early late
    set slew [lindex [worst_slew [list $pin] $corner] 0]
    set inside [expr {([table_value [dict get $tables min] $slew] + [table_value [dict get $tables max] $slew]) / 2.0}]
    lappend arrivals [list [expr {($early + $late) / 2.0 + $inside}] [get_full_name $pin] partition]
  }
  set arrivals [lsort -real -index 0 $arrivals]

  set figures [dict create sinks [llength $arrivals]]
  foreach kind {top partition} {
    set values [lmap arrival $arrivals {
      if {[lindex $arrival 2] ne $kind} continue
      lindex $arrival 0
    }]
    if {[llength $values] > 0} {
      dict set figures ${kind}_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  dict set figures earliest [lrange [lindex $arrivals 0] 0 1]
  dict set figures latest [lrange [lindex $arrivals end] 0 1]
  dict set figures skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
  dict set figures sink_slew [worst_slew [concat $sinks $partition_pins] $corner]
  dict set figures tree_slew [worst_slew $tree_pins $corner]
  return $figures
}

proc format_clock_figures {corner clock figures} {
  set text [format "%-8s %-8s sinks %d, insertion mean %.1f ps at the flops" $corner $clock \
    [dict get $figures sinks] [dict get $figures top_mean]]
  if {[dict exists $figures partition_mean]} {
    append text [format ", %.1f ps at the partitions' sinks" [dict get $figures partition_mean]]
  }
  append text [format "\n%-8s %-8s skew %.1f ps, earliest %.1f (%s), latest %.1f (%s)" $corner $clock \
    [dict get $figures skew] {*}[dict get $figures earliest] {*}[dict get $figures latest]]
  append text [format "\n%-8s %-8s worst slew %.1f ps at a clock pin (%s), %.1f ps in the tree (%s)" $corner $clock \
    {*}[dict get $figures sink_slew] {*}[dict get $figures tree_slew]]
  return $text
}

# SHIFT MODE

# The reset pins are timed as data into the synchronizers' clear pins only in
# shift, so that mode gets scenes of its own at each corner for hold repair.
proc add_shift_scenes {sdc corners partition_libs} {
  read_sdc -mode shift $sdc
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [concat $::env(LIBS_$corner) [list [dict get $partition_libs $corner]]]
  }
}
