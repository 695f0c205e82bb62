set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/fmu/settings.tcl
source $flow/fmu/clocks.tcl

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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG* SDF*}

load_stage $stage_dir/place/placed.odb

# MODES
# The functional constraints are given a mode of their own before the shift
# mode is added, or the shift mode would take the place of the first one.
set_mode func
read_constraints $constraints
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Setup repair takes out buffers where that gains time, a port's own too, but
# every port that switches must keep one. The buffer next to each port is
# kept from the repairs.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# GATES ENABLED FROM PORTS
# A gate whose enable comes from an input port within the cycle takes the SLVT flavour, since
# its setup time is about 20 ps shorter than the RVT gate's at the slow corner. The swap comes
# before the tree, so that the builder balances the gate's own delay.
set block [ord::get_db_block]
set fast_gate_master [[ord::get_db] findMaster $fast_gate_cell]
foreach inst [$block getInsts] {
  foreach pattern $port_gates {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst swapMaster $fast_gate_master
      puts "clock gate [$inst getName] now [$fast_gate_master getName]"
    }
  }
}

# CLOCK TREE
# The partitions' clock pins are sinks whose own tree delay comes from their
# timing views, so the builder hangs them early enough that their flops line
# up with the top's. The tree keeps 30 ps of the top's 50 ps share of skew.
# Leaf clusters are held to 20 um across, because routing added about 25 ps
# of skew to the default clusters and about 12 ps to these.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 30 -max_slew 45 -sink_clustering_size 32 -sink_clustering_max_diameter 20

# TIMING AFTER THE TREE
# The port delays follow the mean clock arrival, so the constraints are read
# again once the tree's wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $constraints
add_shift_scenes $shift_constraints $corners $partition_libs
estimate_parasitics -placement
# Hold waits for the extracted route. Against placement estimates the port
# and scan paths read 40 to 120 ps worse than on the routed clock, and the
# buffers put in for that stayed to the end.
repair_timing -setup -setup_margin 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set tables [dict create]
foreach corner $corners {
  dict set tables $corner [internal_delay_tables [dict get $partition_libs $corner]]
}
set out $stage_dir/cts
file mkdir $out
with_output_to_variable text {
  report_cts
  foreach corner $corners {
    puts [format_clock_figures $corner clk_core [clock_figures $corner clk_core [register_clock_pins clk_core] \
      [partition_clock_pins] [dict get $tables $corner] [clock_tree_pins clk_core]]]
    puts [format_clock_figures $corner clk_reg [clock_figures $corner clk_reg [register_clock_pins clk_reg] \
      {} {} [clock_tree_pins clk_reg]]]
  }
  foreach corner $corners {
    puts "\n$corner corner"
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
  report_design_area
}
set channel [open $out/cts.rpt w]
puts $channel $text
close $channel
puts $text

check_macros
check_supplies {VDD VSS}

save_stage $out/cts.odb
write_def $out/cts.def
