# METAL CHANGE FROM SPARE CELLS

# A change list names new gates by kind, with their pins on three kinds of
# signal: qn:REG and q:REG (a register's output net), d:REG (the net on a
# register's D pin before the change) and plain names (new nets, which get
# the prefix eco_). eco_rewire moves a register pin onto a signal. Registers
# are named as in the RTL; the netlist's suffixes and escapes are ignored.
# Each gate is then bound to a free spare cell of its kind, the nearest to
# the logic that it joins, and no other cell is added, moved or resized.

set ::eco_cells {}
set ::eco_rewires {}

proc eco_cell {kind name pins} {
  lappend ::eco_cells [list $kind $name $pins]
}

proc eco_rewire {register pin signal} {
  lappend ::eco_rewires [list $register $pin $signal]
}

proc eco_plain_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} name
  return $name
}

proc eco_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set registers [eco_plain_name [$inst getName]] $inst
    }
  }
  return $registers
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# Base signals are looked up once, before any pin moves.
proc eco_base_signal {registers reference} {
  if {![regexp {^(qn|q|d):(.+)$} $reference -> kind register]} {
    return ""
  }
  if {![dict exists $registers $register]} {
    error "the change names $register, which is no register of the layout"
  }
  set inst [dict get $registers $register]
  switch $kind {
    qn { return [eco_pin_net $inst QN] }
    q  { return [eco_pin_net $inst Q] }
    d  { return [eco_pin_net $inst D] }
  }
}

proc eco_is_output {kind pin} {
  set master [[ord::get_db] findMaster $kind]
  if {$master eq "NULL"} {
    error "no library cell $kind"
  }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "$kind has no pin $pin"
  }
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_center [$iterm getInst]]
    }
  }
  return ""
}

proc eco_free_spares {} {
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_g\d+_} [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
  return $free
}

