set ::sdc_mode func
set here [file dirname [info script]]

source $here/clocks.sdc
source $here/boundary.sdc
source $here/test.sdc
source $here/sample_set.sdc
source $here/resolve.sdc
source $here/control.sdc
