# Top-level sign-off, 900 MHz grade
include = ["signoff/kru_top_900.limits.toml", "signoff/kru_top_power.toml"]
design = "designs/kru_top.json"

[files]
synth = "build/kru_top/synth/netlist.v"
def = "build/kru_top/final/final.def"
gds = "build/kru_top/final/final.gds"

# The slice instances take no second derate, since their views carry the slice's own 5% margins
[timing]
depth_derates = "the eight slice instances u_slice0 to u_slice7 take a cell derate of 1.0, because every clock-to-output and clock-path arc of the kru_slice timing views already carries the 5% OCV margin of the slice's own layout (1.05 late, 0.95 early) and the views' setup and hold checks come from its derated paths; make check-view-margins compares those views with the slice's routed layout timed flat under the top, at the slews and loads that the top's layout presents, and fails on an arc more optimistic than the flat layout; no other instance takes a derate under 5%"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "kru_slice"
lef = "build/kru_slice/views/kru_slice.lef"
gds = "build/kru_slice/final/final.gds"
lib = { slow = "build/kru_slice/views/kru_slice_slow.lib", fast = "build/kru_slice/views/kru_slice_fast.lib", typical = "build/kru_slice/views/kru_slice_typical.lib" }
report = "build/signoff/kru_slice_900/report.json"

[[mode]]
name = "func"
sdc = ["constraints/kru_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kru_top.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the slices' scan inputs, which the RTL ties low, are then driven by the chains; with scan_en low nothing reads them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset inputs, asserted at once and released through the synchronizers; the shift mode times scan_en, so its reset paths are those of the functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses between the levels or between clk and ctl_clk"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the low bit of every AXI4-Lite response is 0, since the unit answers only OKAY or SLVERR, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]"]
reason = "reserved command bits, which the interface specification says are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "byte address bits below the 32-bit word, which the registers ignore"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a writable bit above bit 7, so these data bits and byte strobes select nothing"
