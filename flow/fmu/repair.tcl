set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/fmu/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/place/2_stitch.odb
read_constraints $constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design

# scan_en reaches every flop and clock gate, so the port's own fanout after
# repair shows whether it got a buffer tree.
set enable_loads [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]
puts "scan_en port drives $enable_loads pins after repair"
if {$enable_loads > 32} {
  error "scan_en got no buffer tree"
}

save_stage $stage_dir/place/3_repair.odb