proc eco_apply {} {
  set block [ord::get_db_block]
  set registers [eco_registers]

  # SIGNALS
  set nets [dict create]
  set touched [dict create]
  foreach cell $::eco_cells {
    foreach {pin reference} [lindex $cell 2] {
      if {[dict exists $nets $reference]} {
        continue
      }
      set net [eco_base_signal $registers $reference]
      if {$net eq ""} {
        set net [$block findNet eco_$reference]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block eco_$reference]
        }
      }
      dict set nets $reference $net
    }
  }
  foreach rewire $::eco_rewires {
    lassign $rewire register pin reference
    if {![dict exists $nets $reference]} {
      error "eco_rewire of $register/$pin names $reference, which no gate of the change drives"
    }
  }

  # TARGETS
  # A gate's target is the mean of the base cells that it reads or feeds,
  # and for a gate between new gates only, the mean of their targets.
  set targets [dict create]
  set fed [dict create]
  foreach rewire $::eco_rewires {
    lassign $rewire register pin reference
    dict lappend fed $reference [eco_center [dict get $registers $register]]
  }
  foreach cell $::eco_cells {
    lassign $cell kind name pins
    set points {}
    foreach {pin reference} $pins {
      if {[regexp {^(qn|q|d):} $reference]} {
        set point [eco_driver_center [dict get $nets $reference]]
        if {$point ne ""} {
          lappend points $point
        }
      } elseif {[dict exists $fed $reference]} {
        lappend points {*}[dict get $fed $reference]
      }
    }
    dict set targets $name $points
  }
  for {set round 0} {$round < 4} {incr round} {
    set centers [dict create]
    dict for {name points} $targets {
      if {[llength $points] > 0} {
        dict set centers $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
          [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
      }
    }
    foreach cell $::eco_cells {
      lassign $cell kind name pins
      if {[llength [dict get $targets $name]] > 0} {
        continue
      }
      set points {}
      foreach other $::eco_cells {
        if {[lindex $other 1] eq $name || ![dict exists $centers [lindex $other 1]]} {
          continue
        }
        foreach {pin reference} $pins {
          if {[lsearch -exact [dict values [lindex $other 2]] $reference] >= 0} {
            lappend points [dict get $centers [lindex $other 1]]
            break
          }
        }
      }
      dict set targets $name $points
    }
  }
  set centers [dict create]
  dict for {name points} $targets {
    if {[llength $points] == 0} {
      error "gate $name of the change joins no placed logic"
    }
    dict set centers $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }

  # BINDING
  # Gates behind an old D value are on the late path and choose first, then
  # the rest, each the nearest free spare of any of its kinds. Within each
  # class the scarcest kind chooses first.
  set late [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $::eco_cells {
      lassign $cell kind name pins
      if {[dict exists $late $name]} {
        continue
      }
      foreach {pin reference} $pins {
        if {[string match d:* $reference] || [dict exists $late "net:$reference"]} {
          dict set late $name 1
          set changed 1
        }
      }
      if {[dict exists $late $name]} {
        foreach {pin reference} $pins {
          if {[eco_is_output [lindex $kind 0] $pin]} {
            dict set late "net:$reference" 1
          }
        }
      }
    }
  }
  set free [eco_free_spares]
  set order {}
  foreach cell $::eco_cells {
    lassign $cell kinds name
    set available 0
    foreach kind $kinds {
      if {[dict exists $free $kind]} {
        incr available [llength [dict get $free $kind]]
      }
    }
    lappend order [list [expr {[dict exists $late $name] ? 0 : 1}] $available $cell]
  }
  set bound [dict create]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    lassign [lindex $entry 2] kinds name pins
    lassign [dict get $centers $name] x y
    set best ""
    set best_distance 0
    foreach kind $kinds {
      if {![dict exists $free $kind]} {
        continue
      }
      set index 0
      foreach spare [dict get $free $kind] {
        lassign [eco_center $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $kind $index]
          set best_distance $distance
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "no free spare of [join $kinds {, }] is left for gate $name"
    }
    lassign $best kind index
    set spare [lindex [dict get $free $kind] $index]
    dict set free $kind [lreplace [dict get $free $kind] $index $index]
    dict set bound $name [list $spare $best_distance [expr {[dict exists $late $name] ? "late" : "early"}]]
  }

  # REFINEMENT
  # The greedy binding leaves the gates of one change spread over groups far
  # apart. Moves to free spares and swaps between gates of the same kinds are
  # kept while they shorten the change's wires, counted as the half perimeter
  # of each net over its gates and its base driver or register pin. Nets of
  # the late path and every base net count four times: a register output
  # that a new gate reads also starts the base's own paths, and a long wire
  # on it slows them.
  set position [dict create]
  dict for {name entry} $bound {
    dict set position $name [eco_center [lindex $entry 0]]
  }
  set net_gates [dict create]
  set net_fixed [dict create]
  set gate_nets [dict create]
  foreach cell $::eco_cells {
    lassign $cell kinds name pins
    foreach {pin reference} $pins {
      dict lappend net_gates $reference $name
      dict lappend gate_nets $name $reference
      if {[regexp {^(qn|q|d):} $reference] && ![dict exists $net_fixed $reference]} {
        set point [eco_driver_center [dict get $nets $reference]]
        dict set net_fixed $reference [expr {$point eq "" ? {} : [list $point]}]
      }
    }
  }
  dict for {reference points} $fed {
    dict set net_fixed $reference $points
  }
  set net_weight [dict create]
  dict for {reference gates} $net_gates {
    set weight 1
    if {[regexp {^(qn|q|d):} $reference] || [dict exists $late "net:$reference"]} {
      set weight 4
    }
    dict set net_weight $reference $weight
  }
  set bound_kind [dict create]
  dict for {name entry} $bound {
    dict set bound_kind $name [[[lindex $entry 0] getMaster] getName]
  }
  proc eco_net_cost {reference position net_gates net_fixed net_weight} {
    set xs {}
    set ys {}
    foreach gate [lsort -unique [dict get $net_gates $reference]] {
      lassign [dict get $position $gate] x y
      lappend xs $x
      lappend ys $y
    }
    if {[dict exists $net_fixed $reference]} {
      foreach point [dict get $net_fixed $reference] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$span * [dict get $net_weight $reference]}]
  }
  proc eco_gate_cost {gates position net_gates net_fixed net_weight gate_nets} {
    set nets {}
    foreach gate $gates {
      lappend nets {*}[dict get $gate_nets $gate]
    }
    set cost 0
    foreach reference [lsort -unique $nets] {
      incr cost [eco_net_cost $reference $position $net_gates $net_fixed $net_weight]
    }
    return $cost
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    foreach cell $::eco_cells {
      lassign $cell kinds name
      set before [eco_gate_cost [list $name] $position $net_gates $net_fixed $net_weight $gate_nets]
      set here [dict get $position $name]
      # moves to a free spare
      foreach kind $kinds {
        if {![dict exists $free $kind]} {
          continue
        }
        set index 0
        foreach spare [dict get $free $kind] {
          dict set position $name [eco_center $spare]
          set after [eco_gate_cost [list $name] $position $net_gates $net_fixed $net_weight $gate_nets]
          if {$after < $before} {
            set old [lindex [dict get $bound $name] 0]
            dict set free $kind [lreplace [dict get $free $kind] $index $index]
            dict lappend free [dict get $bound_kind $name] $old
            dict set bound $name [list $spare 0 [lindex [dict get $bound $name] 2]]
            dict set bound_kind $name $kind
            set before $after
            set here [dict get $position $name]
            set improved 1
            break
          }
          dict set position $name $here
          incr index
        }
      }
      # swaps with a gate that may take this gate's spare and give its own
      foreach other $::eco_cells {
        lassign $other other_kinds other_name
        if {$other_name eq $name || [dict get $bound_kind $other_name] ni $kinds
            || [dict get $bound_kind $name] ni $other_kinds} {
          continue
        }
        set pair [list $name $other_name]
        set cost [eco_gate_cost $pair $position $net_gates $net_fixed $net_weight $gate_nets]
        set mine [dict get $position $name]
        set theirs [dict get $position $other_name]
        dict set position $name $theirs
        dict set position $other_name $mine
        if {[eco_gate_cost $pair $position $net_gates $net_fixed $net_weight $gate_nets] < $cost} {
          set entry [dict get $bound $name]
          set other_entry [dict get $bound $other_name]
          dict set bound $name [list [lindex $other_entry 0] 0 [lindex $entry 2]]
          dict set bound $other_name [list [lindex $entry 0] 0 [lindex $other_entry 2]]
          set kind [dict get $bound_kind $name]
          dict set bound_kind $name [dict get $bound_kind $other_name]
          dict set bound_kind $other_name $kind
          set improved 1
          break
        }
        dict set position $name $mine
        dict set position $other_name $theirs
      }
    }
    if {!$improved} {
      break
    }
  }
  puts "spare binding refined in $pass passes"

  # The distance of each bound gate from the logic that it joins.
  dict for {name entry} $bound {
    lassign [dict get $centers $name] x y
    lassign [eco_center [lindex $entry 0]] sx sy
    dict set bound $name [list [lindex $entry 0] [expr {abs($sx - $x) + abs($sy - $y)}] [lindex $entry 2]]
  }

  # CONNECTIONS
  foreach cell $::eco_cells {
    lassign $cell kind name pins
    set spare [lindex [dict get $bound $name] 0]
    foreach net [eco_bind_gate $spare $pins $nets] {
      dict set touched [$net getName] $net
    }
  }
  foreach rewire $::eco_rewires {
    lassign $rewire register pin reference
    set inst [dict get $registers $register]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [dict get $nets $reference]
    dict set touched [$old getName] $old
    dict set touched [[dict get $nets $reference] getName] [dict get $nets $reference]
  }

  set ::eco_nets $nets
  set ::eco_centers $centers
  set ::eco_bound [dict create]
  dict for {name entry} $bound {
    dict set ::eco_bound $name [list [lindex $entry 0] [lindex $entry 2]]
  }
  set ::eco_touched $touched
  return [dict values $touched]
}

