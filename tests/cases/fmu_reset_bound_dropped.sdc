# The top's functional constraints with the bound from rst_core_n into the clk_reg data pins cut by a false path,
# which leaves the data pin of the core reset's clk_reg synchronizer unconstrained.
source constraints/fmu/func.sdc
set_false_path -from [get_ports rst_core_n] -to [all_registers -clock clk_reg -data_pins]
