# SRAM read paths of the slice at the slow corner

set platform $::env(PLATFORM_DIR)
foreach vt {L SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_verilog $::env(NETLIST)
link_design kru_slice
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
puts "read-path: kru_slice at SS, parasitics $::env(SPEF_FILE)"

# Derate the macro by 10%, because its only timing view is the typical one
set macro_cells [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Group the paths through the macro outputs by their endpoint register
set macros [get_cells -hier -filter "ref_name == fakeram7_128x64"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set ends [find_timing_paths -through $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1]
if {![llength $ends]} {
    puts "read-path: FAIL no path runs through the macro outputs"
    exit 1
}
set groups {}
foreach end $ends {
    set name [get_full_name [$end endpoint]]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    dict lappend groups $name [sta::time_sta_ui [$end slack]]
}
foreach name [lsort [dict keys $groups]] {
    set slacks [dict get $groups $name]
    puts "read-path: [format %-48s $name] [format %4d [llength $slacks]] endpoints, worst [format %.1f [tcl::mathfunc::min {*}$slacks]] ps"
}
report_checks -through $outputs -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -through $outputs -to [get_pins -hier *operand_*/D] -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
