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

save_stage $stage_dir/place/2_stitch.odb
