# SCAN TWINS
# Each plain flop's scan flop of the same drive and flavour, both with QN only.
set ::scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# FLOP SWAP

proc swap_scan_flops {twins enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set left [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
      set twin [$db findMaster [dict get $twins $name]]
      replace_flop $block $inst $twin $enable
      incr swapped
    } elseif {[is_flop_master $name]} {
      dict incr left $name
    }
  }
  puts "flops swapped to scan flops: $swapped"
  dict for {name count} $left {
    puts "flops left out of scan: $count $name"
  }
}

# The scan twin has two more pins, which the database refuses in a master
# swap, so the flop is made anew under its own name.
proc replace_flop {block inst twin enable} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
}

proc is_flop_master {name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $name]
}

# CLOCK TRACING

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Follows a pin's net back through clock gates, buffers and inverters to the
# input port that clocks it.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A first synchronizer stage takes its D from a flop of another clock.
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      # An asynchronous input pin, such as a reset that is also synchronized as a level.
      foreach bterm [$net getBTerms] {
        if {[lsearch -exact $::asynchronous_inputs [$bterm getName]] >= 0} {
          return 1
        }
      }
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[is_flop_master $master]} {
      return [expr {[clock_port_of [$source findITerm CLK]] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# STITCH

# Flops of each clock are cut into chains by x, each chain running north on
# its west half and back south on its east half. A clock in fixed takes the
# scan bits listed for it, and the other chains take the remaining bits in
# the order of their ports along the edge.
proc stitch_scan_chains {first_bit chain_count aim limit {fixed {}}} {
  set block [ord::get_db_block]

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_port_of [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "[$inst getName] is clocked by no port"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $domain [list $inst $x $y]
  }

  # CHAINS PER CLOCK
  set shares [dict create]
  set free_chains $chain_count
  dict for {domain bits} $fixed {
    if {[dict exists $flops $domain]} {
      dict set shares $domain [llength $bits]
      incr free_chains -[llength $bits]
    }
  }
  set open_domains {}
  foreach domain [dict keys $flops] {
    if {![dict exists $fixed $domain]} {
      lappend open_domains $domain
    }
  }
  foreach per_chain [list $aim $limit] {
    set used 0
    foreach domain $open_domains {
      set count [expr {max(1, int(ceil(double([llength [dict get $flops $domain]]) / $per_chain)))}]
      dict set shares $domain $count
      incr used $count
    }
    if {$used <= $free_chains} {
      break
    }
  }
  if {$used > $free_chains} {
    puts "scan: $chain_count chains cannot hold these flops within $limit each"
  }
  while {$used < $free_chains && [llength $open_domains] > 0} {
    set fullest ""
    set most 0
    foreach domain $open_domains {
      set load [expr {double([llength [dict get $flops $domain]]) / [dict get $shares $domain]}]
      if {$load > $most} {
        set most $load
        set fullest $domain
      }
    }
    dict incr shares $fullest
    incr used
  }

  # ORDER BY LOCATION
  set chains {}
  dict for {domain members} $flops {
    set count [dict get $shares $domain]
    set members [lsort -integer -index 1 $members]
    set total [llength $members]
    for {set k 0} {$k < $count} {incr k} {
      set group [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      set half [expr {[llength $group] / 2}]
      set up [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 2 [lrange $group $half end]]
      set order [lmap member [concat $up $down] {lindex $member 0}]
      set centre [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / max(1, [llength $group])}]
      lappend chains [list $centre $domain $order]
    }
  }
  set chains [lsort -integer -index 0 $chains]

  set fixed_bits [concat {*}[dict values $fixed]]
  set bits {}
  for {set bit $first_bit} {$bit < $first_bit + $chain_count} {incr bit} {
    if {$bit in $fixed_bits} {
      continue
    }
    set pin [$block findBTerm "scan_in\[$bit\]"]
    lappend bits [list $bit [lindex [port_centre $pin] 0]]
  }
  set bits [lsort -integer -index 1 $bits]
  set assigned {}
  foreach chain $chains {
    set domain [lindex $chain 1]
    if {[dict exists $fixed $domain]} {
      set bit [lindex [dict get $fixed $domain] 0]
      dict set fixed $domain [lrange [dict get $fixed $domain] 1 end]
    } else {
      set bit [lindex $bits 0 0]
      set bits [lrange $bits 1 end]
    }
    lappend assigned [concat $chain [list $bit]]
  }

  # CONNECT
  set report {}
  foreach chain $assigned {
    lassign $chain centre domain order bit
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set order [start_near $order [port_centre $scan_in]]
    set order [end_off_first_stage $order $domain]
    if {[llength $order] > $limit} {
      puts "scan: chain $bit holds [llength $order] flops, over $limit"
    }

    set net [port_net $block $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block [$inst findITerm QN]]
    }
    drive_port $block $scan_out $net
    lappend report [list $bit $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  return [lsort -integer -index 0 $report]
}

proc port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc start_near {order point} {
  lassign $point px py
  set first [[lindex $order 0] getBBox]
  set last [[lindex $order end] getBBox]
  set to_first [expr {abs([$first xMin] - $px) + abs([$first yMin] - $py)}]
  set to_last [expr {abs([$last xMin] - $px) + abs([$last yMin] - $py)}]
  if {$to_last < $to_first} {
    return [lreverse $order]
  }
  return $order
}

proc end_off_first_stage {order domain} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_first_stage [lindex $order $i] $domain]} {
      break
    }
  }
  if {$i < 0} {
    error "every flop of a $domain chain is a first synchronizer stage"
  }
  set tail [lindex $order $i]
  return [concat [lreplace $order $i $i] [list $tail]]
}

proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low, through a buffer or straight from a tie
# cell. The tie logic is removed and the port moved onto the chain's last net.
proc drive_port {block bterm net} {
  set old [$bterm getNet]
  $bterm connect $net
  if {$old eq "NULL" || $old eq $net} {
    return
  }
  remove_tie_logic $old
}

proc remove_tie_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_tie_logic $input
  }
}
