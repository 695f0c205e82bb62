set platform $::env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1200.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution $resolution $::env(PICTURE_OUT)

# CONGESTION MAP
# The stage databases cannot be read here, so the global route is made again
# from the DEF for the picture alone. The overflow figure comes from the
# placement stage's own route.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  set_routing_layers -signal $::env(PICTURE_LAYERS)
  global_route -allow_congestion
  gui::set_heatmap Routing rebuild
  save_image -resolution $resolution \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PICTURE_CONGESTION)
}
