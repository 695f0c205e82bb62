set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/fmu_part/settings.tcl

# LIBRARIES BY CORNER
# Hold is repaired at the fast corner as well as the slow one, so both are loaded.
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
  foreach lib [concat $::env(LIBS_$corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG* SDF*}

load_stage $stage_dir/place/placed.odb
read_constraints $constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock M4-M6

# INPUT BUFFERS
# The settings and the BIST start reach logic straight from their pins, and
# every input that switches must meet a buffer first. The clock and the scan
# controls, which are constant in each mode, are left out.
buffer_ports -inputs

# CLOCK TREE
# The tree builder prices its wires by the layers that they will be routed on.
# The tree keeps 30 ps of the partition's 50 ps of skew and leaves the rest to
# routing and the derates. Clock pins may have 60 ps at the typical corner, so
# the tree aims at 45 ps at the slow corner, where it is built.
# The register file clock pins stay on the clock net, and the tree builder
# hangs each on a leaf buffer of its own, level with the flops.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 30 -max_slew 45

# WRITE CLOCK BRANCH
# The write clocks leave the tree for a branch of their own off the root's
# net, so that they arrive ahead of P3 and the write data, address and enable
# meet the register file's 50 ps hold mostly by the clock. The read clocks
# stay level with the flops. Each write clock keeps its leaf buffer, moved
# under its pin, and one buffer near the leaves feeds them all. Its size sets
# the lead, which counts in the partition's skew at the slow corner and is set
# there: 30 ps ahead of P3's median, with the skew at this stage held to
# 40 ps, 5 ps under the 45 ps aim for what routing adds. The branch is mostly
# wire, so at the fast corner the lead is about a third of the slow one
# instead of the tree's 1/1.75.
proc mid_arrival {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

estimate_parasitics -placement
set write_clock_lead 30.0                ;# ahead of P3's median at the slow corner
set write_clock_skew 40.0                ;# partition skew allowed at this stage
set sinks [concat [all_registers -rise_clock clk_core -edge_triggered -clock_pins] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] -filter "is_clock"]]
set sinks [get_pins [lsort -unique [lmap pin $sinks {get_full_name $pin}]]]
set sink_arrivals {}
set p3_arrivals {}
foreach pin $sinks {
  set arrival [mid_arrival $pin slow]
  lappend sink_arrivals $arrival
  if {[string match p3_* [get_full_name $pin]]} {
    lappend p3_arrivals $arrival
  }
}
set p3_median [median $p3_arrivals]
set latest [tcl::mathfunc::max {*}$sink_arrivals]
set target [expr {max($p3_median - $write_clock_lead, $latest - $write_clock_skew)}]

# Root net
set root_buffers [get_cells -of_objects [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]]
if {[llength $root_buffers] != 1 || ![string match BUF* [get_property $root_buffers ref_name]]} {
  error "clk_core does not end on a single root buffer"
}
set root_net [output_net $root_buffers]

