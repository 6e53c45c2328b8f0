# Top-level sign-off of release 1.2, the metal-only change on the routed base of release 1.1
include = ["signoff/kru_top.limits.toml", "signoff/kru_top_power.toml"]
design = "designs/kru_top_eco.json"

[files]
synth = "build/kru_top_eco/synth/netlist.v"
def = "build/kru_top_eco/final/final.def"
gds = "build/kru_top_eco/final/final.gds"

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

# Everything but the wires and vias of the change stays as in the routed base, and M5 and above as they are
[frozen]
start = "build/kru_top/final/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g06_dff_0", "spare_g06_dff_1"]
reason = "the spare flip-flops of group g06 become the write_error and read_error registers, so their clock pins move from the group's tie to the leaf clkbuf_leaf_5__08229_ of the gated AXI4-Lite clock as two new sinks, and no clock cell is added, moved or resized"
