set design fmu_part
set stage_dir [env_or STAGE_DIR $::env(BUILD)/fmu_part]
set netlist [env_or PART_NETLIST $::env(BUILD)/fmu_part/synth/synth.v]
set constraints [env_or PART_SDC constraints/fmu_part/func.sdc]

# LIBRARIES
set macro_master fakeregfile_128x64
set macro_lefs [list $::env(PLATFORM)/lef/$macro_master.lef]
set macro_libs [list [env_or MACRO_LIB $::env(PLATFORM)/lib/NLDM/$macro_master.lib]]

# FLOORPLAN
set utilization 0.54
set placement_growth 0.02              ;# net growth of cell area from synthesis to placement
set outline_skew 25.0                  ;# width minus height, which keeps the top at 2:1
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set width_step 0.432                   ;# sites and the M3 and M5 tracks repeat on this
set height_step 0.54

# MACROS
set pin_channel 6.0                    ;# between the two macros of a slot, pins facing
set macro_track_step 0.048             ;# puts the macros' M4 pins on M4 tracks

# PINS
set pin_layers {M3 M5}
set pin_depth 0.25
set pin_span 0.9                       ;# share of the south edge that the pins use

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
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.0}   ;# a strap of each net every 2.7 um: three cross each register file; the grid aligns the offset
set strap_m6 {-width 0.288 -spacing 0.6 -pitch 2.7 -offset 1.0}   ;# and every 2.7 um on M6, so that no cell is more than 1.35 um of M5 from one

# SCAN
set scan_chains 8
set scan_first_bit 0
set scan_aim 450
set scan_limit 500

# ROUTING
set signal_layers M2-M6
set max_routing_layer M6

# PLACEMENT
set density_margin 0.08                ;# over the cells' share of the free core
set merge_loop_cells p2_*                  ;# the P2 output registers, which feed back into P2
set untimed_in_func {scan_out* */SI}     ;# false paths of the functional mode, timed in shift

# ASYNCHRONOUS INPUTS
# The partition has none: its reset comes registered from the top.
set ::asynchronous_inputs {}
