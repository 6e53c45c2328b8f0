# Slice views

source $::env(FLOW_DIR)/load.tcl

# Write the timing view of this corner from the extracted wires, and the layout view
# The SDC is read without port drivers, because the view would otherwise count the driver into every arc.
read_spef $::env(SPEF_FILE)
write_timing_model -library_name kru_slice_$::env(VIEW_NAME) -cell_name kru_slice $::env(VIEWS_DIR)/kru_slice_$::env(VIEW_NAME).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/kru_slice.lef
