set ::sdc_mode shift
set here [file dirname [info script]]

source $here/clocks.sdc
source $here/boundary.sdc
source $here/crossings.sdc
source $here/test.sdc
source $here/sample_stream.sdc
source $here/resolve_stream.sdc
source $here/register_port.sdc
