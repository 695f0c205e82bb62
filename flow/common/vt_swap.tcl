# THRESHOLD VOLTAGE SWAP

# Every ASAP7 cell comes in three flavours, NAME_ASAP7_75t_R, _L and _SL,
# with one footprint and one set of pins.
proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_twin {master flavour} {
  return [regsub {_(R|L|SL)$} $master _$flavour]
}

# A swap leaves the wires as they are, so a twin must have the same outline,
# pin shapes and metal obstructions. The implant layers differ by flavour, so
# only routing and cut layers are compared. The check runs once for each pair
# of masters.
proc check_twin {from to} {
  if {[info exists ::checked_twins($from,$to)]} {
    return
  }
  set db [ord::get_db]
  set old [$db findMaster $from]
  set new [$db findMaster $to]
  if {$new eq "NULL"} {
    error "$to, the twin of $from, is not in the libraries"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$from and $to differ in size"
  }
  if {[master_shapes [$old getObstructions]] ne [master_shapes [$new getObstructions]]} {
    error "$from and $to differ in their obstructions"
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $twin]} {
      error "pin [$mterm getName] of $from and $to differ"
    }
  }
  if {[llength [$old getMTerms]] != [llength [$new getMTerms]]} {
    error "$from and $to have different pins"
  }
  set ::checked_twins($from,$to) 1
}

proc master_shapes {boxes} {
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc pin_shapes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  return [master_shapes $boxes]
}

# CELLS LEFT ALONE
# Spares and ties are tied SLVT cells that the metal revisions count on.
# Registers and every cell of a clock network keep their flavour, so that no
# clock pin load or clock delay changes and the tree's skew and the hold
# repair stand as built. Other cells kept from the repairs stay too, except
# the port buffers, whose mark only keeps them in place.
proc keep_reason {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  if {[regexp {^(TIE|TAPCELL|FILLER|DECAP)} $name]} {
    return tie
  }
  if {[regexp {^ICG} $name]} {
    return clock
  }
  if {[$master isSequential]} {
    return register
  }
  set sta_inst [sta::find_instance [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return clock
    }
    set pin [sta::find_pin "[get_full_name $sta_inst]/[[$iterm getMTerm] getName]"]
    if {[llength [get_property $pin clocks]] > 0} {
      return clock
    }
  }
  if {[$inst isDoNotTouch] && ![is_port_buffer $inst]} {
    return kept
  }
  return ""
}

proc is_port_buffer {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# The logic between the ports and their first registers. The views of a
# partition are written from these paths, so a level that keeps them as they
# are leaves its views' port arcs as the level above was closed against.
proc port_cone_cells {} {
  set kept [dict create]
  foreach cell [concat [get_fanout -from [all_inputs] -flat -only_cells] [get_fanin -to [all_outputs] -flat -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set kept $name port
    }
  }
  return $kept
}

# Candidates in one flavour, by the timer's names, with their output pins.
# kept names further cells to leave alone, each with its reason. The reasons
# for the cells left alone are counted in ::swap_left.
proc swap_candidates {flavour kept} {
  set candidates [dict create]
  set ::swap_left [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[vt_flavour [[$inst getMaster] getName]] ne $flavour} {
      continue
    }
    set reason [keep_reason $inst]
    set name [get_full_name [sta::find_instance [$inst getName]]]
    if {$reason eq "" && [dict exists $kept $name]} {
      set reason [dict get $kept $name]
    }
    if {$reason ne ""} {
      dict incr ::swap_left $reason
      continue
    }
    set ::swap_insts($name) $inst
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs "$name/[[$iterm getMTerm] getName]"
      }
    }
    dict set candidates $name $outputs
  }
  return [dict create {*}[lsort -stride 2 -index 0 [dict get $candidates]]]
}

