set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/fmu/settings.tcl
source $flow/fmu/clocks.tcl
source $flow/fmu/routing.tcl

# ECO ON THE ROUTED DATABASE
# The route stage repairs once on extracted wires, and the wires of that
# repair move some paths again by a few picoseconds. This stage takes the
# routed database, extracts it, and repairs only where setup or hold still
# fail at a corner of either mode. Cells that were there before a round stay
# where they are; only new and resized cells are legalized. The touched nets
# are routed again and the round repeats on the new extraction, at most
# eco_rounds times. A database that still fails is kept as unmet.odb and the
# stage stops.

# LIBRARIES BY CORNER
set corners {slow fast}
set platform $::env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIBS_$corner) [list [dict get $partition_libs $corner]]] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG* SDF*}

load_stage $stage_dir/route/routed.odb

set_mode func
set ::clock_tree_built 1
read_constraints $constraints
add_shift_scenes $shift_constraints $corners $partition_libs
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set out $stage_dir/eco
file mkdir $out

set eco_rounds 3
set eco_setup_margin 10                ;# ps past zero, for the next route's movement
# The extraction gives the sign-off's parasitics. On the release layout this
# stage's hold read within 0.6 ps of the sign-off's, and after an ECO at these
# settings it read 1.2 ps (fast) and 1.5 ps (slow) better than one corner a
# session, on port paths whose input delay rests on the mean clock arrival,
# which this two-corner session takes once. The floor covers that.
set eco_hold_floor 2.0
set eco_hold_margin 6                  ;# flat hold must read +4 ps at the fast corner

# Flat timing counts the core clock's input ports from the mean clock arrival
# over every register of the block, and the partitions' flops, which are most
# of them, clock earlier than the top's own. On the release layout that read
# the sample stream's hold 9.4 ps worse at the fast corner than this stage
# does. The ECO therefore launches those ports port_hold_offset ps earlier
# for hold, so that the gap and a few picoseconds of margin are repaired here.
set port_hold_offset 12.0
set early_ports {in_valid in_data* out_ready}

proc extract_for_eco {out round corners} {
  write_def $out/round_$round.def
  extract_routed $out/round_$round.def $out/round_$round.spef [concat $corners [lmap corner $corners {string cat shift_ $corner}]] \
    $::macro_lefs
  # The port delays follow the mean clock arrival on the extracted wires.
  read_constraints $::constraints
  set_input_delay -min [expr {-$::port_hold_offset}] {*}$::core_outside [get_ports $::early_ports]
}

# Placement status of every placed cell, so that the cells of a round can be
# told from those that were already there.
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

# CLOCK BALANCE
# The tree builder balances on its own estimate, and once routed a few leaf
# clusters of the top's flops clock well after the rest. On the extracted
# route every flop clocked more than late_window ps after the median flop at
# the slow or the fast corner marks its clock path. The BUFx4, BUFx6f and BUFx8
# buffers on such paths, from the leaf up to the first buffer that also drives
# an early flop's branch, become BUFx12f, so that the late clusters come earlier
# and no early one moves. Upsized buffers are legalized with the other cells
# locked, and their nets routed again. A window taken at the fast corner alone
# left crossbar flops 33 ps after the median at the slow corner, and 51.4 ps of
# skew there, once the partitions' write clocks came ahead of their flops.
set late_window 24.0

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      return $iterm
    }
  }
  return ""
}

extract_for_eco $out 0 $corners
set late_pins [dict create]
set late_medians {}
foreach corner {slow fast} {
  set times {}
  foreach pin [register_clock_pins clk_core] {
    lassign [rising_arrival $pin $corner clk_core] early late
    lappend times [list [expr {($early + $late) / 2.0}] $pin]
  }
  set median [lindex [lsort -real [lmap time $times {lindex $time 0}]] [expr {[llength $times] / 2}]]
  lappend late_medians [format "%s %.1f" $corner $median]
  foreach time $times {
    if {[lindex $time 0] > $median + $late_window} {
      dict set late_pins [get_full_name [lindex $time 1]] 1
    }
  }
}
set late_buffers [dict create]
set early_buffers [dict create]
foreach pin [register_clock_pins clk_core] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set kind [expr {[dict exists $late_pins [get_full_name $pin]] ? "late" : "early"}]
  set driver [clock_driver [$inst findITerm CLK]]
  while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    dict set ${kind}_buffers [$driver getName] $driver
    set input [clock_input $driver]
    if {$input eq ""} {
      break
    }
    set driver [clock_driver $input]
  }
}
set upsized {}
dict for {name inst} $late_buffers {
  if {[dict exists $early_buffers $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}} {
    replace_cell $name BUFx12f_ASAP7_75t_L
    lappend upsized $inst
  }
}
set line [format "clock balance: median flop %s ps, %d flops over %.0f ps later, %d buffers upsized: %s" \
  [join $late_medians {, }] [dict size $late_pins] $late_window [llength $upsized] [join [lmap inst $upsized {$inst getName}] {, }]]
puts $line
set log [list $line]

