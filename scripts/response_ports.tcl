# AXI4-Lite response ports of the routed top

source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_FILE)
set corner $::env(LIB_CORNER)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts "response-ports: extra constraints $::env(EXTRA_SDC)"
    source $::env(EXTRA_SDC)
}
set responses {s_axil_bresp[1] s_axil_rresp[1]}
set response_slew {}
set failures {}

# Measure every AXI4-Lite output: worst slew at the pin, and slack against its budget
set others_worst 0.0
set others_port ""
set outputs {}
foreach pin [get_ports -filter "direction == output" s_axil_*] {
    dict set outputs [get_full_name $pin] $pin
}
foreach port [lsort -dictionary [dict keys $outputs]] {
    set pin [dict get $outputs $port]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set line [format "%-18s slew %6.1f ps, setup %+7.1f ps, hold %+7.1f ps" $port $slew $setup $hold]
    if {$port in $responses} {
        puts "response-ports: $corner response $line"
        dict set response_slew $port $slew
        if {$setup < 0 || $hold < 0} {
            lappend failures "$port misses its budget at $corner (setup $setup, hold $hold ps)"
        }
    } elseif {$slew > $others_worst} {
        set others_worst $slew
        set others_port $port
    }
}
if {$others_port eq ""} {
    error "response-ports: no other AXI4-Lite output"
}
puts "response-ports: $corner worst slew of the other AXI4-Lite outputs [format %.1f $others_worst] ps at $others_port"

# Hold each response's slew to the worst of the other outputs
foreach port $responses {
    if {![dict exists $response_slew $port]} {
        lappend failures "$port is missing"
    } elseif {[dict get $response_slew $port] > $others_worst} {
        lappend failures "$port slew [format %.1f [dict get $response_slew $port]] ps at $corner is over the other outputs'\
                          [format %.1f $others_worst] ps"
    }
}
foreach failure $failures {
    puts "response-ports: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "response-ports: $corner PASS"
