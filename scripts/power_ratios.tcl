set platform $::env(PLATFORM)
set_thread_count $::env(THREADS)

# TYPICAL LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# TOP PARASITICS ESTIMATE
# Until the top is routed, its nets take wire estimates from the placement, written to a SPEF
# in a session of their own because the placed database holds the partitions as blocks.
if {$::env(POWER_STEP) eq "estimate"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(POWER_PART_LEF)
  read_liberty $::env(POWER_PART_LIB)
  read_def $::env(POWER_TOP_DEF)
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(POWER_TOP_SPEF)
  exit
}

# HIERARCHICAL NETLIST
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

# REPORT
set report $::env(POWER_REPORT)
report_power -digits 6 > $report
report_activity_annotation >> $report
