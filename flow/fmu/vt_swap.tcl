set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/vt_swap.tcl
source $flow/fmu/settings.tcl
source $flow/fmu/clocks.tcl

# LIBRARIES BY CORNER
# The typical corner gives the leakage of the power report's corner.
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
  foreach lib [concat $::env(LIBS_$corner) [list [dict get $partition_libs $corner]]] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)

load_stage $stage_dir/eco/eco.odb

set_mode func
set ::clock_tree_built 1
read_constraints $constraints
add_shift_scenes $shift_constraints {slow fast} $partition_libs
set_layer_parasitics
set out $stage_dir/vt_swap
file mkdir $out

# EXTRACTION
# As in the ECO stage, by OpenROAD's extractor in a session of its own. The
# port delays follow the mean clock arrival, so the constraints are read
# again on the extracted wires.
write_def $out/eco.def
extract_routed $out/eco.def $out/$design.spef [concat $corners {shift_slow shift_fast}] $macro_lefs
read_constraints $constraints

# SWAP
# The sign-off read the top's setup about 2 ps worse than the router, so no
# endpoint may fall under 10 ps of setup at the slow corner. The ECO stage
# repairs hold to 6 ps with the sample and ready ports launched 12 ps early,
# which this stage does not do, so no hold endpoint under 18 ps may lose
# anything and none may fall under 18 ps. Shift mode is held to the same.
set guards [dict create max 10.0 min 18.0]
set thresholds [dict create L {150 100 75 60 50 42 36 31 27 24 21 18 16 14 12} R {150 100 75 60 50 42 36 31}]
vt_swap_stage $out $guards $thresholds {SL L R} {} slow fast {typical slow}
