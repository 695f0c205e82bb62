set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/vt_swap.tcl
source $flow/fmu_part/settings.tcl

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
  foreach lib [concat $::env(LIBS_$corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)

load_stage $stage_dir/route/routed.odb
set ::clock_tree_built 1
read_constraints $constraints
set_layer_parasitics
set out $stage_dir/vt_swap
file mkdir $out

# EXTRACTION
# The same extraction as the final stage's, so that the floors hold in the
# final report. On the routed layout it read setup 4.6 ps worse than the
# sign-off's. Extracting in this session left the database byte for byte as
# it was, so it is saved after the swap.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

# SWAP
# No endpoint may fall under 10 ps of setup at the slow corner or under the
# route stage's 10 ps of hold, or below its own slack where that was lower.
# RVT saves a tenth of what LVT does on a cell for about twice the delay, so
# its pass stops where paths keep 31 ps. The logic at the ports keeps its
# flavour, so that the top, closed against the views, keeps its timing
# through the partition pins.
set guards [dict create max 10.0 min 10.0]
set thresholds [dict create L {150 100 75 60 50 42 36 31 27 24 21 18 16 14 12} R {150 100 75 60 50 42 36 31}]
vt_swap_stage $out $guards $thresholds {SL L R} [port_cone_cells] slow fast {typical slow}
