# Slice partition sign-off
include = "signoff/kru_slice.limits.toml"
design = "designs/kru_slice.json"

[files]
synth = "build/kru_slice/synth/netlist.v"
def = "build/kru_slice/final/final.def"
gds = "build/kru_slice/final/final.gds"

# Slice port budgets, derived in the plan's timing split between the levels
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kru_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kru_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"
