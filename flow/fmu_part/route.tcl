set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/fmu_part/settings.tcl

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
  foreach lib [concat $::env(LIBS_$corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG* SDF*}

load_stage $stage_dir/cts/cts.odb
set ::clock_tree_built 1
read_constraints $constraints
set_layer_parasitics
set out $stage_dir/route
file mkdir $out

# GLOBAL ROUTE
# The partition keeps to M6, so the top owns M7. Clock nets stay on M4 to M6.
# The vertical layers M3 and M5 keep their full capacity, because every wire
# out of a register file pin channel leaves it on them and the channel mouths
# are the most crowded places of the partition.
set_routing_layers -signal $signal_layers -clock M4-M6
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.25
}
foreach layer {M3 M5} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -congestion_report_file $out/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
file delete $out/congestion_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Hold is repaired 10 ps past zero. Flat timing across the hierarchy reads hold
# inside a partition 4 to 6 ps worse than the partition alone, and on the first
# layout at 833 ps the sign-off read it 3.2 ps worse than the router.
repair_hold -setup_margin 5 -hold_margin 10
# Cells sized or swapped beyond what their slack needs switch more load than
# they must, so the spare slack goes back to power.
repair_timing -recover_power 100
# Hold cells at the register files' data pins can drive long wires at the
# weakest delay cell's slew, which the first design repair never saw, so the
# design rules are repaired once more.
repair_design
# That repair can upsize a scan input's port buffer on a hop whose hold was
# just met, which left -15.6 ps on the first layout with chains stitched by
# clock gate, so hold is repaired once more after it.
repair_hold -setup_margin 5 -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
check_placement -verbose

set overflow "not reported"
if {[file exists $out/congestion_repair.rpt]} {
  set channel [open $out/congestion_repair.rpt]
  set overflow [regexp -all -line {^violation type: .* congestion$} [read $channel]]
  close $channel
}

estimate_parasitics -global_routing
with_output_to_variable text {
  puts "gcell edges over their adjusted capacity: $overflow"
  foreach corner $corners {
    puts "\n$corner corner"
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_design_area
}
set channel [open $out/global_route.rpt w]
puts $channel $text
close $channel
puts $text
save_stage $out/1_global.odb

# REGISTER FILE PIN ACCESS
# A register file pin is a 24 nm square at the macro edge, 76 nm from the
# macro's wide M4 obstruction and 24 nm from the ends of its M4 supply bars.
# Where an M5 track crosses a pin column, the router drops a V4 onto the pins,
# and the via's M4 enclosure breaks spacing to both (about 1,800 markers on
# the first route). A V4 keep-out over each pin column makes the router reach
# the pins along M4 from the channel instead.
set block [ord::get_db_block]
set via_layer [[[ord::get_db] getTech] findLayer V4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend boxes [$iterm getBBox]
    }
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  odb::dbObstruction_create $block $via_layer $x1 $y1 $x2 $y2
}

# DETAILED ROUTE
# A route with markers is saved under another name for a look at them, so that
# the stage never leaves a routed database that failed. A missing marker file
# counts as a failure too.
file delete $out/route_drc.rpt
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 -verbose 1

if {![file exists $out/route_drc.rpt]} {
  error "the router wrote no marker file"
}
set channel [open $out/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "router markers: $markers"
if {$markers > 0} {
  save_stage $out/markers.odb
  write_def $out/markers.def
  error "detailed routing left $markers markers, listed in $out/route_drc.rpt"
}

# ANTENNAS
# ASAP7 has no antenna rules, so this check only stops the stage if a later
# technology file brings some.
set antenna_faults [check_antennas -report_file $out/antenna.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults nets break the antenna rules"
}

save_stage $out/routed.odb
write_def $out/routed.def
