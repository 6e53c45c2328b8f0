# Port wire layers hook

# Keep the wires of the outputs on the north edge on M4 and above
# Cells reach that edge only in the channels, so each such wire runs up to 57 um along the margin above the top
# row of slices. Where the router took M2 for it, s_axil_bresp[1] reached 61.6 ps of slew at FF at its pin.
set die_top [[$block getDieArea] yMax]
set north_outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "OUTPUT"} continue
    if {[[$bterm getBBox] yMax] == $die_top} {
        lappend north_outputs [$bterm getName]
    }
}
if {[llength $north_outputs]} {
    set_net_routing -layers M4-$::env(MAX_ROUTING_LAYER) [get_nets -of_objects [get_ports $north_outputs]]
}
puts "figure: north output nets kept on M4 and above [llength $north_outputs]"