# Worst setup slack through a cell, over its output pins. A cell on no timed
# path reads as 1e30.
proc cell_slack {outputs} {
  set worst 1e30
  foreach name $outputs {
    set slack [get_property [sta::find_pin $name] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A port buffer is marked do-not-touch, so the mark is lifted for the swap
# and set again.
proc swap_cell {name master} {
  set inst [sta::find_instance $name]
  set kept [$::swap_insts($name) isDoNotTouch]
  if {$kept} {
    unset_dont_touch $inst
  }
  if {![replace_cell $inst $master]} {
    error "$name could not take $master"
  }
  if {$kept} {
    set_dont_touch $inst
  }
}

# ENDPOINTS
# Worst slack of every endpoint at or under limit, setup (max) or hold (min),
# over every scene.
proc endpoint_slacks {delay limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

# An endpoint fails when it falls under its floor: the guard, or its own slack
# before the swap where that was already lower. An endpoint under the guard
# may lose 0.001 ps, which is rounding in the timer.
proc failing_paths {delay guard before} {
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $guard -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$slack >= $guard} {
      continue
    }
    set floor $guard
    if {[dict exists $before $endpoint]} {
      set floor [expr {min($guard, [dict get $before $endpoint] - 0.001)}]
    }
    if {$slack < $floor} {
      lappend failing [list $path [expr {$floor - $slack}]]
    }
  }
  return $failing
}

# Cells on a path, each with the delay of its arc on the path.
proc path_cells {path} {
  set cells {}
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set cell [regsub {/[^/]+$} $pin ""]
    if {$cell ne $pin && $cell eq $previous} {
      lappend cells [list $cell [expr {$arrival - $previous_arrival}]]
    }
    set previous $cell
    set previous_arrival $arrival
  }
  return $cells
}

# Every cell beside a path: the cells on the nets of its own cells' pins.
# These take in the side loads, whose input capacitance changes with the
# flavour, and the drivers of side inputs, whose slew can set the slew that a
# path cell passes on.
proc path_net_cells {path} {
  set cells {}
  set seen [dict create]
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set cell [regsub {/[^/]+$} $pin ""]
    if {$cell eq $pin || [dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    lappend cells {*}[cell_neighbours $cell]
  }
  return [lsort -unique $cells]
}

# The cells on the nets of one cell's pins, the cell itself among them.
proc cell_neighbours {cell} {
  set cells {}
  foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [sta::find_instance $cell]]] {
    foreach other [get_pins -quiet -of_objects $net] {
      set name [get_full_name $other]
      if {[string first / $name] > 0} {
        lappend cells [regsub {/[^/]+$} $name ""]
      }
    }
  }
  return $cells
}

proc fanin_cells {endpoint} {
  return [lmap cell [get_fanin -to [sta::find_pin $endpoint] -flat -only_cells] {get_full_name $cell}]
}

# UNDO
# A setup path under its floor gets back the round's swaps on it, the slowest
# arcs first, until the estimated gain covers the deficit: a swapped arc is
# taken to have lost swap_share of its present delay. A hold path under its
# floor, or a setup path with none of the round's cells on it, gets back every
# swap of the round beside it, or failing that in the endpoint's fan-in cone.
# Cells given back are not tried again. Paths are read in full before any
# swap is given back, because a change to the netlist leaves the timer's path
# objects stale.
set swap_share 0.3

