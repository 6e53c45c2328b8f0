# Unit views read at the chip level

set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set work $::env(WORK_DIR)
set period 1111.0
set setup_uncertainty 40.0
set hold_uncertainty 10.0
set faults 0
file mkdir $work

proc note {text} {
    puts "read-views: $text"
}
proc differs {text} {
    global faults
    incr faults
    puts "read-views: DIFFERS $text"
}
source [file join [file dirname [info script]] port_groups.tcl]

# Read the abstract, the buffer cells for the drivers and the corner's timing view
set lib_corner [dict get {slow SS fast FF typical TT} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/kru_top.lef
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${lib_corner}_nldm_*.lib*] 0]
read_liberty $views/kru_top_$corner.lib
set master [[ord::get_db] findMaster kru_top]
if {$master eq "NULL"} {
    differs "the LEF has no macro kru_top"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note "$corner: kru_top [format %.2f [expr {double($width) / $dbu}]] x [format %.2f [expr {double($height) / $dbu}]] um"

# Find the edge and layer of every pin shape
set pin_rules {
    {"load and store streams" {ld_* st_*} south}
    {"command and scalar return" {cmd_* ret_*} west}
    {"clock and core reset" {clk rst_n} west}
    {"AXI4-Lite" {s_axil_*} north}
    {"test ports" {scan_* test_mode} north}
    {"control reset and clock enable" {ctl_rst_n ctl_clk_en} north}
}
set ports {}
set supply_boxes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend supply_boxes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        continue
    }
    dict set ports $name [string tolower [$mterm getIoType]]
    set group ""
    foreach rule $pin_rules {
        if {[matches_any [base_name $name] [lindex $rule 1]]} {
            set group [lindex $rule 0]
            break
        }
    }
    if {$group eq ""} {
        differs "pin $name belongs to no port group of the floorplan"
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set sides {}
            if {[$box xMin] <= 0} { lappend sides west }
            if {[$box xMax] >= $width} { lappend sides east }
            if {[$box yMin] <= 0} { lappend sides south }
            if {[$box yMax] >= $height} { lappend sides north }
            if {![llength $sides]} { set sides inside }
            dict lappend pin_sides $group [join $sides +]
            dict lappend pin_layers $group [[$box getTechLayer] getName]
            set along [expr {[lindex $sides 0] in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            dict lappend pin_spans $group $along
        }
        dict incr pin_counts $group
    }
}

# Compare each group with the floorplan's edge
if {$corner eq "slow"} {
    foreach rule $pin_rules {
        lassign $rule group patterns side
        if {![dict exists $pin_counts $group]} {
            differs "pins: $group has no pins"
            continue
        }
        set sides [lsort -unique [dict get $pin_sides $group]]
        set layers [lsort -unique [dict get $pin_layers $group]]
        set spans [lsort -real [dict get $pin_spans $group]]
        set text "pins: $group, [dict get $pin_counts $group] pins on the $sides edge, [join $layers {, }],\
            [format %.2f [expr {double([lindex $spans 0]) / $dbu}]] to [format %.2f [expr {double([lindex $spans end]) / $dbu}]] um along it"
        if {$sides eq [list $side]} {
            note "$text (floorplan: $side)"
        } else {
            differs "$text (floorplan: $side)"
        }
    }

    # Give the handshakes' places, which the floorplan puts under the channel between columns 1 and 2
    set places {}
    foreach name {ld_valid ld_ready st_valid st_ready} {
        set mpin [lindex [[$master findMTerm $name] getMPins] 0]
        set box [lindex [$mpin getGeometry] 0]
        lappend places "$name [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]"
    }
    note "pins: stream handshakes at x = [join $places {, }] um"

    foreach supply {VDD VSS} {
        if {![dict exists $supply_boxes $supply]} {
            differs "pins: no supply pin $supply"
            continue
        }
        set boxes [dict get $supply_boxes $supply]
        set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
        set centres [lsort -real -unique [lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2.0 / $dbu}}]]
        set strap [lindex $boxes 0]
        set text "pins: $supply, [llength $boxes] straps on [join $layers {, }],\
            [format %.2f [expr {double([lindex $strap 3] - [lindex $strap 1]) / $dbu}]] um wide,\
            [format %.2f [expr {[lindex $centres 1] - [lindex $centres 0]}]] um apart, x = [format %.2f [lindex $centres 0]] to [format %.2f [lindex $centres end]] um"
        if {$layers eq {M9}} {
            note "$text (plan: M9)"
        } else {
            differs "$text (plan: M9)"
        }
    }
}

