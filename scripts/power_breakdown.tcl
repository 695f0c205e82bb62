set platform $::env(PLATFORM)
set corner $::env(POWER_CORNER)
set_thread_count $::env(THREADS)

# LIBRARIES AT THE CORNER
# The register file has a typical view only, so it is read at every corner.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS, PARASITICS AND ACTIVITY
read_verilog $::env(POWER_PART_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design fmu
read_sdc $::env(POWER_SDC)

read_spef $::env(POWER_TOP_SPEF)
set parts [get_cells -filter "ref_name == fmu_part" *]
if {[llength $parts] != 8} {
  error "the top netlist holds [llength $parts] partitions, not 8"
}
foreach part $parts {
  read_spef -path [get_full_name $part] $::env(POWER_PART_SPEF)
}

read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) -nets $::env(POWER_VCD)

# EVERY LEAF CELL
# One line a cell: name, cell, internal, switching and leakage power in watts, and whether every
# output is a clock.
set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "# scripts/power_breakdown.tcl, corner $corner, window $::env(POWER_WINDOW) ns"
puts $table "corner $corner"
set flops {}
set unlinked 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    incr unlinked
    continue
  }
  set ref [get_property $inst ref_name]
  if {![info exists sequential($ref)]} {
    set libcell [get_lib_cells */$ref]
    set sequential($ref) [expr {[get_property $libcell is_sequential] && ![get_property $libcell is_memory]}]
  }
  set clock 1
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] in {output inout tristate} && ![sta::is_clock $pin]} {
      set clock 0
      break
    }
  }
  if {$sequential($ref) && !$clock} {
    lappend flops $inst
  }
  puts $table "cell [get_full_name $inst] $ref $clock [sta::instance_power $inst $scene]"
}

# FLOPS WITH ONLY THEIR CLOCK TOGGLING
# Every data, scan and output pin of a flop is held still, so what stays is the power that the
# clock pin costs on every edge.
set_cmd_units -capacitance pF
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} {
      set_power_activity -pins $pin -activity 0 -duty 0.5
    }
  }
}
foreach inst $flops {
  puts $table "clockpin [get_full_name $inst] [sta::instance_power $inst $scene]"
}
puts $table "unlinked $unlinked"
close $table
report_activity_annotation >> $::env(POWER_TABLE)
