# Global placement with scan stitch

source $::env(FLOW_DIR)/load.tcl

# Place once for the flip-flops' places
global_placement -density $::env(PLACE_DENSITY) -random_seed 1

# Stitch the chains by those places
source $::env(FLOW_DIR)/scan_stitch.tcl

# Place again, timing driven, with the chains in
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_wns
report_tns

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
write_verilog $::env(RESULTS_DIR)/3_1_global_place.v