# Leaves under the pins
set block [ord::get_db_block]
set write_clocks {}
set leaves {}
set leaf_inputs {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} {
    continue
  }
  set write_clock [get_pins "[$macro getName]/wclk"]
  set net [get_nets -of_objects $write_clock]
  set leaf [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {![string match BUF* [get_property $leaf ref_name]] ||
      [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    error "[get_full_name $write_clock] is not alone on a leaf buffer"
  }
  set pin_box [[$macro findITerm wclk] getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set side [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
  [$block findInst [get_full_name $leaf]] setLocation [expr {$x + $side * [dbu 0.5]}] [expr {[$macro_box yMin] - [dbu 1.0]}]
  set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
  disconnect_pin [get_full_name [get_nets -of_objects $leaf_input]] $leaf_input
  connect_pin [get_full_name $root_net] $leaf_input
  lappend write_clocks $write_clock
  lappend leaves [get_full_name $leaf]
  lappend leaf_inputs $leaf_input
}
if {[llength $write_clocks] != 8} {
  error "found [llength $write_clocks] register file write clocks, expected 8"
}

# Branch buffer
set leaf_x [mean [lmap leaf $leaves {microns [[[$block findInst $leaf] getBBox] xMin]}]]
set leaf_y [mean [lmap leaf $leaves {microns [[[$block findInst $leaf] getBBox] yMin]}]]
set branch [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $leaf_inputs \
  -location [list $leaf_x [expr {$leaf_y - 4 * $row_height}]] -buffer_name write_clock_buf -net_name write_clock_net]]
set best {}
foreach size {3 4 4f 5 6f 8 10 12 12f} {
  set cell BUFx${size}_ASAP7_75t_L
  replace_cell $branch $cell
  estimate_parasitics -placement
  set arrival [mean [lmap pin $write_clocks {mid_arrival $pin slow}]]
  puts [format "write clocks: %s gives %.1f ps at the slow corner" $cell $arrival]
  if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
    set best [list $cell $arrival]
  }
}
replace_cell $branch [lindex $best 0]
set_dont_touch [concat $branch $leaves]
puts [format "write clocks: P3 median %.1f ps, latest sink %.1f ps, target %.1f ps, %s gives %.1f ps at the slow corner" \
  $p3_median $latest $target {*}$best]

# TIMING AFTER THE TREE
# The port delays follow the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_constraints $constraints

# SCAN ORDER BY CLOCK GATE
# A scan hop between two gates' branches shares only the root of the tree, so
# the derates on both branches stay in its hold check, and in release 1.3 hold
# repair put about 800 cells a partition on such hops. The chains are stitched
# again gate by gate now that clock arrivals are known. The order holds hops
# between gates to flops clocked 5 ps earlier where it can, and shortens each
# gate's path by reversals of up to 200 flops.
source $flow/common/scan.tcl
source $flow/fmu_part/scan_order.tcl
estimate_parasitics -placement
set scan_report [order_scan_by_gate $scan_first_bit $scan_chains $scan_limit fast 5.0 200]
check_scan_chains $scan_report
file mkdir $stage_dir/cts
set channel [open $stage_dir/cts/scan_chains.txt w]
foreach chain $scan_report {
  puts $channel [join $chain "  "]
}
close $channel

# Hold waits for global routing, since the placement estimates read it worse
# and padded paths that met once routed.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set out $stage_dir/cts
file mkdir $out
with_output_to_variable text {
  report_cts
  puts "\nwrite clock branch: $branch [get_property [get_cells $branch] ref_name] on [get_full_name $root_net]"
  puts [format "%-44s %-24s %7s %7s" pin leaf slow fast]
  foreach write_clock $write_clocks leaf $leaves {
    puts [format "%-44s %-24s %7.1f %7.1f" [get_full_name $write_clock] $leaf \
      [mid_arrival $write_clock slow] [mid_arrival $write_clock fast]]
  }
  foreach corner $corners {
    set arrivals {}
    set p3_arrivals {}
    foreach pin $sinks {
      set arrival [mid_arrival $pin $corner]
      lappend arrivals $arrival
      if {[string match p3_* [get_full_name $pin]]} {
        lappend p3_arrivals $arrival
      }
    }
    set write_arrivals [lmap pin $write_clocks {mid_arrival $pin $corner}]
    puts [format "%-7s P3 median %.1f, write clocks %.1f to %.1f, sinks %.1f to %.1f, skew %.1f" $corner \
      [median $p3_arrivals] [tcl::mathfunc::min {*}$write_arrivals] [tcl::mathfunc::max {*}$write_arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
  foreach corner $corners {
    puts "\n$corner corner"
    report_clock_latency -scenes $corner -digits 1
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
  report_design_area
}
set channel [open $out/cts.rpt w]
puts $channel $text
close $channel
puts $text

check_macros
check_supplies {VDD VSS}

save_stage $out/cts.odb
write_def $out/cts.def
