# The 1.2 GHz grade of the top: the same layout, netlist, views, GDS and parasitics as fmu.toml,
# timed, simulated and powered with a core period of 833 ps. Its partitions report through
# fmu_part_1200's run.
include = ["signoff/fmu_1200.limits.toml", "signoff/fmu_bumps.toml"]
design = "designs/fmu_1200.json"

[files]
synth = "build/fmu/synth/synth.v"
def = "build/fmu/final/final.def"
gds = "build/fmu/final/fmu.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fmu_part"
lef = "build/fmu_part/views/fmu_part.lef"
gds = "build/fmu_part/final/fmu_part.gds"
report = "build/signoff/fmu_part_1200/report.json"
lib = { slow = "build/fmu_part/views/fmu_part_slow.lib", typical = "build/fmu_part/views/fmu_part_typical.lib", fast = "build/fmu_part/views/fmu_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fmu/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/fmu/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, and the tester holds both resets steady"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_side.req_q", "u_core_regs.done_q"]
reason = "four-phase request and done levels of the register port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_side.write_q", "u_reg_side.addr_q", "u_reg_side.wdata_q"]
reason = "held by the requester from before the request rises until after the acknowledge, and taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata_q"]
reason = "held by the core from before done rises until the request falls, and taken by the register port when the synchronized done rises"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[rebuilt]]
committed = "signoff/fmu_bumps.toml"
built = "build/fmu/floorplan/bumps.toml"
