# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the band, straps on M5 and M6 under a mesh on M8 and M9, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0

# Run the M8 straps densely
# Sign-off draws each slice's current at the middle of its M6 pins, so most of it flows sideways, on M8 and M6.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# Align the M9 straps with the bumps
# Each rail's bumps stand 40 um apart from the die's corner, VDD at 20 um and VSS at 40 um, with 16 um pads.
# VDD straps on multiples of 8 um and VSS straps 4 um past them put two straps of the net under every pad.
set die_unit [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $die_unit}]
set m9_offset [expr {fmod(fmod(4.0 - $core_left, 8.0) + 8.0, 8.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset $m9_offset -starts_with GROUND

# Space the vias above M6 as the deck asks
# The default via arrays between M6 and M7 break the V6 spacing rule, and those between M8 and M9 the GDS wire check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each slice on M7 over its M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells kru_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
