set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner for every flavour in use, macros last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops without a scan twin (DFFHQx4, falling edge), scan flops and latches stay out. Scan flops
# come in by swap after the floorplan, and clock gates only where the RTL places them.
set_dont_use {DFFHQx4_* DFFL* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

# RTL
# The partition stays a box at the top until a Liberty view of it is given.
if {$::env(SYNTH_BLACKBOX) ne ""} {
  read_rtl -blackbox $::env(SYNTH_BLACKBOX)
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# REGISTERS
# Registers keep their RTL names and polarity and none are merged, so that the equivalence
# check and the sign-off RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# REVISION TIES
# Both cells of each revision bit stay, so that metal alone can move the bit to the other.
set revision_cells [get_cells -quiet u_core_regs.u_revision]
if {$top eq "fmu"} {
  if {[llength $revision_cells] != 1} {
    error "the revision wrapper u_core_regs.u_revision was not found"
  }
  set_dont_touch $revision_cells
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# Aim short of the period by the usual spread between this estimate and placed timing.
set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt

# TIMING
# Worst path into each clock's registers, then to any output, at the slow corner with ideal clocks.
proc heading {file text} {
  set channel [open $file a]
  puts $channel "\n$text"
  close $channel
}

close [open $out/timing.txt w]
foreach clock [get_clocks *] {
  heading $out/timing.txt "REGISTERS OF [get_name $clock]"
  report_checks -to [all_registers -clock [get_name $clock] -data_pins] -path_count 1 >> $out/timing.txt
}
heading $out/timing.txt OUTPUTS
report_checks -to [all_outputs] -path_count 1 >> $out/timing.txt

# CELL COUNTS
set total 0
set area 0.0
set flops 0
set flop_area 0.0
set buffers 0
set buffer_area 0.0
set ties 0
set slvt 0
set gates 0
set macros {}
set macro_area {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {![string match *_ASAP7_75t_* $master]} {
    dict incr macros $master
    dict set macro_area $master $cell_area
    continue
  }
  incr total
  set area [expr {$area + $cell_area}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    set flop_area [expr {$flop_area + $cell_area}]
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $cell_area}]
  } elseif {[string match TIE* $master]} {
    incr ties
  } elseif {[string match ICG* $master]} {
    incr gates
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}

set report [open $out/cells.txt w]
puts $report [format "%-22s %8s %12s" "" cells "area (um2)"]
puts $report [format "%-22s %8d %12.1f" "standard cells" $total $area]
puts $report [format "%-22s %8d %12.1f" "flops" $flops $flop_area]
puts $report [format "%-22s %8d %12.1f" "buffers" $buffers $buffer_area]
puts $report [format "%-22s %8d" "clock gates" $gates]
puts $report [format "%-22s %8d" "tie cells" $ties]
puts $report [format "%-22s %8d" "logic cells" [expr {$total - $buffers - $ties}]]
puts $report [format "%-22s %8d %11.1f%%" "SLVT" $slvt [expr {$total ? 100.0 * $slvt / $total : 0}]]
dict for {master count} $macros {
  set each [dict get $macro_area $master]
  puts $report [format "%-22s %8d %12.1f" $master $count [expr {$count * ($each eq "" ? 0 : $each)}]]
}
close $report