# A spare takes a gate's pins: its inputs leave the group's tie net. A spare
# that gives a gate back has its inputs tied again and its output opened.
proc eco_bind_gate {spare pins nets} {
  set touched {}
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  foreach {pin reference} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$spare getMaster] getName] has no pin $pin"
    }
    set net [dict get $nets $reference]
    $net setDoNotTouch 0
    $iterm connect $net
    lappend touched $net
  }
  $spare setDoNotTouch 1
  return $touched
}

proc eco_free_gate {spare} {
  set block [ord::get_db_block]
  if {![regexp {^(spare_g\d+)_} [$spare getName] -> group]} {
    error "[$spare getName] is no spare cell"
  }
  set tie [$block findNet ${group}_tie]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  set touched [list $tie]
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $tie
    }
  }
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
  return $touched
}

# TIMING REFINEMENT
# With the gates connected, the change's endpoints are timed on placement
# estimates at the slow corner. Each gate of the change on the worst path
# tries the nearest free spares of its kinds and swaps with the nearest
# gates of its kinds, and a change is kept where it raises the worst slack
# over the endpoints. Rounds end when the worst slack
# reaches the aim or no move helps.
proc eco_endpoints {} {
  set registers [eco_registers]
  set pins {}
  foreach rewire $::eco_rewires {
    lassign $rewire register pin
    lappend pins [get_pins "[[dict get $registers $register] getName]/$pin"]
  }
  return $pins
}

