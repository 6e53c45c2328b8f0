# Routed checks hook

# Check the wiring by metal alone and count the router's markers on the filled design
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $results/final_drc.rpt
set report [open $results/final_drc.rpt]
set route_markers [regexp -all {violation type} [read $report]]
close $report
puts "figure: wiring faults $wiring_faults"
puts "figure: router markers $route_markers"
