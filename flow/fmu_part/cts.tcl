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
# hangs each on a leaf buffer of the flops' tree, level with the flops.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 30 -max_slew 45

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
