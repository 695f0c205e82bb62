set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/report.tcl
source $flow/fmu/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/floorplan/4_grid.odb
read_constraints $constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers

# The target density follows the cells' share of the core left free by the
# macros and pin channels, so that the cells spread evenly over it.
set figures [placement_figures]
set free_area [expr {[dict get $figures core_area] - [dict get $figures macro_area]}]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - [microns [$box dx]] * [microns [$box dy]]}]
}
set density [expr {min(0.9, [dict get $figures cell_area] / $free_area + $density_margin)}]
puts [format "placement density %.3f" $density]

# Timing weights the nets, but the buffers are left to the repairs after the
# placement, which see the spread cells: kept from here, they came to about
# 4,900 on long nets that were still short of their final places.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

save_stage $stage_dir/place/1_global.odb
