# ROUTER HOOKS
# The flows call these at fixed points: the top's stages, and the timing views
# of both levels. They hold the router's own commands and options, which
# OpenROAD does not have.

# No limit asks for the router's noise cures, which buffered about 12,300
# nets into and over the partitions after global routing.
proc hook_after_link {} {
  set_signoff_parts -noise_cures 0
}

# Hold repair pads ends that already meet their margin unless told not to.
proc hook_args_repair_hold {} {
  return -hold_missed_only
}

# The router's timer counts the inputs of a gate that carry one signal as
# switching together, and the sign-off's timer takes them one by one. In the
# top's timing model of release 1.2 that put 5.4 ps on an AO32x1 whose inputs
# share the intake's pending OR tree, and the model missed flat timing by up
# to 6.1 ps on 50 figures of in_data. Written one by one, every figure was
# within 2.9 ps at all three corners. The partition's views are written so too.
proc hook_before_timing_model {} {
  set_joint_inputs 0
}
