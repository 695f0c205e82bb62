set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl
source $flow/fmu_part/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/place/1_global.odb

set chains [stitch_scan_chains $scan_first_bit $scan_chains $scan_aim $scan_limit]

set channel [open $stage_dir/place/scan_chains.txt w]
foreach chain $chains {
  puts $channel [join $chain "  "]
  puts [join $chain "  "]
}
close $channel

# SCAN OUTPUT BUFFERS
# The last flop of a chain also feeds its own logic, so its scan output gets a
# buffer of its own at the pin, as every other port has.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set chain_net [$bterm getNet]
  set port_net [odb::dbNet_create $block scan_out_port_$bit]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect

save_stage $stage_dir/place/2_stitch.odb
