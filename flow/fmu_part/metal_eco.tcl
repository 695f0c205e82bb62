set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/eco/change.tcl
source $flow/fmu_part/settings.tcl

# LIBRARIES BY CORNER
set corners {slow fast typical}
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

# The base's final database, with its fill, is the start. Nothing of it
# moves, and only the change's nets are routed again.
load_stage $::env(ECO_BASE)/final/final.odb
set ::clock_tree_built 1
read_constraints $constraints
set_layer_parasitics
set out $::env(ECO_OUT)/final
file mkdir $out

# CHANGE
# Gates on the worst changed path move between spares until it has this slack
# on placement estimates, which read about 15 ps below the extracted route.
set eco_slack_aim 30
source $::env(ECO_CHANGE)
set_routing_layers -signal $signal_layers -clock M4-M6
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.25
}
foreach layer {M3 M5} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental
eco_apply
set touched [eco_refine_timing $eco_slack_aim 8 16]
eco_write_report $out/spares_used.rpt
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set channel [open $out/nets_rerouted.txt w]
puts $channel [join [lsort [lmap net $touched {$net getName}]] \n]
close $channel
puts "nets routed again: [llength $touched]"

# DETAILED ROUTE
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
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# FINAL DATABASE
write_db $out/unchecked.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER*} $out/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

# CHANGED PATHS
# Setup at the slow corner and hold at the fast one into every register pin
# that the change moved, with slews along the way.
set endpoints {}
foreach rewire $::eco_rewires {
  lassign $rewire register pin
  set inst [dict get [eco_registers] $register]
  lappend endpoints [get_pins "[$inst getName]/$pin"]
}
with_output_to_variable text {
  report_checks -path_delay max -scenes slow -to $endpoints -group_path_count [llength $endpoints] \
    -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes fast -to $endpoints -group_path_count [llength $endpoints] \
    -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -scenes slow -to $endpoints -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes fast -to $endpoints -fields {slew capacitance} -digits 1
}
set channel [open $out/changed_paths.rpt w]
puts $channel $text
close $channel

source $flow/fmu_part/final_report.tcl

file rename -force $out/unchecked.odb $out/final.odb
