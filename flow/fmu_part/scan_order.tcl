# SCAN FLOPS BY GATE

# The clock gate nearest above a clock pin, or the clock port where no gate
# lies between them.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [input_port_of $net]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc scan_flop_table {scene} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set gate [clock_gate_of $clock_pin]
    if {$gate eq ""} {
      error "[$inst getName] has a clock that reaches neither a gate nor a port"
    }
    set box [$inst getBBox]
    dict set table $inst [dict create \
      domain [clock_port_of $clock_pin] gate $gate \
      x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}] \
      arrival [clock_arrival [get_pins "[$inst getName]/CLK"] $scene]]
  }
  return $table
}

proc distance {table a b} {
  return [expr {abs([dict get $table $a x] - [dict get $table $b x]) + abs([dict get $table $a y] - [dict get $table $b y])}]
}

# PATH THROUGH ONE GATE

# Nearest neighbour from the first flop, then reversals of stretches of up to
# window flops wherever they shorten the path. The first flop stays first.
proc gate_path {table members first window} {
  foreach member $members {
    set x($member) [dict get $table $member x]
    set y($member) [dict get $table $member y]
    set left($member) 1
  }
  unset left($first)
  set path [list $first]
  set here $first
  while {[array size left] > 0} {
    set best ""
    foreach member [array names left] {
      set length [expr {abs($x($member) - $x($here)) + abs($y($member) - $y($here))}]
      if {$best eq "" || $length < $best_length} {
        set best $member
        set best_length $length
      }
    }
    lappend path $best
    unset left($best)
    set here $best
  }

  set count [llength $path]
  for {set pass 0} {$pass < 6} {incr pass} {
    set gained 0
    for {set i 1} {$i < $count - 1} {incr i} {
      set a [lindex $path [expr {$i - 1}]]
      set b [lindex $path $i]
      set stop [expr {min($count, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j < $stop} {incr j} {
        set c [lindex $path $j]
        set change [expr {abs($x($a) - $x($c)) + abs($y($a) - $y($c)) - abs($x($a) - $x($b)) - abs($y($a) - $y($b))}]
        if {$j < $count - 1} {
          set e [lindex $path [expr {$j + 1}]]
          set change [expr {$change + abs($x($b) - $x($e)) + abs($y($b) - $y($e)) - abs($x($c) - $x($e)) - abs($y($c) - $y($e))}]
        }
        if {$change < 0} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
          set b [lindex $path $i]
          incr gained
        }
      }
    }
    if {$gained == 0} {
      break
    }
  }
  return $path
}

# CHAIN PORTS

# The net that reaches the first scan input of a chain, past the port's own
# input buffer.
proc chain_head {block bit} {
  set net [port_net $block [$block findBTerm "scan_in\[$bit\]"]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $net
    }
    set net $next
  }
  error "scan_in\[$bit\] passes more than eight buffers"
}

# The pin that takes the last flop's output: the input of the buffer nearest
# the flop on the way to the port, or the port itself.
proc chain_tail {block bit} {
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  set tail $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $tail
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  error "scan_out\[$bit\] is reached from no flop"
}

proc chain_domain {block bit} {
  foreach iterm [[chain_head $block $bit] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [clock_port_of [[$iterm getInst] findITerm CLK]]
    }
  }
  error "scan_in\[$bit\] reaches no scan input"
}

