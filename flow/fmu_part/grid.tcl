set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/fmu_part/settings.tcl

read_libraries $macro_lefs $macro_libs
load_stage $stage_dir/floorplan/3_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars, crossed by the core's M5 straps.
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage $stage_dir/floorplan/4_grid.odb
