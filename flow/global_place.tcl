# Global placement with scan stitch

source $::env(FLOW_DIR)/load.tcl

# Take the rows under soft blockages away while the cells find their places, where the level asks for that
# Only repair and the clock tree may use those rows, so they come back once the level's own cells have their places.
set held_rows {}
if {[info exists ::env(GPL_SKIP_SOFT_BLOCKAGES)]} {
    set block [ord::get_db_block]
    set soft [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach area $soft {
            if {[$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax] && [$box xMin] >= [$area xMin] &&
                [$box xMax] <= [$area xMax]} {
                lappend held_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
                    [$row getDirection] [$row getSiteCount] [$row getSpacing]]
                odb::dbRow_destroy $row
                break
            }
        }
    }
    puts "global placement: [llength $held_rows] rows under soft blockages held back"
}

# Place once for the flip-flops' places
global_placement -density $::env(PLACE_DENSITY) -random_seed 1

# Stitch the chains by those places
source $::env(FLOW_DIR)/scan_stitch.tcl

# Place again, timing driven, with the chains in
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
foreach row $held_rows {
    odb::dbRow_create $block {*}$row
}
estimate_parasitics -placement
report_wns
report_tns

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
write_verilog $::env(RESULTS_DIR)/3_1_global_place.v
