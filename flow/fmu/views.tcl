set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/fmu/settings.tcl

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
foreach lib [concat $::env(LIBS_$corner) [list [dict get $partition_libs $corner]]] {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

load_stage $stage_dir/final/final.odb

# CONSTRAINTS AND PARASITICS
# The constraints are read without their driving cells, which the model would
# otherwise count into every arc from the clock ports, and after the SPEF, since
# the port delays follow the mean clock arrival on the extracted wires.
set ::timing_view 1
set ::clock_tree_built 1
read_spef $stage_dir/final/$design.spef
read_constraints $constraints

set out $stage_dir/views
file mkdir $out
# The model is read by a timer that takes each input of a gate on its own, as
# the sign-off's timer does. A hook gives the settings that make this session
# time gates so, where the tools need any.
run_hook before_timing_model
set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# LEAST PERIOD
# A clock's minimum-period arc is set to the block's least period: the larger
# of the timer's least period at the top, which times the partitions by their
# views, and the minimum-period arcs of the partition views that the clock
# reaches. The top's own figure alone left 763.7 ps in release 1.3's slow arc,
# while the partitions need 809.3 ps.
proc min_period_arc {clock} {
  return [string map [list CLOCK $clock] {(related_pin : "CLOCK";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);)}]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set partition_lib [dict get $partition_libs $corner]
set partition_text [read_text $partition_lib]
set partition_arcs [dict create]
foreach {match pin} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : minimum_period;} $partition_text] {
  set arc [min_period_arc $pin]
  if {![regexp $arc $partition_text -> - rise - fall]} {
    error "$partition_lib has a minimum period arc of $pin in a form that this script does not read"
  }
  dict set partition_arcs $pin [expr {max($rise, $fall)}]
}
if {[dict size $partition_arcs] == 0} {
  error "$partition_lib holds no minimum period arc"
}

with_output_to_variable periods {
  report_clock_min_period
}
set text [read_text $model]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp "(?n)^$name period_min = (\[0-9.\]+) fmax" $periods -> top_least]} {
    error "no least period of $name in:\n$periods"
  }
  set least $top_least
  set source top
  foreach instance [get_cells -filter "ref_name == $partition_master"] {
    dict for {pin figure} $partition_arcs {
      set reached [lmap reaching [get_property [get_pins [get_full_name $instance]/$pin] clocks] { get_name $reaching }]
      if {$name in $reached && $figure > $least} {
        set least $figure
        set source "[get_full_name $instance]/$pin"
      }
    }
  }

  set arc [min_period_arc $name]
  set found [regexp -all $arc $text]
  if {$found != 1} {
    error "$model holds $found minimum period arcs of $name, where one is expected"
  }
  regexp $arc $text -> - written
  set figure [format %.5f $least]
  regsub $arc $text "\\1$figure\\3$figure\\5" text
  puts "least period of $name: $least ps from $source (top $top_least ps), written into the model in place of [format %.1f $written] ps"
}
set channel [open $model.part w]
puts -nonewline $channel $text
close $channel
file rename -force $model.part $model

with_output_to_variable text {
  report_clock_latency -include_internal_latency -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_clock_min_period
}
set channel [open $out/${design}_$corner.rpt w]
puts $channel $text
close $channel
puts $text

# ABSTRACT
# Every layer that the top uses is blocked over its whole area.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
