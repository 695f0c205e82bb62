set design fmu
set stage_dir [env_or STAGE_DIR $::env(BUILD)/fmu]
set netlist [env_or TOP_NETLIST $::env(BUILD)/fmu/synth/synth.v]
set constraints [env_or TOP_SDC constraints/fmu/func.sdc]
set shift_constraints [file join [file dirname $constraints] shift.sdc]

# LIBRARIES
# The partition enters as the abstract and timing views of its routed layout.
# The placement stages read the slow view, and the later stages one view per
# corner, whose clock tree delay the top's tree is balanced against.
set partition_master fmu_part
set partition_views [env_or PART_VIEWS $::env(BUILD)/fmu_part/views]
set macro_lefs [list $partition_views/fmu_part.lef]
set partition_libs [dict create]
foreach corner {slow typical fast} {
  dict set partition_libs $corner $partition_views/fmu_part_$corner.lib
}
set macro_libs [list [dict get $partition_libs slow]]

# FLOORPLAN
set columns 4
set channel 12.0                       ;# the specification's maximum between partitions
set strip_height 56.0                  ;# crossbar wiring across the south strip
set edge_margin 5.0
set core_margin 1.08
set site asap7sc7p5t
set x_step 0.432                       ;# sites and the M3 and M5 tracks of both levels repeat on this
set y_step 0.54

# PINS
set south_layers {M5 M7}
set west_layers {M4 M6}
set north_layers {M5 M7}
set pin_depth 0.3
set south_pins $stage_dir/floorplan/south_pins.txt

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_reach 14.0

# SPARE CELLS
# The mix and the share are derived in the plan. SLVT, since a change built
# from spares must cross tens of microns between them.
set spare_share 0.02                   ;# of the logic cells
set spare_group {
  INVx1_ASAP7_75t_SL 2  INVx2_ASAP7_75t_SL 1  BUFx2_ASAP7_75t_SL 1
  NAND2x1_ASAP7_75t_SL 1  NAND2x2_ASAP7_75t_SL 1  NOR2x1_ASAP7_75t_SL 1  NOR2x2_ASAP7_75t_SL 1
  AOI21x1_ASAP7_75t_SL 1  OAI21x1_ASAP7_75t_SL 1  AOI22x1_ASAP7_75t_SL 1
  XOR2x2_ASAP7_75t_SL 2  XNOR2x2_ASAP7_75t_SL 2
}
set spare_tie TIELOx1_ASAP7_75t_SL

# POWER GRID
# M7 straps come closer than the narrowest channel, so that every channel's
# rails reach both nets.
set rail_width 0.018
set strap_m7 {-width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0}
# M8 and M9 carry power only. Each net has a 1.96 um strap (the deck allows 2)
# every 6 um, 1 um from the other net's (the spacing of wide metal), since the
# bumps feed the whole block's current into them at 25 points a net.
set strap_m8 {-width 1.96 -spacing 1.04 -pitch 6.0 -offset 3.0}
set strap_m9 {-width 1.96 -spacing 1.04 -pitch 6.0 -offset 3.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set bump_pitch 50.0
set bump_pad 20.0
set bump_feed_step 2.0                 ;# feed points along each strap under a pad

# SCAN
set scan_chains 14
set scan_first_bit 64                  ;# bits 0 to 63 belong to the partitions
set scan_fixed {clk_reg 77}           ;# the register port's chain is the last, as the constraints expect
set scan_aim 450
set scan_limit 500

# ROUTING
# Clock nets may take M7, the only layer over the partitions, to reach the back row.
set signal_layers M2-M7
set clock_layers M4-M7
set max_routing_layer M7

# PLACEMENT
set density_margin 0.08
set untimed_in_func {}                 ;# every endpoint is timed or bounded in the functional mode

# CLOCK TREE
set fast_gate_cell ICGx1_ASAP7_75t_SL
set port_gates {u_collect.g_out*.u_gate_out.u_icg u_intake.g_entry*.u_gate.u_icg}   ;# enabled by out_ready and in_valid

# ASYNCHRONOUS INPUTS
# Pins that are synchronized as levels, so that no scan chain may end on their first stage.
set ::asynchronous_inputs {rst_core_n rst_reg_n}

# HOOKS
# The router's own settings come from a hook file, when the tools give one.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc run_hook {name} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

proc hook_args {name} {
  if {[info procs ::hook_args_$name] ne ""} {
    return [::hook_args_$name]
  }
  return {}
}
