# Repair and detailed placement

source $::env(FLOW_DIR)/load.tcl

# Buffer every port, and keep the buffers through later repairs
# Sign-off asks for a buffer between each switching port and the logic behind it.
set_opt_config -keep_port_buffers 1
buffer_ports

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup
buffer_port_loads BUFx2_ASAP7_75t_L
detailed_placement
improve_placement
detailed_placement
check_placement -verbose

# Report the placed timing
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(RESULTS_DIR)/3_2_detail_place.odb
write_def $::env(RESULTS_DIR)/3_2_detail_place.def
write_verilog $::env(RESULTS_DIR)/3_2_detail_place.v
