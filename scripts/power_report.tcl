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

# HIERARCHICAL NETLIST AND PARASITICS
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

# ACTIVITY OVER THE WINDOW
read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) -nets $::env(POWER_VCD)

# LEAF INSTANCES BY LEVEL AND GROUP
# The groups follow report_power: register files, then cells whose every output is a clock,
# then cells with state, then the rest. The design sums below must match these.
set scene [sta::cmd_scene]
set levels [list fmu]
foreach part $parts {
  lappend levels [string map {.u_part {}} [get_full_name $part]]
}
foreach level $levels {
  foreach group {sequential combinational clock macro} {
    set power($level,$group) {0.0 0.0 0.0 0.0}
    set load($level,$group) 0.0
  }
}

set unlinked 0
set macros {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    incr unlinked
    continue
  }
  set name [get_full_name $inst]
  set level fmu
  regexp {^(g_part\[[0-9]+\])\.u_part/} $name -> level
  set ref [get_property $inst ref_name]

  if {![info exists kind($ref)]} {
    set libcell [get_lib_cells */$ref]
    set kind($ref) [expr {[get_property $libcell is_memory] ? "macro" : [get_property $libcell is_sequential] ? "sequential" : "combinational"}]
  }
  set group $kind($ref)
  if {$group ne "macro"} {
    set clock 1
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] in {output inout tristate} && ![sta::is_clock $pin]} {
        set clock 0
        break
      }
    }
    if {$clock} {
      set group clock
    }
  } else {
    lappend macros $inst
  }
  set group_of($name) $group

  set sum {}
  foreach old $power($level,$group) new [sta::instance_power $inst $scene] {
    lappend sum [expr {$old + $new}]
  }
  set power($level,$group) $sum
}

# REGISTER FILE PIN LOAD
# Switching power on the nets into the register files, charged to the cell that drives each net.
# It rests on the pin capacitance of the register file's typical-only view.
set_cmd_units -capacitance pF
set volts $::env(POWER_VOLTAGE)
foreach macro $macros {
  set ref [get_property $macro ref_name]
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set port [get_property $pin lib_pin_name]
    set farads [expr {[get_property [get_lib_pins */$ref/$port] capacitance] * 1e-12}]
    set density [lindex [get_property $pin activity] 0]
    set driver {}
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $other]]
      if {[info exists group_of($name)]} {
        set driver $name
      }
    }
    if {$driver eq ""} {
      error "no cell drives [get_full_name $pin] within its level"
    }
    set level fmu
    regexp {^(g_part\[[0-9]+\])\.u_part/} $driver -> level
    set key $level,$group_of($driver)
    set load($key) [expr {$load($key) + 0.5 * $farads * $volts * $volts * $density}]
  }
}

# TABLE
set table [open $::env(POWER_TABLE) w]
puts $table "# scripts/power_report.tcl, run $::env(POWER_RUN), corner $corner"
puts $table "corner $corner"
puts $table "window_ns $::env(POWER_WINDOW)"
puts $table "voltage $volts"
foreach level $levels {
  foreach group {sequential combinational clock macro} {
    puts $table "level $level $group $power($level,$group)"
  }
}
foreach level $levels {
  foreach group {sequential combinational clock macro} {
    puts $table "load $level $group $load($level,$group)"
  }
}
set sums [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
  puts $table "design $group [lrange $sums $index [expr {$index + 3}]]"
}
puts $table "unlinked $unlinked"
close $table

report_activity_annotation >> $::env(POWER_TABLE)
