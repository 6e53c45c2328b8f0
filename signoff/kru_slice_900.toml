# Slice partition sign-off, 900 MHz grade
include = "signoff/kru_slice_900.limits.toml"
design = "designs/kru_slice.json"

[files]
synth = "build/kru_slice/synth/netlist.v"
def = "build/kru_slice/final/final.def"
gds = "build/kru_slice/final/final.gds"

# Slice port budgets, as shares of the period, from the timing split between the levels
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 28.0]
output_pct = [0.0, 36.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The valid inputs that the band forms from all eight ready outputs, and those ready outputs, take the tighter
# budgets of the plan's round trips through the band
[[timing.port]]
name = ["ld_valid", "op_valid"]
modes = ["func"]
input_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ld_ready", "op_ready"]
modes = ["func"]
output_pct = [0.0, 80.0]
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
