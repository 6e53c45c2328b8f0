# Partition views

source $::env(FLOW_DIR)/load.tcl

# Write the timing view of this corner from the extracted wires, and the layout view
# The SDC is read without port drivers, because the view would otherwise count the driver into every arc.
set design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design}_$::env(VIEW_NAME) -cell_name $design $::env(VIEWS_DIR)/${design}_$::env(VIEW_NAME).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