# Clock pin as the timing view gives it
set library [open $views/kru_top_$corner.lib]
set text [read $library]
close $library
if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> clock_pin]} {
    differs "$corner: the timing view has no pin clk"
    exit 1
}
proc first_value {text type {table cell_rise}} {
    if {[regexp "timing_type : $type;\\s*$table\\(\\w+\\)\[^\"\]*\"(\[-\\d.\]+)" $text -> value]} {
        return $value
    }
    return ""
}
regexp {capacitance : ([\d.]+);} $clock_pin -> clock_capacitance
regexp {max_transition : ([\d.]+);} $clock_pin -> clock_transition
set insertion_min [first_value $clock_pin min_clock_tree_path]
set insertion_max [first_value $clock_pin max_clock_tree_path]
regexp {min_pulse_width;\s*rise_constraint\(\w+\) \{\s*values\("([\d.]+)[^\}]*\}\s*fall_constraint\(\w+\) \{\s*values\("([\d.]+)} \
    $clock_pin -> pulse_high pulse_low
regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([\d.]+)"} $clock_pin -> minimum_period
if {$insertion_min eq "" || $insertion_max eq "" || ![info exists minimum_period] || ![info exists pulse_low]} {
    differs "$corner: the clock pin has no insertion delay or no minimum period"
} else {
    note "$corner: clock pin clk, [format %.2f $clock_capacitance] fF, max transition [format %.1f $clock_transition] ps,\
        insertion $insertion_min to $insertion_max ps at the least slew, minimum period [format %.1f $minimum_period] ps,\
        minimum pulse $pulse_high ps high and $pulse_low ps low"
    if {$minimum_period > $period} {
        differs "$corner: minimum period [format %.1f $minimum_period] ps is over the $period ps clock"
    }
}

# Wrap the unit in a chip level, one port for each of its ports
set buses {}
dict for {name direction} $ports {
    set base [base_name $name]
    set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
    if {![dict exists $buses $base] || $index > [lindex [dict get $buses $base] 1]} {
        dict set buses $base [list $direction $index]
    }
}
set wrapper [open $work/kru_chip.v w]
puts $wrapper "module kru_chip ([join [dict keys $buses] {, }]);"
dict for {base entry} $buses {
    lassign $entry direction index
    puts $wrapper "  $direction [expr {$index >= 0 ? "\[$index:0\] " : ""}]$base;"
}
puts $wrapper "  kru_top u_unit ([join [lmap base [dict keys $buses] {format {.%s(%s)} $base $base}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/kru_chip.v
link_design kru_chip

# Clock the unit from its pin and your registers at the unit's mean arrival
# Your side is a virtual clock for each domain, with the mean latency of the unit's registers on that clock,
# because the port budgets count from that arrival.
set core_latency $::env(CORE_LATENCY_PS)
set control_latency $::env(CONTROL_LATENCY_PS)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name core_side -period $period
create_clock -name control_side -period $period
set_clock_latency $core_latency [get_clocks core_side]
set_clock_latency $control_latency [get_clocks control_side]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Read the unit as delivered
# The views carry the unit's 5% derates on every arc, so the instance takes no derate here.
if {![regexp {OCV margins in} $text]} {
    differs "$corner: the timing view does not name its OCV margins"
}
note "$corner: your registers on clk at $core_latency ps, on ctl_clk at $control_latency ps, uncertainty\
    $setup_uncertainty ps setup and $hold_uncertainty ps hold, BUFx4 drivers, 10 fF loads, no derate on the unit"

# Give your side of each group its budget, and the AXI4-Lite paths two cycles of clk
foreach group $port_groups {
    lassign $group label direction patterns side share cycles expected
    set budget [expr {$share / 100.0 * $cycles * $period}]
    set group_ports [group_ports $direction $patterns]
    dict set members $label $group_ports
    if {$direction eq "input"} {
        set_input_delay -max $budget -clock $side $group_ports
        set_input_delay -min 0 -clock $side $group_ports
        set through -from
    } else {
        set_output_delay -max $budget -clock $side $group_ports
        set_output_delay -min 0 -clock $side $group_ports
        set through -to
    }
    if {$cycles > 1} {
        set_multicycle_path -setup $cycles $through $group_ports
        set_multicycle_path -hold [expr {$cycles - 1}] $through $group_ports
    }
}

# Setup and hold of each group against its budget
# For an input the unit's need is its setup or hold time at the pin, for an output its clock to output. The
# margin is what is left of the budget's cycle after your side has taken the budget.
foreach group $port_groups {
    lassign $group label direction patterns side share cycles expected
    set budget [expr {$share / 100.0 * $cycles * $period}]
    set group_ports [dict get $members $label]
    set late [worst_path $direction $group_ports max]
    set early [worst_path $direction $group_ports min]
    set head "$corner: [format %-26s $label] [format %4d [llength $group_ports]] ports, budget [format %6.1f $budget] ps"
    if {![llength $late] && ![llength $early]} {
        if {$expected eq "no"} {
            note "$head, no arc (the functional timing views hold them constant)"
        } else {
            differs "$head, no timing arc"
        }
        continue
    }
    if {$expected eq "no"} {
        differs "$head, arcs where both modes hold the ports constant"
    }
    set parts {}
    foreach {kind path} [list setup $late hold $early] {
        if {![llength $path]} {
            lappend parts "$kind: no arc"
            continue
        }
        lassign $path slack port arrival
        if {$direction eq "input" && $kind eq "setup"} {
            set need [expr {$cycles * $period - $setup_uncertainty - ($arrival + $slack)}]
        } elseif {$direction eq "input"} {
            set need [expr {$arrival - $slack - $hold_uncertainty}]
        } else {
            set need $arrival
        }
        set what [expr {$direction eq "input" ? "$kind time" : "clock to output"}]
        lappend parts "$kind: $what [format %.1f $need] ps at $port, margin [format %+.1f $slack] ps"
        if {$slack < 0} {
            set negative 1
        }
    }
    if {[info exists negative]} {
        differs "$head; [join $parts {; }]"
        unset negative
    } else {
        note "$head; [join $parts {; }]"
    }
}

if {$faults} {
    note "$corner: FAIL $faults disagreements"
    exit 1
}
note "$corner: PASS"