# Nets that fed scan inputs and now have no load, and the buffers that drove
# them, back along the path.
proc remove_idle_nets {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# ORDER

# Each chain starts at the free flop nearest its scan input and takes its
# share of the clock's flops gate by gate, so that nearly every hop keeps to
# one gate's branch of the tree. Between gates the hop goes to the nearest
# flop clocked at least lead ps earlier where one is left, so that shift-mode
# hold has room there too. A chain of more than limit flops stops the stage.
proc order_scan_by_gate {first_bit chain_count limit scene lead window} {
  set block [ord::get_db_block]
  set table [scan_flop_table $scene]

  # CHAINS OF EACH CLOCK
  set bits [dict create]
  set heads [dict create]
  set tails [dict create]
  for {set bit $first_bit} {$bit < $first_bit + $chain_count} {incr bit} {
    dict lappend bits [chain_domain $block $bit] $bit
    dict set heads $bit [chain_head $block $bit]
    dict set tails $bit [chain_tail $block $bit]
  }

  set chains {}
  dict for {domain domain_bits} $bits {
    set free [dict create]
    dict for {inst flop} $table {
      if {[dict get $flop domain] eq $domain} {
        dict lappend free [dict get $flop gate] $inst
      }
    }
    set count [llength [concat {*}[dict values $free]]]
    set pieces [llength $domain_bits]
    if {($count + $pieces - 1) / $pieces > $limit} {
      error "scan order: $count $domain flops do not fit $pieces chains of $limit"
    }

    set ports [lsort -integer -index 1 [lmap bit $domain_bits {
      list $bit {*}[port_centre [$block findBTerm "scan_in\[$bit\]"]]
    }]]
    set k 0
    foreach port $ports {
      lassign $port bit port_x port_y
      set share [expr {($k + 1) * $count / $pieces - $k * $count / $pieces}]
      incr k

      # FIRST FLOP
      set first ""
      dict for {gate members} $free {
        foreach member $members {
          set length [expr {abs([dict get $table $member x] - $port_x) + abs([dict get $table $member y] - $port_y)}]
          if {$first eq "" || $length < $best_length} {
            set first $member
            set best_length $length
          }
        }
      }

      # GATE BY GATE
      set order {}
      while {1} {
        set gate [dict get $table $first gate]
        set path [gate_path $table [dict get $free $gate] $first $window]
        set taken [lrange $path 0 [expr {$share - [llength $order] - 1}]]
        lappend order {*}$taken
        set left [lrange $path [llength $taken] end]
        if {[llength $left] > 0} {
          dict set free $gate $left
        } else {
          dict unset free $gate
        }
        if {[llength $order] == $share} {
          break
        }

        set last [lindex $order end]
        set first ""
        foreach bound [list $lead 0.0 -inf] {
          dict for {gate members} $free {
            foreach member $members {
              if {[dict get $table $last arrival] - [dict get $table $member arrival] < $bound} {
                continue
              }
              set length [distance $table $last $member]
              if {$first eq "" || $length < $best_length} {
                set first $member
                set best_length $length
              }
            }
          }
          if {$first ne ""} {
            break
          }
        }
      }
      lappend chains [list $bit $domain [end_off_first_stage $order $domain]]
    }
  }

  # CONNECT
  set old_nets [dict create]
  dict for {inst flop} $table {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      dict set old_nets [$pin getNet] 1
    }
    $pin disconnect
  }
  set report {}
  foreach chain $chains {
    lassign $chain bit domain order
    set net [dict get $heads $bit]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block [$inst findITerm QN]]
    }
    set tail [dict get $tails $bit]
    if {[string match *dbBTerm* $tail]} {
      drive_port $block $tail $net
    } else {
      $tail disconnect
      $tail connect $net
    }
    lappend report [list $bit $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  puts "scan order: [remove_idle_nets [dict keys $old_nets]] buffers left without a load were removed"

  # FIGURES
  set hops 0
  set across 0
  set later 0
  set wire 0
  set longest 0
  set port_wire 0
  foreach chain $chains {
    lassign $chain bit domain order
    foreach {port inst} [list scan_in [lindex $order 0] scan_out [lindex $order end]] {
      lassign [port_centre [$block findBTerm "$port\[$bit\]"]] port_x port_y
      incr port_wire [expr {abs([dict get $table $inst x] - $port_x) + abs([dict get $table $inst y] - $port_y)}]
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
      set from [lindex $order [expr {$i - 1}]]
      set to [lindex $order $i]
      set length [distance $table $from $to]
      incr hops
      incr wire $length
      set longest [expr {max($longest, $length)}]
      if {[dict get $table $from gate] ne [dict get $table $to gate]} {
        incr across
        if {[dict get $table $from arrival] < [dict get $table $to arrival]} {
          incr later
        }
      }
    }
  }
  puts [format "scan order: %d hops, %d between gates (%d into a later clock), %.0f um of hops, the longest %.1f um, %.0f um to and from the ports" \
    $hops $across $later [microns $wire] [microns $longest] [microns $port_wire]]
  return [lsort -integer -index 0 $report]
}

# CHAIN TRACE

# Walks every chain back from its scan output and stops the stage unless each
# reaches its own scan input through exactly the flops listed for it, and
# every scan flop is on a chain.
proc check_scan_chains {report} {
  set block [ord::get_db_block]
  set seen [dict create]
  foreach chain $report {
    lassign $chain bit domain length
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set flops 0
    while {1} {
      if {$net eq "NULL"} {
        error "scan chain $bit is open"
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        set port [input_port_of $net]
        if {$port ne "scan_in\[$bit\]"} {
          error "scan chain $bit starts at '$port'"
        }
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[dict exists $seen $inst]} {
          error "scan flop [$inst getName] is reached twice"
        }
        dict set seen $inst $bit
        incr flops
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        error "scan chain $bit passes [$inst getName] ($master)"
      }
    }
    if {$flops != $length} {
      error "scan chain $bit holds $flops flops, $length were placed on it"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
      error "scan flop [$inst getName] is on no chain"
    }
  }
}
