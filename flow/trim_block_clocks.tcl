# Block clock trim on the routed top

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
set results $::env(RESULTS_DIR)

# Time the routed design on its extracted wires
read_spef $results/final/final.spef
trim_block_clocks

# Save the trimmed design in place of the routed one
# Only leaf buffers change threshold, so the wires and the parasitics stay as extracted.
write_db $results/final/final.odb
write_def $results/final/final.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL* */DECAP*}] $results/final/final.v
source $::env(FLOW_DIR)/report.tcl
