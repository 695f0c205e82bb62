include = ["signoff/fmu.limits.toml", "signoff/fmu_bumps.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/fmu/synth/synth.v"
def = "build/eco/fmu/final/final.def"
gds = "build/eco/fmu/final/fmu.gds"

[frozen]
start = "build/fmu/final/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fmu_part"
lef = "build/eco/fmu_part/views/fmu_part.lef"
gds = "build/eco/fmu_part/final/fmu_part.gds"
report = "build/signoff/fmu_part_eco/report.json"
lib = { slow = "build/eco/fmu_part/views/fmu_part_slow.lib", typical = "build/eco/fmu_part/views/fmu_part_typical.lib", fast = "build/eco/fmu_part/views/fmu_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fmu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmu/shift.sdc"]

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
