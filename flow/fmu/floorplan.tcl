set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/rows.tcl
source $flow/fmu/settings.tcl

read_libraries $macro_lefs $macro_libs
read_verilog $netlist
link_design $design
run_hook after_link
set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE FROM THE PARTITION
# Partition steps are rounded down to the shared grid, so that a channel
# never exceeds its limit. The height then follows the width at 2:1.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set x_pitch [expr {floor(($partition_width + $channel) / $x_step + 1e-6) * $x_step}]
set y_pitch [expr {floor(($partition_height + $channel) / $y_step + 1e-6) * $y_step}]
set front [expr {round($strip_height / $y_step) * $y_step}]
set die_width [expr {2 * $edge_margin + ($columns - 1) * $x_pitch + $partition_width}]
set die_width [expr {ceil($die_width / $x_step - 1e-6) * $x_step}]
set die_height [expr {ceil($die_width / 2.0 / $y_step - 1e-6) * $y_step}]
set north_margin [expr {$die_height - $front - $y_pitch - $partition_height}]
if {$north_margin < $core_margin} {
  error "the partitions do not fit under a 2:1 outline"
}
puts [format "outline: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]
puts [format "outline: channels %.3f um across and %.3f um between rows, strip %.3f um, north margin %.3f um" \
  [expr {$x_pitch - $partition_width}] [expr {$y_pitch - $partition_height}] $front $north_margin]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# PARTITIONS
# Partition p stands in column p mod 4, the first four in the front row
# above the strip and the rest behind them.
set left [expr {round($edge_margin / $x_step) * $x_step}]
set footprints {}
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set index [lindex [regexp -inline {[0-9]+} [$inst getName]] 0]
  if {$index eq "" || $index >= 2 * $columns || $index in $placed} {
    error "partition [$inst getName] gives no free place"
  }
  lappend placed $index
  set x [expr {$left + ($index % $columns) * $x_pitch}]
  set y [expr {$front + ($index / $columns) * $y_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend footprints [list $x $y [expr {$x + $partition_width}] [expr {$y + $partition_height}]]
}
if {[llength $placed] != 2 * $columns} {
  error "found [llength $placed] partitions, not [expr {2 * $columns}]"
}
cut_rows_in $footprints

# SOUTH PINS
# Column c's pins spread over the column and half of each channel beside it.
# The stream controls, clock and reset stand in the middle channel.
set channel_width [expr {$x_pitch - $partition_width}]
set by_column [dict create]
set file [open $south_pins]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  dict lappend by_column [lindex $line 0] [lindex $line 1]
}
close $file

proc place_row {names x1 x2 y layers} {
  set pitch [expr {($x2 - $x1) / max(1, [llength $names])}]
  set index 0
  foreach name $names {
    set x [expr {$x1 + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    if {$name eq ""} {
      continue
    }
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $::pin_depth] -force_to_die_boundary
  }
  return $pitch
}

set centre_names [dict get $by_column centre]
set centre_span [expr {4.0 * [llength $centre_names]}]
for {set column 0} {$column < $columns} {incr column} {
  set x1 [expr {$left + $column * $x_pitch - $channel_width / 2}]
  set x2 [expr {$x1 + $x_pitch}]
  if {$column == $columns / 2} {
    set x1 [expr {$x1 + $centre_span / 2}]
  }
  if {$column == $columns / 2 - 1} {
    set x2 [expr {$x2 - $centre_span / 2}]
  }
  set pitch [place_row [dict get $by_column $column] [expr {max($x1, 0.5)}] [expr {min($x2, $die_width - 0.5)}] 0 $south_layers]
  puts [format "south pins of column %d: %d at %.3f um" $column [llength [dict get $by_column $column]] $pitch]
}
set middle [expr {$left + ($columns / 2) * $x_pitch - $channel_width / 2}]
place_row $centre_names [expr {$middle - $centre_span / 2}] [expr {$middle + $centre_span / 2}] 0 $south_layers

# WEST PINS
# The register port stands beside the strip, where its clk_reg flops sit.
set west {clk_reg rst_reg_n reg_req reg_ack reg_write}
foreach bus {reg_addr reg_wdata reg_rdata} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$bus\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  foreach bit [lsort -integer $bits] {
    lappend west "$bus\[$bit\]"
  }
}
set y1 $core_margin
set y2 [expr {$front - 1.0}]
set pitch [expr {($y2 - $y1) / [llength $west]}]
set index 0
foreach name $west {
  set y [expr {$y1 + ($index + 0.5) * $pitch}]
  set layer [lindex $west_layers [expr {$index % 2}]]
  incr index
  set width [microns [[[$db getTech] findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list $pin_depth $width] -force_to_die_boundary
}
puts [format "west pins: %d at %.3f um" [llength $west] $pitch]

# NORTH PINS
# Partition p's scan bits stand over its column and the top's own chains
# between them. The register port's chain starts at the west end, nearest
# its flops, and scan_en and scan_mode stand in the middle.
set fixed_bits [concat {*}[dict values $scan_fixed]]
set top_bits {}
for {set bit $scan_first_bit} {$bit < $scan_first_bit + $scan_chains} {incr bit} {
  if {$bit ni $fixed_bits} {
    lappend top_bits $bit
  }
}
set north {}
foreach bit $fixed_bits {
  lappend north "scan_in\[$bit\]" "scan_out\[$bit\]"
}
for {set column 0} {$column < $columns} {incr column} {
  foreach partition [list $column [expr {$column + $columns}]] {
    for {set bit [expr {8 * $partition}]} {$bit < 8 * $partition + 8} {incr bit} {
      lappend north "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set share [expr {int(ceil(double([llength $top_bits]) / ($columns - $column)))}]
  foreach bit [lrange $top_bits 0 [expr {$share - 1}]] {
    lappend north "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set top_bits [lrange $top_bits $share end]
  if {$column == $columns / 2 - 1} {
    lappend north scan_en scan_mode
  }
}
set pitch [place_row $north $core_margin [expr {$die_width - $core_margin}] $die_height $north_layers]
puts [format "north pins: %d at %.3f um" [llength $north] $pitch]

save_stage $stage_dir/floorplan/1_floorplan.odb
