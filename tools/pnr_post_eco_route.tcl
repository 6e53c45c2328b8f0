# Change routed check hook

# Stop on any open, dead end or ring of the wiring
set wiring_faults [check_wiring]
puts "figure: wiring faults $wiring_faults"
if {$wiring_faults > 0} {
    error "eco: the wiring has $wiring_faults faults"
}
