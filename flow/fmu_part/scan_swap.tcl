set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/scan.tcl
source $flow/fmu_part/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/floorplan/1_floorplan.odb

swap_scan_flops $::scan_twins scan_en

save_stage $stage_dir/floorplan/2_scan.odb
