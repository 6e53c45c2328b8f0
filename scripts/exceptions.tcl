# Endpoints covered by each timing exception

set platform $::env(PLATFORM_DIR)
foreach vt {L SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1

# Follow the clear arcs, so that a path from a reset runs on through the flip-flops that it clears
set sta_preset_clear_arcs_enabled 1
read_sdc $::env(SDC_FILE)
puts "exceptions: $::env(DESIGN_NAME), mode $::env(SIGNOFF_MODE)"

# Group an endpoint by its unit and kind of pin
proc endpoint_group {name} {
    regsub {\[[0-9]+\]} $name {[*]} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    if {[regexp {^(u_slice)[0-7]/(.*)$} $name -> prefix rest]} {
        set name "u_slice*/$rest"
    }
    if {[regexp {^([^./]+)[./].*/([A-Z]+)$} $name -> unit pin]} {
        return "$unit $pin"
    }
    return $name
}

# List the endpoints of the paths from the resets
set resets [get_ports {rst_n ctl_rst_n}]
foreach side {max min} {
    set ends [find_timing_paths -from $resets -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                  -unconstrained]
    set names {}
    foreach end $ends {
        dict set names [get_full_name [$end endpoint]] 1
    }
    puts "exceptions: paths from the resets, $side, [dict size $names] endpoints"
    set groups {}
    foreach name [dict keys $names] {
        dict incr groups [endpoint_group $name]
    }
    foreach group [lsort [dict keys $groups]] {
        puts "exceptions:   [format %5d [dict get $groups $group]] $group"
    }
}
