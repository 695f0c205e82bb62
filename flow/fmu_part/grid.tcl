set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/fmu_part/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/floorplan/3_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M5 STRAP ALIGNMENT
# The tree builder puts each register file clock pin on a BUFx12f of its own,
# and with no rows in the macro row those buffers gather at the row ends
# beside it, 2 um from the outer macros. A row end that a strap of a net
# misses gets that net's current along the rails only: with the VSS strap
# 2.2 um short of the west row ends, six such buffers and two of the tree's
# read 0.62% of drop there. The M5 pattern is therefore shifted, in steps of
# a site, so that the row end farthest from a strap of either net, on either
# side of the macro row, is as near to one as the pitch allows. A strap
# counts for a row only where its via lies 0.1 um inside the row.
set block [ord::get_db_block]
set core_left [microns [[$block getCoreArea] xMin]]
set macro_x1 1e9
set macro_x2 -1e9
set macro_y1 1e9
set macro_y2 -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_x1 [expr {min($macro_x1, [microns [$box xMin]])}]
    set macro_x2 [expr {max($macro_x2, [microns [$box xMax]])}]
    set macro_y1 [expr {min($macro_y1, [microns [$box yMin]])}]
    set macro_y2 [expr {max($macro_y2, [microns [$box yMax]])}]
  }
}
set west_ends {}
set east_starts {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $macro_y1 || [microns [$box yMin]] >= $macro_y2} {
    continue
  }
  if {[microns [$box xMax]] <= $macro_x1} {
    lappend west_ends [microns [$box xMax]]
  } elseif {[microns [$box xMin]] >= $macro_x2} {
    lappend east_starts [microns [$box xMin]]
  }
}
if {[llength $west_ends] == 0 || [llength $east_starts] == 0} {
  error "no rows beside the macro row to align the M5 straps to"
}
set west_end [tcl::mathfunc::min {*}$west_ends]
set east_start [tcl::mathfunc::max {*}$east_starts]

set strap_width [dict get $strap_m5 -width]
set strap_pitch [dict get $strap_m5 -pitch]
set pair_step [expr {$strap_width + [dict get $strap_m5 -spacing]}]
set via_inset 0.1
set reach [expr {$strap_width / 2.0 + $via_inset}]
set best_offset {}
set best_distance 1e9
for {set offset 0.0} {$offset < $strap_pitch} {set offset [expr {$offset + $site_width}]} {
  set worst 0.0
  # The first strap of a pair is VSS, the second VDD, as pdngen lays them.
  foreach shift [list 0.0 $pair_step] {
    set first [expr {$core_left + $offset + $shift}]
    set west [expr {$first + floor(($west_end - $reach - $first) / $strap_pitch) * $strap_pitch}]
    set east [expr {$first + ceil(($east_start + $reach - $first) / $strap_pitch) * $strap_pitch}]
    set worst [expr {max($worst, $west_end - $west, $east - $east_start)}]
  }
  if {$worst < $best_distance - 1e-6} {
    set best_distance $worst
    set best_offset $offset
  }
}
dict set strap_m5 -offset [format %.3f $best_offset]
puts [format "M5 straps at offset %.3f um: a strap of each net within %.2f um of the row ends beside the macro row" \
  $best_offset $best_distance]

# CORE GRID
# The M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars, crossed by the core's M5 straps.
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage $stage_dir/floorplan/4_grid.odb
