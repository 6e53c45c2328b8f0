# Block clock trim on the routed top

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/block_clocks.tcl
set results $::env(RESULTS_DIR)

# List each slice's own clock buffers for the flat trim
if {$::env(TRIM_STEP) eq "list"} {
    write_clock_chains $results/final/clock_chains.tsv
    exit
}

# Give the buffers their chosen thresholds, on the extracted wires
read_spef $results/final/final.spef
read_tree_table
apply_clock_trim $results/final/clock_trim.tsv

# Save the trimmed design in place of the routed one
# Only clock buffers change threshold, so the wires and the parasitics stay as extracted.
write_db $results/final/final.odb
write_def $results/final/final.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL* */DECAP*}] $results/final/final.v
source $::env(FLOW_DIR)/report.tcl
