source [file join [file dirname [info script]] func.sdc]

# ECO MARGIN
# The registers that drive the partition's outputs (the resolved pixel, its
# valid, BIST status and busy) are where late changes to its results land,
# such as rounding, formats and clamps. A metal change builds them from spare
# cells tens of microns apart, so synthesis finishes every path into them
# 450 ps inside the period, which costs a few faster adders. Layout and the
# sign-off keep the full period.
set port_registers [get_cells {u_resolve.color* rs_valid* u_bist.done* u_bist.fail* busy*}]
set_max_delay [expr {$core_period - 450}] -to $port_registers
