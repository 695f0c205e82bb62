set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/fmu/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/floorplan/3_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails run only where the top has rows, in the strip and the channels. M7
# covers the whole die and carries the rails' current up to M8 and M9. The
# stacks from the rails to M7 end in V6 arrays under the straps, which keep
# the same cut pitch as those over the partitions.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}$strap_m8 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}$strap_m9 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# PARTITION GRID
# The partitions' M6 supply pins are joined from the M7 straps that cross
# them. The via cut pitch keeps V6 cuts at the deck's spacing.
define_pdn_grid -name front_row -macro -instances [list {^g_part\W+[0-3]\W+\.u_part$}] -grid_over_boundary
add_pdn_connect -grid front_row -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Over the back row the M7 straps come twice as close, in a grid of each
# partition that repeats the core's straps and adds a pair midway, and all of
# them join the M6 pins. The analysis feeds each partition at the middle of its
# M6 pins, where the drop was the top's worst. The front row keeps the core's
# straps alone, since the back row's buses and the clock of the channels cross
# it on M7: straps every 5.4 um there rerouted that clock and broke the skew.
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set first_strap [expr {$core_x + [dict get $strap_m7 -offset]}]
set pitch [expr {[dict get $strap_m7 -pitch] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set index [lindex [regexp -inline {[0-9]+} [$inst getName]] 0]
  if {$index < $columns} {
    continue
  }
  set left [microns [[$inst getBBox] xMin]]
  set offset [expr {fmod($first_strap - $left + 10 * $pitch, $pitch)}]
  # The grid takes regular expressions, and the names hold escaped brackets.
  define_pdn_grid -name back_row_$index -macro -instances [list "^g_part\\W+$index\\W+\\.u_part\$"] -grid_over_boundary
  add_pdn_stripe -grid back_row_$index -layer M7 -width [dict get $strap_m7 -width] \
    -spacing [dict get $strap_m7 -spacing] -pitch $pitch -offset $offset
  add_pdn_connect -grid back_row_$index -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid back_row_$index -layers {M7 M8}
}

pdngen

# CHANNEL ROW ENDS
# A channel row reaches M7 through one stack a net, where a core strap crosses
# it, and at 1.2 GHz the top's worst drop was a BUFx12f at the far end of such
# a row, on 6.6 um of 0.018 um rail from its stack. Where a row end lies more
# than a quarter of the M7 pitch from the nearest stack of a net, an M3 strap
# of that net over the end cap cells joins the ends of all its rails in the
# channel, so that a heavy cell there draws through its neighbours' rails too.
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set join_via [$tech findVia VIA23]
set join_half_width [expr {[$m3 getWidth] / 2}]
foreach box [$join_via getBoxes] {
  if {[$box getTechLayer] eq $m3} {
    set via_half_height [$box yMax]
  }
}
set join_reach [dbu [expr {[dict get $strap_m7 -pitch] / 4}]]
set cap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set m3_tracks [[$block findTrackGrid $m3] getGridX]

set partition_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set partition_columns [lsort -unique -integer -index 0 $partition_columns]
set channels {}
foreach left [lrange $partition_columns 0 end-1] right [lrange $partition_columns 1 end] {
  lappend channels [list [lindex $left 1] [lindex $right 0]]
}
if {[llength $channels] == 0} {
  error "no channels between the partition columns"
}

set joins 0
foreach channel $channels {
  lassign $channel channel_x1 channel_x2

  # Runs of abutting rows inside the channel, one each side of the horizontal channel.
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $channel_x1 && [$box xMax] <= $channel_x2} {
      lappend spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2 x1 x2
    if {[llength $runs] > 0 && [lindex $runs end 1] == $y1} {
      lassign [lindex $runs end] run_y1 run_y2 run_x1 run_x2
      lset runs end [list $run_y1 $y2 [expr {min($run_x1, $x1)}] [expr {max($run_x2, $x2)}]]
    } else {
      lappend runs $span
    }
  }

  foreach run $runs {
    lassign $run run_y1 run_y2 run_x1 run_x2
    foreach end {west east} row_end [list $run_x1 $run_x2] {
      # Two tracks over the end cap: VDD on the inner one, VSS on the outer.
      set cap_tracks {}
      foreach x $m3_tracks {
        if {$x - $join_half_width >= min($row_end, $row_end + ($end eq "west" ? $cap_width : -$cap_width)) &&
            $x + $join_half_width <= max($row_end, $row_end + ($end eq "west" ? $cap_width : -$cap_width))} {
          lappend cap_tracks $x
        }
      }
      if {[llength $cap_tracks] < 2} {
        error [format "fewer than two M3 tracks over the %s end caps of the channel at %.3f um" $end [microns $channel_x1]]
      }
      if {$end eq "west"} {
        set track [dict create VDD [lindex $cap_tracks end] VSS [lindex $cap_tracks 0]]
      } else {
        set track [dict create VDD [lindex $cap_tracks 0] VSS [lindex $cap_tracks end]]
      }

      foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set x [dict get $track $net_name]
        set stacks {}
        set rails {}
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y < $run_y1 || $y > $run_y2} {
              continue
            }
            if {[$box isVia]} {
              set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
              set centre [expr {([$box xMin] + [$box xMax]) / 2}]
              if {[$via getBottomLayer] eq $m2 && $centre >= $run_x1 && $centre <= $run_x2} {
                lappend stacks $centre
              }
            } elseif {[$box getTechLayer] eq $m2 && [$box xMin] <= $x - $join_half_width && [$box xMax] >= $x + $join_half_width} {
              lappend rails $y
            }
          }
        }
        if {[llength $stacks] == 0} {
          error [format "no %s stack on the channel rows at %.3f um" $net_name [microns $channel_x1]]
        }
        set distance [tcl::mathfunc::min {*}[lmap stack $stacks {expr {abs($stack - $row_end)}}]]
        if {$distance <= $join_reach} {
          continue
        }

        set rails [lsort -integer -unique $rails]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m3 [expr {$x - $join_half_width}] [expr {[lindex $rails 0] - $via_half_height}] \
          [expr {$x + $join_half_width}] [expr {[lindex $rails end] + $via_half_height}] STRIPE
        foreach y $rails {
          odb::dbSBox_create $swire $join_via $x $y STRIPE
        }
        incr joins
        puts [format "channel %.3f-%.3f, rows %.2f-%.2f: %s joined at the %s end (%.3f um), %.2f um from its nearest stack, %d rails" \
          [microns $channel_x1] [microns $channel_x2] [microns $run_y1] [microns $run_y2] $net_name $end [microns $x] \
          [microns $distance] [llength $rails]]
      }
    }
  }
}
puts "channel row ends: $joins joins"