proc undo_round {guards before} {
  set failures {}
  foreach delay {max min} {
    foreach failure [failing_paths $delay [dict get $guards $delay] [dict get $before $delay]] {
      lassign $failure path deficit
      lappend failures [list $delay [get_full_name [get_property $path endpoint]] $deficit [path_cells $path] \
        [path_net_cells $path]]
    }
  }

  set undone [dict create]
  foreach failure $failures {
    lassign $failure delay endpoint deficit cells net_cells
    set chosen {}
    set gain 0.0
    if {$delay eq "max"} {
      foreach cell [lsort -real -decreasing -index 1 $cells] {
        lassign $cell name arc
        if {$gain >= $deficit} {
          break
        }
        if {[dict exists $undone $name]} {
          set gain [expr {$gain + $::swap_share * $arc}]
        } elseif {[dict exists $::swap_round $name] && $name ni $chosen} {
          lappend chosen $name
          set gain [expr {$gain + $::swap_share * $arc}]
        }
      }
    }
    if {$gain == 0.0} {
      set related 0
      foreach name $net_cells {
        if {[dict exists $::swap_round $name] && $name ni $chosen} {
          lappend chosen $name
        }
        if {[dict exists $undone $name]} {
          incr related
        }
      }
      if {[llength $chosen] == 0 && $related == 0} {
        foreach name [fanin_cells $endpoint] {
          if {[dict exists $::swap_round $name]} {
            lappend chosen $name
          }
        }
      }
      if {[llength $chosen] == 0 && $related == 0} {
        error "$endpoint is [format %.2f $deficit] ps under its [expr {$delay eq "max" ? "setup" : "hold"}] floor\
          with no swapped cell on its nets"
      }
    }
    foreach name $chosen {
      swap_cell $name [dict get $::swap_round $name]
      dict unset ::swap_round $name
      dict set ::swap_frozen $name 1
      dict set undone $name 1
    }
  }
  return [dict size $undone]
}

# PASSES
# One pass moves candidates from one flavour to the next one up. Each round
# swaps every candidate whose worst path has at least the round's threshold,
# then gives swaps back until no endpoint is under its floor. The thresholds
# fall from round to round, so that cells with much slack go first and
# those on near paths share what is left.
proc swap_pass {candidates from to thresholds guards before} {
  set swapped {}
  foreach threshold $thresholds {
    set ::swap_round [dict create]
    dict for {name outputs} $candidates {
      if {[dict exists $::swap_frozen $name]} {
        continue
      }
      set master [[$::swap_insts($name) getMaster] getName]
      if {[vt_flavour $master] ne $from} {
        continue
      }
      if {[cell_slack $outputs] >= $threshold} {
        set twin [vt_twin $master $to]
        check_twin $master $twin
        dict set ::swap_round $name $master
        swap_cell $name $twin
      }
    }
    set tried [dict size $::swap_round]
    set undone 0
    for {set step 0} {$tried > 0} {incr step} {
      if {$step == 50} {
        error "swaps at $threshold ps still break timing after $step undo steps"
      }
      set count [undo_round $guards $before]
      if {$count == 0} {
        break
      }
      incr undone $count
    }
    lappend swapped {*}[dict keys $::swap_round]
    set line [format "%s to %s at %5.1f ps: %4d swapped, %4d given back, worst setup %.1f ps, worst hold %.1f ps" \
      $from $to $threshold $tried $undone [worst_slack -max] [worst_slack -min]]
    puts $line
    lappend ::swap_log $line
  }
  return $swapped
}

# DESIGN RULES
# Pins over their slew or capacitance limit after the swaps. Each one gives
# back the swapped cells beside the driver of its net: the driver itself, its
# loads and the drivers of its inputs, whose slew it passes on. Failing that,
# every swapped cell in its fan-in cone gives its swap back.
proc rule_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set pins {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc undo_rule_violations {allowed swapped} {
  set undone {}
  for {set step 0} {1} {incr step} {
    set pins {}
    foreach pin [rule_violations] {
      if {$pin ni $allowed} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      return $undone
    }
    if {$step == 10} {
      error "[llength $pins] pins still break their slew or capacitance limit: [lrange $pins 0 9]"
    }
    set chosen {}
    foreach pin $pins {
      set near {}
      set net [get_nets -quiet -of_objects [sta::find_pin $pin]]
      foreach other [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}] {
        set name [get_full_name $other]
        if {[string first / $name] > 0 && [get_property $other direction] eq "output"} {
          lappend near {*}[cell_neighbours [regsub {/[^/]+$} $name ""]]
        }
      }
      set found 0
      foreach cell $near {
        if {[dict exists $swapped $cell]} {
          incr found
          if {$cell ni $chosen} {
            lappend chosen $cell
          }
        }
      }
      if {$found == 0} {
        foreach cell [get_fanin -to [sta::find_pin $pin] -flat -only_cells] {
          set cell [get_full_name $cell]
          if {[dict exists $swapped $cell] && $cell ni $chosen} {
            lappend chosen $cell
          }
        }
      }
    }
    if {[llength $chosen] == 0} {
      error "[llength $pins] pins break their slew or capacitance limit with no swapped cell on their nets: [lrange $pins 0 9]"
    }
    foreach cell $chosen {
      swap_cell $cell [dict get $swapped $cell]
      dict unset swapped $cell
      lappend undone $cell
    }
  }
}

