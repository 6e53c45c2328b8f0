# Read response loaded far above every other AXI4-Lite output
set_load 400 [get_ports {s_axil_rresp[1]}]
