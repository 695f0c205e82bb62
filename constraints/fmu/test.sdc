# SCAN CHAINS
# The last chain holds the register port's clk_reg flops. Every other chain, those of the
# partitions included, is on clk_core.
set chain_count [llength [get_ports scan_in*]]
set reg_chain [expr {$chain_count - 1}]
set core_chains {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set reg_scan_in [get_ports [format {scan_in[%d]} $reg_chain]]
set reg_scan_out [get_ports [format {scan_out[%d]} $reg_chain]]

# In functional mode the chains carry no data, so they get only 20% of the period outside. A
# partition chain then has the rest of the partition's own port share for the wire to the north edge.
if {$::sdc_mode eq "func"} {
  set core_scan_budget [expr {0.2 * $core_period}]
  set reg_scan_budget [expr {0.2 * $reg_period}]
} else {
  set core_scan_budget $shift_budget
  set reg_scan_budget $shift_budget
}

set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$reg_outside -max $reg_scan_budget $reg_scan_in
set_input_delay {*}$reg_outside -min 0 $reg_scan_in
set_output_delay {*}$reg_outside -max $reg_scan_budget $reg_scan_out
set_output_delay {*}$reg_outside -min 0 $reg_scan_out