proc eco_worst {endpoints} {
  estimate_parasitics -placement
  set worst ""
  set pin ""
  foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set pin $endpoint
    }
  }
  return [list $worst $pin]
}

proc eco_refine_timing {aim candidates rounds} {
  set endpoints [eco_endpoints]
  set gate_of [dict create]
  dict for {name entry} $::eco_bound {
    dict set gate_of [[lindex $entry 0] getName] $name
  }
  set cells [dict create]
  foreach cell $::eco_cells {
    dict set cells [lindex $cell 1] $cell
  }
  lassign [eco_worst $endpoints] worst pin
  set start $worst
  set moves 0
  for {set round 0} {$round < $rounds && $worst < $aim} {incr round} {
    set on_path {}
    foreach end [find_timing_paths -to $pin -path_delay max] {
      foreach point [get_property $end points] {
        set inst [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[dict exists $gate_of $inst] && [dict get $gate_of $inst] ni $on_path} {
          lappend on_path [dict get $gate_of $inst]
        }
      }
    }
    set improved 0
    foreach name $on_path {
      lassign [dict get $cells $name] kinds name pins
      set here [lindex [dict get $::eco_bound $name] 0]
      lassign [eco_center $here] x y
      set choices {}
      foreach spare [eco_free_spares_of $kinds] {
        lassign [eco_center $spare] sx sy
        lappend choices [list [expr {abs($sx - $x) + abs($sy - $y)}] $spare]
      }
      foreach choice [lrange [lsort -integer -index 0 $choices] 0 [expr {$candidates - 1}]] {
        set spare [lindex $choice 1]
        eco_free_gate $here
        eco_bind_gate $spare $pins $::eco_nets
        lassign [eco_worst $endpoints] slack worst_pin
        if {$slack > $worst + 0.1} {
          dict unset gate_of [$here getName]
          dict set gate_of [$spare getName] $name
          dict set ::eco_bound $name [list $spare [lindex [dict get $::eco_bound $name] 1]]
          foreach net [concat [eco_gate_nets $here] [eco_gate_nets $spare]] {
            dict set ::eco_touched [$net getName] $net
          }
          set worst $slack
          set pin $worst_pin
          set here $spare
          set improved 1
          incr moves
        } else {
          eco_free_gate $spare
          eco_bind_gate $here $pins $::eco_nets
        }
      }

      # Swaps with the nearest gates of the same kind, which may sit off
      # the worst path on a spare that suits this gate better.
      set others {}
      dict for {other entry} $::eco_bound {
        set spare [lindex $entry 0]
        set other_kinds [lindex [dict get $cells $other] 0]
        if {$other eq $name || [[$spare getMaster] getName] ni $kinds || [[$here getMaster] getName] ni $other_kinds} {
          continue
        }
        lassign [eco_center $spare] sx sy
        lappend others [list [expr {abs($sx - $x) + abs($sy - $y)}] $other $spare]
      }
      foreach choice [lrange [lsort -integer -index 0 $others] 0 [expr {$candidates - 1}]] {
        lassign $choice distance other spare
        set other_pins [lindex [dict get $cells $other] 2]
        eco_free_gate $here
        eco_free_gate $spare
        eco_bind_gate $spare $pins $::eco_nets
        eco_bind_gate $here $other_pins $::eco_nets
        lassign [eco_worst $endpoints] slack worst_pin
        if {$slack > $worst + 0.1} {
          dict set gate_of [$here getName] $other
          dict set gate_of [$spare getName] $name
          dict set ::eco_bound $name [list $spare [lindex [dict get $::eco_bound $name] 1]]
          dict set ::eco_bound $other [list $here [lindex [dict get $::eco_bound $other] 1]]
          foreach net [concat [eco_gate_nets $here] [eco_gate_nets $spare]] {
            dict set ::eco_touched [$net getName] $net
          }
          set worst $slack
          set pin $worst_pin
          set here $spare
          set improved 1
          incr moves
        } else {
          eco_free_gate $here
          eco_free_gate $spare
          eco_bind_gate $here $pins $::eco_nets
          eco_bind_gate $spare $other_pins $::eco_nets
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  puts [format "timing refinement: worst slack %.1f ps to %.1f ps on placement estimates, %d moves" $start $worst $moves]
  return [dict values $::eco_touched]
}

proc eco_gate_nets {spare} {
  set nets {}
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc eco_free_spares_of {kinds} {
  set free [eco_free_spares]
  set spares {}
  foreach kind $kinds {
    if {[dict exists $free $kind]} {
      lappend spares {*}[dict get $free $kind]
    }
  }
  return $spares
}

proc eco_write_report {report} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set channel [open $report w]
  puts $channel [format "%-12s %-6s %-28s %-26s %8s %8s %8s" gate path "spare cell" kind "x (um)" "y (um)" "from (um)"]
  foreach cell $::eco_cells {
    set name [lindex $cell 1]
    lassign [dict get $::eco_bound $name] spare timing
    lassign [eco_center $spare] sx sy
    lassign [dict get $::eco_centers $name] x y
    puts $channel [format "%-12s %-6s %-28s %-26s %8.1f %8.1f %8.1f" $name $timing [$spare getName] \
      [[$spare getMaster] getName] [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] \
      [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]]
  }
  close $channel
}

proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# REVISION TIES
# A wrapper's bit moves from the tie cell that drives it to the other cell of
# its pair. Cells are named PREFIX.g_bit[N].u_high and PREFIX.g_bit[N].u_low.
proc eco_retie {prefix value width report} {
  set pairs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^[string map {. \\.} $prefix]\\.g_bit\\\[(\\d+)\\\]\\.u_(high|low)\$" $name -> bit kind]} {
      dict set pairs $bit $kind $inst
    }
  }
  set touched {}
  set lines {}
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
      error "revision bit $bit of $prefix has no pair of tie cells"
    }
    set wanted [expr {($value >> $bit) & 1 ? "high" : "low"}]
    set other [expr {$wanted eq "high" ? "low" : "high"}]
    set target [dict get $pairs $bit $wanted]
    set current [dict get $pairs $bit $other]
    set output [eco_output_iterm $current]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      lappend lines [format "bit %d stays on its tie-%s cell" $bit $wanted]
      continue
    }
    set free_output [eco_output_iterm $target]
    if {[$free_output getNet] ne "NULL" && [llength [[$free_output getNet] getITerms]] > 1} {
      error "the tie-$wanted cell of revision bit $bit already drives a net"
    }
    foreach inst [list $current $target] {
      $inst setDoNotTouch 0
    }
    $net setDoNotTouch 0
    $output disconnect
    set free_net [$free_output getNet]
    if {$free_net ne "NULL"} {
      $free_output disconnect
    } else {
      set free_net [odb::dbNet_create [ord::get_db_block] eco_revision_free_$bit]
    }
    $free_output connect $net
    # The cell that gives up the bit keeps an open net, as the free cell of
    # each pair has in the base, so that the netlist keeps every cell.
    $output connect $free_net
    foreach inst [list $current $target] {
      $inst setDoNotTouch 1
    }
    lappend touched $net
    lappend lines [format "bit %d moves from %s to %s (net %s)" $bit [$current getName] [$target getName] [$net getName]]
  }
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  return $touched
}