# FIGURES

# Standard cells by flavour, counted as the SLVT share is: taps, fillers and
# decaps have no logic and are left out.
proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set flavour [vt_flavour $master]
    if {$flavour ne "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Leakage and total of the standard cells at a scene, in mW, with the
# timer's default activity.
proc cell_power {scene} {
  with_output_to_variable text {
    report_power -scene $scene -format json -digits 6
  }
  set power [dict create leakage 0.0 total 0.0]
  foreach group {Sequential Combinational Clock} {
    if {![regexp "\"$group\": \\\{\[^\}\]*\"leakage\": (\[-0-9.e+\]+),\\s*\"total\": (\[-0-9.e+\]+)" $text -> leakage total]} {
      error "the power report of $scene has no $group group"
    }
    dict set power leakage [expr {[dict get $power leakage] + 1000.0 * $leakage}]
    dict set power total [expr {[dict get $power total] + 1000.0 * $total}]
  }
  return $power
}

proc swap_figures {setup_scene hold_scene power_scenes near} {
  set figures [dict create counts [flavour_counts] setup [worst_slack -max -scene $setup_scene] \
    near [dict size [endpoint_slacks max $near]] \
    hold [worst_slack -min -scene $hold_scene] setup_all [worst_slack -max] hold_all [worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
  foreach scene $power_scenes {
    dict set figures power $scene [cell_power $scene]
  }
  return $figures
}

proc format_swap_figures {label figures setup_scene hold_scene near} {
  set counts [dict get $figures counts]
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set lines {}
  lappend lines [format "%-7s cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $label $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
  lappend lines [format "%-7s worst setup %.2f ps (%s), %.2f ps (all scenes); worst hold %.2f ps (%s), %.2f ps (all scenes)" \
    $label [dict get $figures setup] $setup_scene [dict get $figures setup_all] [dict get $figures hold] $hold_scene \
    [dict get $figures hold_all]]
  lappend lines [format "%-7s setup endpoints under %.0f ps: %d" $label $near [dict get $figures near]]
  lappend lines [format "%-7s pins over their limit: slew %d, capacitance %d" $label [dict get $figures slew] \
    [dict get $figures capacitance]]
  dict for {scene power} [dict get $figures power] {
    lappend lines [format "%-7s standard cells at %s: leakage %.4f mW, total %.4f mW" $label $scene \
      [dict get $power leakage] [dict get $power total]]
  }
  return [join $lines "\n"]
}

# STAGE
# The whole swap on a loaded, extracted and constrained layout. The flavours
# are taken in order (SL L R): the first pass moves cells from the first to
# the second, and each later pass moves on only what the one before moved.
# thresholds gives each pass its rounds, by the flavour that it moves to.
# The layout is saved as out/vt_swap.odb only if no endpoint has fallen under
# its floor and no pin has newly broken its slew or capacitance limit;
# otherwise it is kept as out/unmet.odb and the stage stops.
proc vt_swap_stage {out guards thresholds flavours kept setup_scene hold_scene power_scenes} {
  set ::swap_log {}
  set near [expr {[dict get $guards max] + 10.0}]
  set before [swap_figures $setup_scene $hold_scene $power_scenes $near]
  set floors [dict create max [endpoint_slacks max [dict get $guards max]] min [endpoint_slacks min [dict get $guards min]]]
  set broken [rule_violations]

  set candidates [swap_candidates [lindex $flavours 0] $kept]
  set left $::swap_left
  set original [dict create]
  dict for {name outputs} $candidates {
    dict set original $name [[$::swap_insts($name) getMaster] getName]
  }
  set moved [dict keys $candidates]
  set passes {}
  foreach from [lrange $flavours 0 end-1] to [lrange $flavours 1 end] {
    set ::swap_frozen [dict create]
    set pass_candidates [dict filter $candidates script {name outputs} {expr {$name in $moved}}]
    set moved [swap_pass $pass_candidates $from $to [dict get $thresholds $to] $guards $floors]
    lappend passes $from $to [llength $moved]
  }

  set swapped [dict create]
  dict for {name master} $original {
    if {[[$::swap_insts($name) getMaster] getName] ne $master} {
      dict set swapped $name $master
    }
  }
  # A swap given back for a design rule brings back the original input load,
  # which can slow another path, so the two undo steps take turns until
  # neither finds anything.
  set rule_undone 0
  set timing_undone 0
  for {set step 0} {1} {incr step} {
    if {$step == 10} {
      error "the design rule and timing undo steps still disagree after $step turns"
    }
    set undone [undo_rule_violations $broken $swapped]
    foreach name $undone {
      dict unset swapped $name
    }
    set ::swap_round $swapped
    set count [undo_round $guards $floors]
    set swapped $::swap_round
    incr rule_undone [llength $undone]
    incr timing_undone $count
    if {[llength $undone] == 0 && $count == 0} {
      break
    }
  }

  set after [swap_figures $setup_scene $hold_scene $power_scenes $near]
  set faults {}
  foreach delay {max min} kind {setup hold} {
    set failing [failing_paths $delay [dict get $guards $delay] [dict get $floors $delay]]
    if {[llength $failing] > 0} {
      lappend faults "[llength $failing] endpoints under their $kind floor, the first\
        [get_full_name [get_property [lindex $failing 0 0] endpoint]]"
    }
  }
  set new_pins {}
  foreach pin [rule_violations] {
    if {$pin ni $broken} {
      lappend new_pins $pin
    }
  }
  if {[llength $new_pins] > 0} {
    lappend faults "[llength $new_pins] pins newly over their slew or capacitance limit, the first [lindex $new_pins 0]"
  }

  set by_flavour [dict create]
  dict for {name master} $swapped {
    dict incr by_flavour "[vt_flavour $master] to [vt_flavour [[$::swap_insts($name) getMaster] getName]]"
  }
  set lines {}
  lappend lines [format "floors: setup %.1f ps, hold %.1f ps, or an endpoint's own slack where lower (%d setup, %d hold endpoints)" \
    [dict get $guards max] [dict get $guards min] [dict size [dict get $floors max]] [dict size [dict get $floors min]]]
  lappend lines "[lindex $flavours 0] cells left alone: [join [lmap {reason count} $left {string cat "$reason $count"}] {, }]"
  lappend lines "[lindex $flavours 0] cells tried: [dict size $candidates]"
  lappend lines {*}$::swap_log
  foreach {from to count} $passes {
    lappend lines "pass $from to $to: $count cells moved"
  }
  lappend lines "given back after the passes: $rule_undone for slew or capacitance, $timing_undone for timing"
  lappend lines "swapped: [join [lmap {kind count} $by_flavour {string cat "$kind $count"}] {, }]"
  lappend lines [format_swap_figures before $before $setup_scene $hold_scene $near]
  lappend lines [format_swap_figures after $after $setup_scene $hold_scene $near]
  foreach fault $faults {
    lappend lines "FAULT $fault"
  }
  set text [join $lines "\n"]
  set channel [open $out/vt_swap.rpt w]
  puts $channel $text
  close $channel
  puts $text

  if {[llength $faults] > 0} {
    save_stage $out/unmet.odb
    error "the swap broke its floors: [join $faults {; }]"
  }
  save_stage $out/vt_swap.odb
}
