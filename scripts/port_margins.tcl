# Port margins of the routed top

source $::env(FLOW_DIR)/load.tcl
source [file join [file dirname [info script]] port_groups.tcl]
read_spef $::env(SPEF_FILE)
set corner $::env(LIB_CORNER)

# Time each group against the top's own constraints, with the derates and without them
# The timing views carry the derates, so the first pass is the one that they should match, and the second shows
# what the derates cost.
foreach pass {derated plain} {
    if {$pass eq "plain"} {
        unset_timing_derate
    }
    foreach group $port_groups {
        lassign $group label direction patterns side share cycles expected
        set parts {}
        foreach {kind delay} {setup max hold min} {
            set path [worst_path $direction [group_ports $direction $patterns] $delay]
            if {[llength $path]} {
                lappend parts "$kind [format %+.1f [lindex $path 0]] ps at [lindex $path 1]"
            } else {
                lappend parts "$kind: no path"
            }
        }
        puts "port-margins: $corner $pass [format %-26s $label] [join $parts {, }]"
    }
}
