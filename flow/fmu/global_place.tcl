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

# REVISION TIES
# Each revision bit's unused tie cell is set beside the one in use, and both
# are kept from every repair, so that a change in metal alone can move the bit
# from one to the other.
set block [ord::get_db_block]
set ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    dict lappend ties $bit [list $loads $inst]
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set pair [lsort -integer -decreasing -index 0 [expr {[dict exists $ties $bit] ? [dict get $ties $bit] : {}}]]
  if {[llength $pair] != 2 || [lindex $pair 0 0] == 0 || [lindex $pair 1 0] != 0} {
    error "revision bit $bit does not have one tie cell in use and one free"
  }
  set used [lindex $pair 0 1]
  set free [lindex $pair 1 1]
  lassign [$used getLocation] x y
  $free setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $used setDoNotTouch 1
  $free setDoNotTouch 1
}

save_stage $stage_dir/place/1_global.odb
