# ROUTER HOOKS
# The top's flow calls these at fixed points. They hold the router's own
# commands and options, which OpenROAD does not have.

# No limit asks for the router's noise cures, which buffered about 12,300
# nets into and over the partitions after global routing.
proc hook_after_link {} {
  set_signoff_parts -noise_cures 0
}

# Hold repair pads ends that already meet their margin unless told not to.
proc hook_args_repair_hold {} {
  return -hold_missed_only
}
