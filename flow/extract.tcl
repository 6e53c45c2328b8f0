# Routed parasitics by OpenROAD's extractor

# The routing tool's own extraction placed the slices' clock arrivals up to 7 ps apart from OpenROAD's extractor,
# unevenly from slice to slice, which is more than the clock trim can absorb. The trim therefore times the top and
# its slices on the parasitics that OpenROAD's extractor gives for the routed DEFs, with the kit's rules and via
# resistances.
set platform $::env(PLATFORM_DIR)

# Read the layers, cells and slice view, then the routed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's via resistance, which the LEF leaves out
# The platform's RC script gives it in kilohms for each via.
set handle [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "extract: no cut layer $name"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $handle
if {$vias < 7} {
    error "extract: only $vias via resistances in $platform/setRC.tcl"
}
puts "extract: $vias via resistances from the platform's RC script"

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets of [[ord::get_db_block] getName] written to $::env(EXTRACT_SPEF)"
