set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/common/setup.tcl
source $flow/common/checks.tcl
source $flow/fmu_part/settings.tcl

# LIBRARIES BY CORNER
# The typical corner is where the clock-pin slew limit applies.
set corners {slow fast typical}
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
  foreach lib [concat $::env(LIBS_$corner) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(THREADS)

load_stage $stage_dir/vt_swap/vt_swap.odb
set ::clock_tree_built 1
read_constraints $constraints
set_layer_parasitics
set out $stage_dir/final
file mkdir $out

# FILLER
# Fillers come in every flavour, so that each gap takes the implant of its
# neighbours. Decaps are left out, since one placed after routing can break
# spacing to the wires above it.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}

# FINAL DATABASE
# Written before extraction, which drops the router's patches. It takes its
# final name only once the checks below have passed.
write_db $out/unchecked.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER*} $out/final.v

# EXTRACTION
# ASAP7 has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

source $flow/fmu_part/final_report.tcl

file rename -force $out/unchecked.odb $out/final.odb
