# Reset port gate check

# Read the slow corner's cells and the netlist
# No LEF is read, so the design links from Liberty alone and the slices stay empty boxes, whose pins count as
# endpoints below.
set platform $::env(PLATFORM_DIR)
foreach vt {L SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
puts "check-reset-gates: $::env(DESIGN_NAME) from $::env(NETLIST), [llength [get_cells *]] cells"

# Find the port gates, the flip-flops with an asynchronous clear or set
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set gates {}
foreach pin [all_registers -async_pins] {
    set cell [get_cells -of_objects $pin]
    dict set gates [get_full_name $cell] $cell
}
puts "check-reset-gates: [dict size $gates] port gates: [lsort [dict keys $gates]]"

# Follow each gate's output through the logic up to the first register, macro, empty box or port
# A gate may reach output ports and the flip-flops of its own synchronizer, whose clocked copies enable the logic.
# Any other register pin, macro pin or slice pin that it reaches sees the asynchronous clear part way through a cycle.
set failed 0
set ports_reached {}
set copies {}
dict for {gate_name gate} $gates {
    regsub {[./][^./]*$} $gate_name {} synchronizer
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set seen {}
    set ports {}
    set own {}
    set other {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                dict set ports [get_full_name $port] 1
            }
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} continue
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            set combinational [expr {![dict exists $registers $cell_name] && [get_property $cell liberty_cell] ne "NULL"
                                     && ![get_property $cell is_macro]}]
            if {$combinational} {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[string first "$synchronizer." $cell_name] == 0 && [dict exists $registers $cell_name]} {
                dict set own [get_full_name $pin] 1
                if {![dict exists $gates $cell_name]} {
                    dict set copies $cell_name 1
                }
            } else {
                dict set other [get_full_name $pin] 1
            }
        }
    }
    set ports_reached [dict merge $ports_reached $ports]
    set port_text [expr {[dict size $ports] ? "[dict size $ports] output ports ([lsort [dict keys $ports]])" : "no output port"}]
    puts "check-reset-gates: $gate_name reaches $port_text, [dict size $own] flip-flop pins of $synchronizer and\
          [dict size $other] other pins"
    if {[dict size $other] > 0} {
        incr failed
        set units {}
        foreach name [dict keys $other] {
            regsub {[./].*$} $name {} unit
            dict incr units $unit
        }
        set counts [lmap unit [lsort [dict keys $units]] {string cat $unit " " [dict get $units $unit]}]
        puts "check-reset-gates: FAIL $gate_name reaches [dict size $other] pins outside $synchronizer, by unit:\
              [join $counts {, }]"
        foreach name [lrange [lsort [dict keys $other]] 0 4] {
            puts "check-reset-gates: FAIL   $name"
        }
    }
}
puts "check-reset-gates: clocked copies [lsort [dict keys $copies]]"

# Report
if {[dict size $gates] == 0} {
    puts "check-reset-gates: FAIL no flip-flop with an asynchronous clear or set, so nothing was checked"
    exit 1
}
if {[dict size $ports_reached] == 0} {
    puts "check-reset-gates: FAIL the port gates reach no output port, so they gate nothing"
    exit 1
}
if {$failed > 0} {
    puts "check-reset-gates: FAIL $failed of [dict size $gates] port gates reach registers, macros or slices outside\
          their synchronizers"
    exit 1
}
puts "check-reset-gates: PASS [dict size $gates] port gates reach [dict size $ports_reached] output ports and\
      [dict size $copies] clocked copies, and no other register, macro or slice"
