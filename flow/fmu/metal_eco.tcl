set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/eco/change.tcl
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

# The base's final database, with its fill, is the start. Nothing of it
# moves, and only the nets of the revision field are routed again. The
# final stage then writes the revision's database from this one.
load_stage $::env(ECO_BASE)/final/final.odb
set ::clock_tree_built 1
read_constraints $constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set out $stage_dir/eco
file mkdir $out

# CHANGE
source $::env(ECO_CHANGE)
global_route -start_incremental
set touched [eco_retie u_core_regs.u_revision $revision_value 8 $out/revision_ties.rpt]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set channel [open $out/nets_rerouted.txt w]
puts $channel [join [lsort [lmap net $touched {$net getName}]] \n]
close $channel
puts "nets routed again: [llength $touched]"

route_in_detail $out metal
save_stage $out/eco.odb