# EARLY SINKS
# A few sinks clock well before the rest, the partitions among them once their
# own delay is counted, and they set the top's skew as much as the late ones.
# Each sink clocked more than early_window ps before the median flop at the
# slow or the fast corner gets a buffer of the tree's flavour at its clock pin,
# which scales with the corners as the tree does. A hold delay cell took 15 ps
# at the fast corner but 90 ps at the slow one.
set early_window 18.0
set delay_cell BUFx4_ASAP7_75t_L
set early_pins [dict create]
set medians {}
foreach corner {slow fast} {
  set times {}
  foreach pin [register_clock_pins clk_core] {
    lassign [rising_arrival $pin $corner clk_core] early late
    lappend times [list [expr {($early + $late) / 2.0}] $pin]
  }
  set tables [internal_delay_tables [dict get $partition_libs $corner]]
  set flops [llength $times]
  foreach pin [partition_clock_pins] {
    lassign [rising_arrival $pin $corner clk_core] early late
    set slew [lindex [worst_slew [list $pin] $corner] 0]
    set inside [expr {([table_value [dict get $tables min] $slew] + [table_value [dict get $tables max] $slew]) / 2.0}]
    lappend times [list [expr {($early + $late) / 2.0 + $inside}] $pin]
  }
  set median [lindex [lsort -real [lmap time [lrange $times 0 [expr {$flops - 1}]] {lindex $time 0}]] [expr {$flops / 2}]]
  lappend medians [format "%s %.1f" $corner $median]
  foreach time $times {
    if {[lindex $time 0] < $median - $early_window} {
      dict set early_pins [get_full_name [lindex $time 1]] [lindex $time 1]
    }
  }
}
set delayed {}
dict for {name pin} $early_pins {
  lappend delayed [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name clock_delay -net_name clock_delay]
}
set delayed [lmap inst $delayed {[ord::get_db_block] findInst [get_full_name $inst]}]
set line [format "clock balance: median flop %s ps, %d sinks over %.0f ps earlier delayed: %s" \
  [join $medians {, }] [dict size $early_pins] $early_window [join [dict keys $early_pins] {, }]]
puts $line
lappend log $line
set upsized [concat $upsized $delayed]

if {[llength $upsized] > 0} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $upsized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $upsized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {CLOCK SIGNAL}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental
  check_placement -verbose
  route_in_detail $out balance
}

# RESET SYNCHRONIZERS
# In shift, the reset inputs count from the mean clock arrival, and the core
# reset's synchronizer clocks about 38 ps after it, so its removal check is
# the top's narrowest. This two-corner session takes the mean once for both
# corners and reads that check 7.7 ps better at the fast corner than the
# sign-off does, so hold repair never reaches it. Each synchronizer's clear
# pins therefore get a buffer of their own beside the flops, about 12 ps at
# the fast corner, and the recovery and reset bounds have hundreds of ps.
set reset_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set clear_pins {}
foreach port $::asynchronous_inputs {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "RESETN"} {
        dict lappend clear_pins [$net getName] [$iterm getInst]
      }
    }
  }
}
set reset_nets {}
set reset_cells {}
dict for {net insts} $clear_pins {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set location [list [microns [expr {[tcl::mathfunc::min {*}$xs]}]] [microns [expr {[tcl::mathfunc::min {*}$ys]}]]]
  set pins [lmap inst $insts {get_pins [string map {\[ \\[ \] \\]} [$inst getName]]/RESETN}]
  insert_buffer -buffer_cell $reset_buffer -load_pins $pins -location $location -buffer_name reset_clear \
    -net_name reset_clear
  set clear_net [[[lindex $insts 0] findITerm RESETN] getNet]
  lappend reset_nets [$block findNet $net] $clear_net
  foreach iterm [$clear_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend reset_cells [$iterm getInst]
    }
  }
  lappend log "reset synchronizer: a $reset_buffer on [llength $pins] clear pins of $net"
}
if {[llength $reset_nets] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $reset_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $reset_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  check_placement -verbose
  route_in_detail $out reset
}

for {set round 1} {1} {incr round} {
  extract_for_eco $out $round $corners
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set line [format "round %d: worst setup slack %.1f ps, worst hold slack %.1f ps" $round $setup $hold]
  puts $line
  lappend log $line
  if {$setup >= 0 && $hold >= $eco_hold_floor} {
    break
  }
  if {$round > $eco_rounds} {
    save_stage $out/unmet.odb
    error "timing still fails after $eco_rounds rounds of ECO: $line"
  }

  set before [placed_cells]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin {*}[hook_args repair_hold]

  # Unchanged cells are locked while the new and resized ones are legalized.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set moved [expr {[llength [[ord::get_db_block] getInsts]] - [llength $locked]}]
  lappend log "round $round: [llength $locked] cells locked, $moved new, resized or fixed"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  check_placement -verbose
  route_in_detail $out eco_$round
}

with_output_to_variable text {
  puts [join $log "\n"]
  foreach corner $corners {
    puts "\n$corner corner"
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes fast -digits 1
  report_design_area
}
set channel [open $out/eco.rpt w]
puts $channel $text
close $channel
puts $text

save_stage $out/eco.odb
write_def $out/eco.def
