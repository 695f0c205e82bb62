set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl

set step $::env(HANDOFF_STEP)
set sdc $::env(HANDOFF_SDC)
set slacks $::env(HANDOFF_SLACKS)

# DESIGN AT EVERY CORNER
# The partitions enter as their timing views, as in the top's own view sessions, and every
# corner is loaded, so that the port budgets take a reference register near the mean at each.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIBS_$corner) [list $::env(PART_VIEWS)/fmu_part_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design fmu
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1

# WRITE
# The mode's SDC is read as the flow reads it, with its helper, and written back as plain
# commands. The worst slacks are kept for the read-back.
if {$step eq "write"} {
  set written $::env(HANDOFF_WRITTEN)
  read_constraints $sdc
  write_sdc -no_timestamp -digits 4 $written
  set channel [open $slacks w]
  puts $channel [format "%.4f %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $channel
  puts "wrote $written from $sdc"
  exit 0
}

# READ BACK
# The written SDC must stand alone: any source command stops the read, and its slacks must
# equal those of the mode's own SDC.
rename ::source ::source_refused
proc ::source {args} {
  error "the SDC sources [lindex $args end]"
}
if {[catch {read_constraints $sdc} message]} {
  puts "$sdc does not stand alone: $message"
  exit 1
}
set channel [open $slacks]
lassign [read $channel] setup hold
close $channel
set read_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set read_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst slack of %s: setup %.4f hold %.4f, written from setup %.4f hold %.4f" \
  $sdc $read_setup $read_hold $setup $hold]
if {abs($read_setup - $setup) > 0.001 || abs($read_hold - $hold) > 0.001} {
  puts "$sdc times the block differently from the SDC it was written from"
  exit 1
}
