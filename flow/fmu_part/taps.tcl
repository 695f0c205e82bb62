set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/rows.tcl
source $flow/fmu_part/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/floorplan/2_scan.odb

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance
add_missing_taps $tap_master $tap_reach

source $flow/common/spares.tcl
insert_spares $spare_share $spare_group $spare_tie

save_stage $stage_dir/floorplan/3_taps.odb
