# Partition views

source $::env(FLOW_DIR)/load.tcl

# Write the timing view of this corner from the extracted wires, and the layout view
# The SDC is read without port drivers, because the view would otherwise count the driver into every arc. The timing
# view goes to the writer's folder, and the derate step writes the view that is used from it.
set design $::env(DESIGN_NAME)
file mkdir $::env(WRITER_DIR)
read_spef $::env(SPEF_FILE)
write_timing_model -library_name ${design}_$::env(VIEW_NAME) -cell_name $design $::env(WRITER_DIR)/${design}_$::env(VIEW_NAME).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
