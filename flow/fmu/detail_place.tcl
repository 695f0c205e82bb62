set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl
source $flow/fmu/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/place/3_repair.odb
read_constraints $constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers

detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_constrained_endpoints $untimed_in_func
check_macros
check_supplies {VDD VSS}

# REPORT
estimate_parasitics -placement
write_placement_report $stage_dir/place/placement.rpt {}

set out $stage_dir/place
save_stage $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# FIRST GLOBAL ROUTE
# Sizes the crossbar strip against the wires that cross it.
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
