# REVISION FIELD
# The new revision value is read from the patched revision wrapper, and each
# bit that differs is moved onto the other tie cell of its pair.
set channel [open $::env(ECO_RTL)/fmu_revision.sv]
set text [read $channel]
close $channel
if {![regexp {VALUE\s*=\s*8'h([0-9A-Fa-f]{2})\s*;} $text -> hex]} {
  error "no revision value in $::env(ECO_RTL)/fmu_revision.sv"
}
scan $hex %x revision_value
