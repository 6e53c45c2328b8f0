# Top-level sign-off
include = ["signoff/kru_top.limits.toml", "signoff/kru_top_power.toml"]
design = "designs/kru_top.json"

[files]
synth = "build/kru_top/synth/netlist.v"
def = "build/kru_top/final/final.def"
gds = "build/kru_top/final/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "kru_slice"
lef = "build/kru_slice/views/kru_slice.lef"
gds = "build/kru_slice/final/final.gds"
lib = { slow = "build/kru_slice/views/kru_slice_slow.lib", fast = "build/kru_slice/views/kru_slice_fast.lib", typical = "build/kru_slice/views/kru_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kru_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kru_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through the synchronizers"
