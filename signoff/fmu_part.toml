include = "signoff/fmu_part.limits.toml"
design = "designs/fmu_part.json"

[files]
synth = "build/fmu_part/synth/synth.v"
def = "build/fmu_part/final/final.def"
gds = "build/fmu_part/final/fmu_part.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
[[mode]]
name = "func"
sdc = ["constraints/fmu_part/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/fmu_part/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and chains stitched after global placement and again by clock gate after the clock tree"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.3636]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["ss_data[0]", "ss_data[1]", "ss_data[2]"]
reason = "the address bits that select the partition; every set reaching this partition carries its own index there"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer to bypass; the port keeps the test interface the same at both levels"
