# Port groups of the top

proc base_name {name} {
    regsub {\[\d+\]$} $name {} base
    return $base
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Label, direction, patterns, your side's clock, your side's percent of the cycles, cycles of clk, arcs expected
# The shares are those of the constraints, so each budget follows the grade's period.
set port_groups {
    {"load stream in" input {ld_*} core_side 54.4 1 yes}
    {"store stream ready in" input {st_*} core_side 54.4 1 yes}
    {"load ready out" output {ld_*} core_side 50.0 1 yes}
    {"store stream out" output {st_*} core_side 50.0 1 yes}
    {"command in" input {cmd_*} core_side 40.0 1 yes}
    {"command ready out" output {cmd_*} core_side 40.0 1 yes}
    {"scalar return ready in" input {ret_*} core_side 40.0 1 yes}
    {"scalar return out" output {ret_*} core_side 40.0 1 yes}
    {"AXI4-Lite in" input {s_axil_*} control_side 45.0 2 yes}
    {"AXI4-Lite out" output {s_axil_*} control_side 45.0 2 yes}
    {"clock enable out" output {ctl_clk_en} core_side 40.0 1 yes}
    {"scan in" input {scan_in*} core_side 40.0 1 yes}
    {"scan out" output {scan_out*} core_side 40.0 1 yes}
    {"scan enable and test mode" input {scan_en test_mode} core_side 40.0 1 no}
    {"resets" input {rst_n ctl_rst_n} core_side 0.0 1 yes}
}

proc group_ports {direction patterns} {
    set found {}
    foreach port [get_ports -filter "direction == $direction" *] {
        if {[matches_any [base_name [get_full_name $port]] $patterns]} {
            lappend found $port
        }
    }
    return $found
}

# Worst path of a group: slack, port and the arrival at the end of the path
proc worst_path {direction group_ports delay} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach end [find_timing_paths $through $group_ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set port [expr {$direction eq "input" ? [get_property $end startpoint] : [get_property $end endpoint]}]
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set worst [list $slack [get_full_name $port] $arrival]
        }
    }
    return $worst
}
