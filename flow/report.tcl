# Stage report

# Report the tree at each corner, setup at the slow one and hold at the fast one
set report_scenes [expr {[llength $lib_corners] > 1 ? [lmap corner $lib_corners {dict get $corner_roles $corner}] : {}}]
foreach scene $report_scenes {
    puts "report: clock tree at the $scene corner"
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
    report_clock_skew -hold -scenes $scene
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min -fields {slew capacitance fanout}

# Print the stage's figures
set cell_count 0
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        incr fill_count
    } elseif {![string match TAPCELL* $master]} {
        incr cell_count
    }
}
puts "figure: cells $cell_count"
puts "figure: fill cells $fill_count"
puts "figure: worst setup slack [format %.2f [sta::worst_slack -max]] ps"
puts "figure: total negative setup slack [format %.2f [sta::total_negative_slack -max]] ps"
puts "figure: worst hold slack [format %.2f [sta::worst_slack -min]] ps"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Check that the spare cells stand as the spare stage left them
source $::env(FLOW_DIR)/spare_audit.tcl
