set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/fmu/settings.tcl
source $flow/fmu/clocks.tcl
source $flow/fmu/routing.tcl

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

load_stage $stage_dir/cts/cts.odb

# MODES
# The functional constraints are given a mode of their own before the shift
# mode is added, or the shift mode would take the place of the first one.
set_mode func
set ::clock_tree_built 1
read_constraints $constraints
add_shift_scenes $shift_constraints $corners $partition_libs
set_layer_parasitics
set out $stage_dir/route
file mkdir $out

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $out/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
file delete $out/congestion_repair.rpt
global_route -start_incremental
repair_design

# scan_en and scan_mode are constant in both modes, so repair leaves their
# trees alone, but their slews are still held to the cells' limits. Their
# case analysis is lifted for one more repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints $constraints

# Setup is repaired 25 ps past zero here, since the detailed route took about
# 20 ps from the stream port paths.
repair_timing -setup -setup_margin 25
detailed_placement

# The incremental route ends without an error where overflow is left, but it
# writes its congestion report only then. The report also lists edges filled
# exactly to their capacity, which are not overflow. An edge over its capacity
# stops the stage, and the database is kept for a look at the map.
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
if {[file exists $out/congestion_repair.rpt]} {
  set channel [open $out/congestion_repair.rpt]
  set text [read $channel]
  close $channel
  set overflow 0
  set full 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    if {$usage > $capacity} {
      incr overflow
    } else {
      incr full
    }
  }
  if {$overflow + $full != [regexp -all -line {^violation type: } $text]} {
    error "unread lines in $out/congestion_repair.rpt"
  }
  puts "global route after repair: $overflow gcell edges over capacity, $full filled to it"
  if {$overflow > 0} {
    save_stage $out/overflow.odb
    error "global routing left overflow on $overflow gcell edges, listed in $out/congestion_repair.rpt"
  }
}
check_placement -verbose

estimate_parasitics -global_routing
with_output_to_variable text {
  puts "gcell edges over capacity after repair: 0"
  foreach corner $corners {
    puts "\n$corner corner"
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes fast -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_design_area
}
set channel [open $out/global_route.rpt w]
puts $channel $text
close $channel
puts $text
save_stage $out/1_global.odb

# DETAILED ROUTE
route_in_detail $out route
save_stage $out/2_detailed.odb

# REPAIR ON EXTRACTED WIRES
# Hold is repaired here first, on the extracted route. It keeps 20 ps of setup
# slack, so that its buffers go on the branch to the hold end and not on a stem
# that also feeds a late path. The touched nets are routed once more.
write_def $out/detailed.def
extract_routed $out/detailed.def $out/routed.spef [concat $corners [lmap corner $corners {string cat shift_ $corner}]] $macro_lefs
# The port delays follow the mean clock arrival, which the timer takes when
# the constraints are read, so they are read again on the extracted wires.
read_constraints $constraints
global_route -start_incremental
repair_timing -setup -setup_margin 5
# Slack past what the wires to come need goes back to power, before hold
# repair, so that hold is repaired on the cells that stay.
repair_timing -recover_power 100 -setup_margin 15
# Hold is repaired 10 ps past zero. Flat timing counts the port budgets from the
# mean clock arrival over every register of the block, partitions included, and
# read an out_ready path 5.4 ps worse than the top does with the views.
repair_hold -setup_margin 20 -hold_margin 10 {*}[hook_args repair_hold]
detailed_placement
global_route -end_incremental
check_placement -verbose
route_in_detail $out repair

# ANTENNAS
# ASAP7 has no antenna rules, so this check only stops the stage if a later
# technology file brings some.
set antenna_faults [check_antennas -report_file $out/antenna.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults nets break the antenna rules"
}

save_stage $out/routed.odb
write_def $out/routed.def