# BUMPS
# One 50 um grid over the die, VDD and VSS alternating as a checkerboard.
# Each bump feeds the M9 straps of its net under its pad, along the pad's
# whole length: those straps get a feed point every bump_feed_step um within
# the pad, and the points are written as the sources of the IR analysis.
set block [ord::get_db_block]
set die [$block getDieArea]
# As many bumps as fit with their whole pads on the die.
set columns_of_bumps [expr {int(floor(([microns [$die dx]] - $bump_pad) / $bump_pitch)) + 1}]
set rows_of_bumps [expr {int(floor(([microns [$die dy]] - $bump_pad) / $bump_pitch)) + 1}]
set x0 [expr {([microns [$die dx]] - ($columns_of_bumps - 1) * $bump_pitch) / 2}]
set y0 [expr {([microns [$die dy]] - ($rows_of_bumps - 1) * $bump_pitch) / 2}]

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [microns [$wire xMin]] [microns [$wire xMax]]]
    }
  }
}

set sources [dict create VDD {} VSS {}]
set bumps {}
for {set row 0} {$row < $rows_of_bumps} {incr row} {
  for {set column 0} {$column < $columns_of_bumps} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set fed 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 x2
      set centre [expr {($x1 + $x2) / 2}]
      if {abs($centre - $x) <= $bump_pad / 2} {
        set steps [expr {int(round($bump_pad / $bump_feed_step))}]
        for {set k 0} {$k <= $steps} {incr k} {
          set feed_y [expr {$y - $bump_pad / 2 + $k * $bump_feed_step}]
          if {$feed_y > 0 && $feed_y < [microns [$die dy]]} {
            dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre $feed_y]
          }
        }
        set fed 1
      }
    }
    if {!$fed} {
      error [format "bump at %.1f, %.1f has no %s strap under its pad" $x $y $net_name]
    }
    lappend bumps [format "%s %.3f %.3f" $net_name $x $y]
  }
}
set channel [open $stage_dir/floorplan/bumps.toml w]
puts $channel "# Bump feed points, generated by flow/fmu/grid.tcl (make floorplan-top). Do not edit."
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "]\n\]"
}
close $channel
set channel [open $stage_dir/floorplan/bumps.txt w]
puts $channel [join $bumps "\n"]
close $channel
puts "bumps: $columns_of_bumps x $rows_of_bumps at $bump_pitch um"

save_stage $stage_dir/floorplan/4_grid.odb
