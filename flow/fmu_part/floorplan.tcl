set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/rows.tcl
source $flow/common/scan.tcl
source $flow/fmu_part/settings.tcl

read_libraries $macro_lefs $macro_libs
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE FROM THE NETLIST
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $::scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $::scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The core keeps width minus height at outline_skew, and the tap estimate is
# taken from a first solution of the core size.
set tap_master_obj [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap_master_obj getWidth]] * [microns [$tap_master_obj getHeight]]}]
set taps 0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {($cell_area * (1.0 + $placement_growth) + $taps * $tap_area + $macro_area) / $utilization}]
  set core_height [expr {(-$outline_skew + sqrt($outline_skew * $outline_skew + 4.0 * $core_area)) / 2.0}]
  set core_width [expr {$core_height + $outline_skew}]
  set taps [expr {int(ceil($core_height / $row_height) * (ceil($core_width / $tap_distance) + 1))}]
}
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $width_step) * $width_step}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $height_step) * $height_step}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
puts [format "outline: cells %.1f um2 (scan flops counted), macros %.1f um2, taps about %d" $cell_area $macro_area $taps]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# MACROS
# Slot s sits in pair s from the west. Its half 0 is mirrored so that its
# pins face those of half 1 across the pin channel.
set macro_width [microns [[$db findMaster $macro_master] getWidth]]
set macro_height [microns [[$db findMaster $macro_master] getHeight]]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set slots [expr {[llength $macros] / 2}]
set row_width [expr {$slots * $pair_width}]
if {$row_width > $core_right - $core_left || $macro_height > $core_top - $core_bottom - 10.0} {
  error "the core is too small for $slots macro pairs"
}
set macro_left [expr {$core_left + [snap [expr {($core_right - $core_left - $row_width) / 2}] $site_width]}]
set macro_bottom [snap [expr {$core_top - $macro_height}] $macro_track_step]

set placed {}
foreach inst $macros {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  if {[llength $numbers] >= 2} {
    lassign $numbers slot half
  } else {
    set slot [expr {[lindex $numbers 0] / 2}]
    set half [expr {[lindex $numbers 0] % 2}]
  }
  if {$slot >= $slots || $half > 1 || [list $slot $half] in $placed} {
    error "macro [$inst getName] gives no free slot and half"
  }
  lappend placed [list $slot $half]
  set x [expr {$macro_left + $slot * $pair_width + $half * ($macro_width + $pin_channel)}]
  set orientation [expr {$half == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut under the macro row, pin channels included. The channels also
# get a hard blockage so that the global placer leaves them empty.
set macro_right [expr {$macro_left + $row_width}]
cut_rows_in [list [list $macro_left $macro_bottom $macro_right $die_height]]
for {set slot 0} {$slot < $slots} {incr slot} {
  set channel_left [expr {$macro_left + $slot * $pair_width + $macro_width}]
  odb::dbBlockage_create $block [dbu $channel_left] [dbu $macro_bottom] \
    [dbu [expr {$channel_left + $pin_channel}]] [dbu $core_top]
}

# PINS
# West to east: settings and BIST, the sample-set inputs around the clock,
# then the resolve outputs. Each chain's scan pair sits over the part of the
# core that its chain covers.
set groups {
  cfg_tol_shift* cfg_tol_bias* cfg_clear_color* bist_start bist_done bist_fail busy rst_n
  ss_early_valid ss_valid ss_data*
  rs_step rs_valid rs_data* scan_en scan_mode
}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_in* $name] || [string match scan_out* $name] || $name eq "clk_core"} {
    continue
  }
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set rank [llength $groups]
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {[string match [lindex $groups $i] $name]} {
      set rank $i
      break
    }
  }
  set bit 0
  regexp {\[([0-9]+)\]} $name -> bit
  lappend ports [list $rank $bit $name]
}
set order [lmap port [lsort -integer -index 0 [lsort -integer -index 1 $ports]] {lindex $port 2}]

set middle [expr {[llength $order] / 2}]
set order [linsert $order $middle "" clk_core ""]
set count [llength $order]
for {set chain [expr {$scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int(round(($chain + 0.5) * $count / $scan_chains))}]
  set order [linsert $order $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

set span [expr {$pin_span * $die_width}]
set pitch [expr {$span / ([llength $order] - 1)}]
set start [expr {($die_width - $span) / 2}]
set index 0
foreach name $order {
  set x [expr {$start + $index * $pitch}]
  incr index
  if {$name eq ""} {
    continue
  }
  set layer [lindex $pin_layers [expr {$index % 2}]]
  set width [microns [[[$db getTech] findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width $pin_depth] -force_to_die_boundary
}
puts [format "pins: %d on the south edge at %.3f um" [expr {[llength $order] - 2}] $pitch]

save_stage $stage_dir/floorplan/1_floorplan.odb
