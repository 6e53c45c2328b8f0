# Routed repair hook

# Repair setup and hold on extracted wires, then route the changes again
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin $::env(HOLD_MARGIN)
