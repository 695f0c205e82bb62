set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/fmu_part/settings.tcl

# HOOKS
# The router's own settings come from a hook file, when the tools give one.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

# ONE CORNER
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_$corner) $macro_libs] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

load_stage $stage_dir/final/final.odb

# CONSTRAINTS AND PARASITICS
# The constraints are read without their driving cells, which the model would
# otherwise count into every arc from the clock port.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $constraints
read_spef $stage_dir/final/$design.spef

set out $stage_dir/views
file mkdir $out
# The model is read by a timer that takes each input of a gate on its own, as
# the sign-off's timer does. A hook gives the settings that make this session
# time gates so, where the tools need any.
run_hook before_timing_model
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

with_output_to_variable text {
  report_clock_latency -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
set channel [open $out/${design}_$corner.rpt w]
puts $channel $text
close $channel
puts $text

# ABSTRACT
# Every layer that the partition uses is blocked over its whole area, so the
# top routes over it on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
