# Routing, fill and final views

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
file mkdir $results/final

# Give chosen nets their layers ahead of routing
run_hook PRE_GLOBAL_ROUTE_TCL

# Route globally and repair setup on the routes' estimates
# Hold waits for the extracted wires after detailed routing. The estimates at this point put the top's east clock
# branch 46 ps behind the west one, against 11 ps once extracted, and hold repair here inserted 4,878 buffers that
# the routed design did not need.
global_route
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_route

# Route in detail
# The kit has no antenna rules, so no antenna repair runs.
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64
run_hook POST_DETAIL_ROUTE_TCL

# Fill every gap in the rows
# Only plain fillers go in after routing, because decap cells bring metal that can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
run_hook POST_FILL_TCL

# Save the routed design before extraction, which drops the router's patches
write_db $results/final/final.odb
write_def $results/final/final.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL* */DECAP*}] $results/final/final.v
write_sdc $results/final/final.sdc

# Extract and report the routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/final.spef
read_spef $results/final/final.spef
source $::env(FLOW_DIR)/report.tcl
