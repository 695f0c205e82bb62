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
set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# LEAST PERIOD
# The model's minimum period is set to the least period that this session
# reads for each clock. The router's model writer times the paths inside with
# every output at its driver's largest load and caps the figure at the clock's
# period. An output net that also feeds registers inside then sets the arc,
# which read 909.0 ps for 884.8 in the metal revision of release 1.2.
with_output_to_variable periods {
  report_clock_min_period
}
set channel [open $model]
set text [read $channel]
close $channel
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp "(?n)^$name period_min = (\[0-9.\]+) fmax" $periods -> least]} {
    error "no least period of $name in:\n$periods"
  }
  set arc [string map [list CLOCK $name] {(related_pin : "CLOCK";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);)}]
  set found [regexp -all $arc $text]
  if {$found != 1} {
    error "$model holds $found minimum period arcs of $name, where one is expected"
  }
  regexp $arc $text -> - written
  set figure [format %.5f $least]
  regsub $arc $text "\\1$figure\\3$figure\\5" text
  puts "least period of $name: $least ps, written into the model in place of [format %.1f $written] ps"
}
set channel [open $model.part w]
puts -nonewline $channel $text
close $channel
file rename -force $model.part $model

with_output_to_variable text {
  report_clock_latency -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_clock_min_period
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
