# View margins against the flat layout

# Each level and corner takes two sessions. The flat one times the routed layout with the constraints' derates and
# writes one figure for each port and side at every operating point; the view one times the Liberty view alone at
# the same points and compares. Both sessions set port delays of zero on clk, no uncertainty, and at each point one
# input slew on every input and one load on every output, so the figures are the view's own arcs: setup and hold
# time at an input, clock to output at an output. At each slew both also take the clock pin's least period and
# narrowest pulses. The slice takes a third session first, which reads the slew at every slice input and the load
# on every slice output from the routed top, and the view session fails where one lies beyond the last point.
set corner $::env(LIB_CORNER)
set side $::env(MARGIN_SIDE)
set level $::env(DESIGN_NAME)
set table $::env(MARGIN_TABLE)
set slews $::env(MARGIN_SLEWS_PS)
set loads $::env(MARGIN_LOADS_FF)
set limit $::env(MARGIN_LIMIT_PS)
set prefix "view-margins: $level $corner"
set started [clock milliseconds]

proc note {text} {
    puts "$::prefix: $text"
}

# Figure of one path: the need of an input, the clock to output of an output
# Every clock edge lies on the grid of clk, and ctl_clk's on every other one, so the timer launches a setup path
# one period of clk before its capture and a hold path on it. Times count from the launch.
proc path_figure {end direction kind} {
    set target [sta::time_sta_ui [$end target_clk_time]]
    set launch [expr {$kind eq "late" ? $target - $::period : $target}]
    set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
    if {$direction eq "output"} {
        return $arrival
    }
    set required [expr {[sta::time_sta_ui [$end data_required_time]] - $target}]
    return [expr {$kind eq "late" ? $arrival - $required : $required - $arrival}]
}

# Earliest early and latest late clock arrival at the registers, from the timer's latency report
proc clock_tree_figures {options} {
    with_output_to_variable text {report_clock_latency {*}$options -digits 3}
    set early ""
    set late ""
    foreach {match low high} [regexp -all -inline {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text] {
        if {$early eq "" || $low < $early} { set early $low }
        if {$late eq "" || $high > $late} { set late $high }
    }
    if {$early eq ""} {
        error "the latency report gives no clock latency"
    }
    return [dict create clk [dict create early [list clock $early] late [list clock $late]]]
}

# Worst figure of each port and side: the largest need, the latest late and the earliest early output
# The outputs take one search a side, the worst path to each of them, and the inputs a search each.
proc worse {direction kind figure worst} {
    expr {$worst eq "" || ($direction eq "output" && $kind eq "early" ? $figure < $worst : $figure > $worst)}
}

proc port_figures {} {
    set figures {}
    foreach {kind delay} {late max early min} {
        foreach end [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1000000 \
                         -endpoint_path_count 1] {
            if {[$end is_unconstrained]} continue
            set name [get_full_name [[$end vertex] pin]]
            if {[catch {path_figure $end output $kind} figure]} {
                error "$name $kind: $figure"
            }
            set worst [expr {[dict exists $figures $name $kind] ? [lindex [dict get $figures $name $kind] 1] : ""}]
            if {[worse output $kind $figure $worst]} {
                dict set figures $name $kind [list output $figure]
            }
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk" || [get_property $port direction] ne "input"} continue
        foreach {kind delay} {late max early min} {
            set worst ""
            foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} continue
                if {[catch {path_figure $end input $kind} figure]} {
                    error "$name $kind: $figure"
                }
                if {[worse input $kind $figure $worst]} {
                    set worst $figure
                }
            }
            if {$worst ne ""} {
                dict set figures $name $kind [list input $worst]
            }
        }
    }
    return $figures
}

# Figures of every port and the clock at each operating point, keyed by slew, load, port and side
proc grid_figures {latency_options} {
    set grid {}
    foreach slew $::slews {
        set_input_transition $slew [all_inputs]
        foreach load $::loads {
            set_load $load [all_outputs]
            set figures [dict merge [port_figures] [clock_tree_figures $latency_options]]
            dict set grid "$slew $load" $figures
            note "point slew $slew ps, load $load fF: figures of [dict size $figures] ports"
        }
    }
    return $grid
}

# Narrowest high and low pulse at the clock pin, from every pulse width check
# Each check is referred to the pin as the pin's own width of that pulse less the check's slack. A check opened by a
# rising edge of its clock is one of the pin's high pulses, since ctl_clk takes both edges from clk unchanged.
proc pulse_figures {} {
    set clock [get_clocks clk]
    set high [sta::time_sta_ui [expr {[lindex [$clock waveform] 1] - [lindex [$clock waveform] 0]}]]
    set widths [dict create rise $high fall [expr {[get_property $clock period] - $high}]]
    with_output_to_variable text {report_check_types -min_pulse_width -verbose -max_count 100000000 -digits 3}
    set figures {}
    foreach block [lrange [split [string map [list "\nPin: " \x01] "\n$text"] \x01] 1 end] {
        if {![regexp {clock \S+ \((rise|fall) edge\)} $block -> edge] ||
            ![regexp {\n\s*(-?[\d.]+)\s+slack} $block -> slack]} {
            error "unparsed pulse width check: [lindex [split $block \n] 0]"
        }
        set sense [expr {$edge eq "rise" ? "pulse_high" : "pulse_low"}]
        set figure [expr {[dict get $widths $edge] - $slack}]
        if {![dict exists $figures $sense] || $figure > [dict get $figures $sense]} {
            dict set figures $sense $figure
        }
    }
    return $figures
}

# Least period of clk: the larger of the cells' own and, in the layout, that of the paths between registers
# A period of ctl_clk counts at its share of clk's, as both clocks scale together.
proc period_figure {with_paths} {
    set period [get_property [get_clocks clk] period]
    set figure ""
    with_output_to_variable text {report_check_types -min_period -max_count 100000000 -digits 3 -no_line_splits}
    foreach {-> pin_period least} [regexp -all -inline -line {^\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:MET|VIOLATED)\)$} $text] {
        set scaled [expr {$least * $period / $pin_period}]
        if {$figure eq "" || $scaled > $figure} { set figure $scaled }
    }
    if {$with_paths} {
        with_output_to_variable text {report_clock_min_period}
        set found 0
        foreach {-> name least} [regexp -all -inline {(\S+) period_min = (-?[\d.]+)} $text] {
            set scaled [expr {$least * $period / [get_property [get_clocks $name] period]}]
            if {$figure eq "" || $scaled > $figure} { set figure $scaled }
            set found [expr {$found || $name eq "clk"}]
        }
        if {!$found} {
            error "the timer gives no least period of clk"
        }
    }
    return $figure
}

# Cell libraries of this corner and the macro
proc read_cell_libraries {platform corner} {
    set libs {}
    foreach vt {L SL} {
        foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
            if {![string match *FAKE* $lib]} {
                lappend libs $lib
            }
        }
    }
    if {[llength $libs] != 10} {
        error "found [llength $libs] cell libraries for $corner, not 10"
    }
    foreach lib [concat $libs [list $platform/lib/NLDM/fakeram7_128x64.lib]] {
        read_liberty $lib
    }
}

if {[catch {
    set platform $::env(PLATFORM_DIR)
    set_thread_count $::env(NUM_CORES)

    if {$side eq "top"} {
        # Link the routed top with the slice's view, as the top's own timing does
        read_cell_libraries $platform $corner
        read_liberty $::env(VIEW_LIB)
        foreach name {NETLIST SPEF SDC_FILE} {
            if {![file isfile $::env($name)]} {
                error "$name $::env($name) is missing"
            }
        }
        read_verilog $::env(NETLIST)
        link_design kru_top
        read_spef $::env(SPEF)
        set slices [lsort [lmap cell [get_cells -filter "ref_name == $level" *] {get_full_name $cell}]]
        if {[llength $slices] != 8} {
            error "the routed top holds [llength $slices] instances of the $level view, not 8"
        }

        # Read the top's constraints in the layout mode, which holds no pin at a constant
        # A constant net has no slew, so the functional mode would leave the scan controls out.
        set ::env(SIGNOFF_MODE) layout
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
            note "routed top takes extra constraints $::env(EXTRA_SDC)"
            source $::env(EXTRA_SDC)
        }
        note "routed top $::env(NETLIST) with $::env(VIEW_LIB), slices [join $slices {, }]"

        # Write the largest slew at every slice input and the load on every slice output
        # The load is the net's whole capacitance, its wire and every pin on it, which bounds the load that the
        # view's tables see.
        set file [open $::env(MARGIN_TOP_POINTS) w]
        set largest {}
        foreach slice $slices {
            foreach pin [get_pins $slice/*] {
                set name [get_full_name $pin]
                set direction [get_property $pin direction]
                if {$direction eq "input"} {
                    set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                    set kind [expr {[get_property $pin is_clock] ? "clock" : "input"}]
                } elseif {$direction eq "output"} {
                    set net [get_nets -quiet -of_objects $pin]
                    set value [expr {[llength $net] ? [get_property $net capacitance] : 0.0}]
                    set kind output
                } else {
                    continue
                }
                puts $file "$direction $name [format %.3f $value]"
                if {![dict exists $largest $kind] || $value > [lindex [dict get $largest $kind] 0]} {
                    dict set largest $kind [list $value $name]
                }
            }
        }
        close $file
        foreach {kind label unit} {input "input slew" ps clock "clock slew" ps output "load" fF} {
            if {![dict exists $largest $kind]} {
                error "the slices have no $kind pin in the routed top"
            }
            lassign [dict get $largest $kind] value name
            note "routed top largest $label [format %.2f $value] $unit at $name"
        }
        note "routed top figures in $::env(MARGIN_TOP_POINTS),\
            [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
        exit 0
    }

    if {$side eq "flat"} {
        # Read the cells and the macro at this corner alone
        read_cell_libraries $platform $corner

        # Link the level, with every slice as its netlist at the top
        foreach name {NETLIST SPEF SDC_FILE} {
            if {![file isfile $::env($name)]} {
                error "$name $::env($name) is missing"
            }
        }
        if {$level eq "kru_top"} {
            read_verilog $::env(SLICE_NETLIST)
        }
        read_verilog $::env(NETLIST)
        link_design $level
        read_spef $::env(SPEF)
        set slices {}
        foreach cell [get_cells *] {
            if {[get_property $cell ref_name] eq "kru_slice"} {
                if {![get_property $cell is_hierarchical]} {
                    error "[get_full_name $cell] is linked without the slice netlist"
                }
                read_spef -path [get_full_name $cell] $::env(SLICE_SPEF)
                lappend slices [get_full_name $cell]
            }
        }
        if {$level eq "kru_top" && [llength $slices] != 8} {
            error "the top holds [llength $slices] slices, not 8"
        }

        # Read the level's constraints behind the clock tree, with their derates
        # The macro takes the slice constraints' 10% at the top as well, on its setup and hold times too.
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        # Take back the setup side of exceptions at the ports, such as the resets' bound, which the view writes as a
        # check against its clock pin
        unset_path_exceptions -setup -from [all_inputs -no_clocks]
        unset_path_exceptions -setup -to [all_outputs]
        if {$level eq "kru_top"} {
            set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
            set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
            set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
            set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
        }
        note "flat, [llength [get_cells -hierarchical *]] cells, slices [expr {[llength $slices] ? [join $slices {, }] : {none}}],\
            parasitics $::env(SPEF)"

        # Measure the derate of one slice register's clock-to-output arc, which must be the slice's own 5%
        # The derate is the rise of the arrival across the arc over the arc's own delay, which the timer gives
        # without derates.
        set probe ""
        foreach cell [lsort [lmap register [all_registers -cells] {get_full_name $register}]] {
            if {$level eq "kru_top" && ![string match [lindex $slices 0]/* $cell]} continue
            set clock_pin [get_pins -quiet $cell/CLK]
            set output [get_pins -quiet $cell/QN]
            if {[llength $clock_pin] && [llength $output] &&
                [string is double -strict [get_property $clock_pin arrival_max_rise]]} {
                set probe $cell
                break
            }
        }
        if {$probe eq ""} {
            error "no register of [expr {$level eq "kru_top" ? [lindex $slices 0] : $level}] has a clocked QN"
        }
        set arc [get_timing_edges -from $clock_pin -to $output]
        set derates {}
        foreach {kind delay wanted} {late max 1.05 early min 0.95} {
            foreach edge {rise fall} {
                set plain [get_property $arc delay_${delay}_$edge]
                set derated [expr {[get_property $output arrival_${delay}_$edge] - [get_property $clock_pin arrival_${delay}_rise]}]
                if {![string is double -strict $plain] || $plain <= 0} {
                    error "the clock to output of $probe has no $kind $edge delay"
                }
                set derate [expr {$derated / $plain}]
                dict lappend derates $kind [format %.4f $derate]
                if {abs($derate - $wanted) > 0.002 && ![info exists wrong]} {
                    set wrong "slice cell $probe takes a $kind derate of [format %.4f $derate] on its $edge output, not $wanted"
                }
            }
        }
        note "slice cell derate at $probe ([get_property [get_cells $probe] ref_name]) clock to output,\
            late [join [dict get $derates late] { and }], early [join [dict get $derates early] { and }] (rise and fall)"
        if {[info exists wrong]} {
            error $wrong
        }
    } else {
        # Wrap the view in a level of its own, each port straight to its pin
        read_liberty $::env(VIEW_LIB)
        set buses {}
        foreach pin [get_lib_pins */$level/*] {
            set name [get_name $pin]
            set direction [get_property $pin direction]
            if {$direction ni {input output}} continue
            regsub {\[\d+\]$} $name {} base
            set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
            if {![dict exists $buses $base] || $index > [lindex [dict get $buses $base] 1]} {
                dict set buses $base [list $direction $index]
            }
        }
        if {![dict size $buses]} {
            error "$::env(VIEW_LIB) has no cell $level with pins"
        }
        file mkdir [file dirname $table]
        set wrapper [open [file rootname $table].v w]
        puts $wrapper "module view_alone ([join [dict keys $buses] {, }]);"
        dict for {base entry} $buses {
            lassign $entry direction index
            puts $wrapper "  $direction [expr {$index >= 0 ? "\[$index:0\] " : ""}]$base;"
        }
        puts $wrapper "  $level u_view ([join [lmap base [dict keys $buses] {format {.%s(%s)} $base $base}] {, }]);"
        puts $wrapper "endmodule"
        close $wrapper
        read_verilog [file rootname $table].v
        link_design view_alone

        # Clock the view from a port on its pin
        # The clock is propagated, so that the view's arcs count from its pin. With an ideal clock, the timer would
        # move the view's registers back by its clock-tree path.
        create_clock -name clk -period 1111 [get_ports clk]
        set_propagated_clock [get_clocks clk]
        note "view alone, $::env(VIEW_LIB)"
    }

    # Take the clock checks at every slew, before the uncertainty goes
    # The view's least period holds the constraints' setup uncertainty, and the timer adds none to a period check,
    # so the flat side keeps it here.
    set checks {}
    foreach slew $slews {
        set_input_transition $slew [all_inputs]
        set figures [pulse_figures]
        set period [period_figure [expr {$side eq "flat"}]]
        if {$period ne ""} {
            dict set figures period $period
        }
        dict set checks $slew $figures
        note "clock checks at slew $slew ps: [join [lmap {kind value} $figures {format "%s %.2f ps" $kind $value}] {, }]"
    }

    # Give both sessions the same ports: zero delays on clk and no uncertainty
    set_clock_uncertainty 0 [all_clocks]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]
    set period [get_property [get_clocks clk] period]
    set grid [grid_figures [expr {$side eq "flat" ? {} : "-include_internal_latency"}]]

    if {$side eq "flat"} {
        file mkdir [file dirname $table]
        set file [open $table w]
        dict for {point figures} $grid {
            dict for {port kinds} $figures {
                dict for {kind entry} $kinds {
                    puts $file "$point $port $kind [lindex $entry 0] [format %.3f [lindex $entry 1]]"
                }
            }
        }
        dict for {slew figures} $checks {
            dict for {kind value} $figures {
                puts $file "$slew - clk $kind check [format %.3f $value]"
            }
        }
        close $file
        note "flat figures at [dict size $grid] points in $table,\
            [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
        exit 0
    }

    # Read the arcs that the view states for each pin, the clock-tree paths as the clock's, and each output's
    # load limit
    set expected {}
    set stated_checks {}
    set limits {}
    set pin ""
    set file [open $::env(VIEW_LIB)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line] && $pin ne "clk"} {
            error "$::env(VIEW_LIB) has a clock pin $pin, and the check clocks clk alone"
        } elseif {[regexp {^\s*max_capacitance\s*:\s*([\d.eE+-]+)\s*;} $line -> capacitance] && $pin ne ""} {
            dict set limits $pin $capacitance
        } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            switch -glob $type {
                min_clock_tree_path { dict set expected $pin early 1 }
                max_clock_tree_path { dict set expected $pin late 1 }
                setup_* - recovery_* { dict set expected $pin late 1 }
                hold_* - removal_* { dict set expected $pin early 1 }
                rising_edge - falling_edge - combinational* { dict set expected $pin late 1; dict set expected $pin early 1 }
                min_pulse_width { dict set stated_checks $pin pulse_high 1; dict set stated_checks $pin pulse_low 1 }
                minimum_period { dict set stated_checks $pin period 1 }
            }
        }
    }
    close $file

    # Check that the loads reach every output's limit
    set largest [tcl::mathfunc::max {*}$loads]
    dict for {pin capacitance} $limits {
        if {$capacitance > $largest + 0.01} {
            error "$pin takes up to $capacitance fF, beyond the largest load of the grid, $largest fF"
        }
    }

    # Read the flat figures
    set flat {}
    set flat_checks {}
    set file [open $table]
    while {[gets $file line] >= 0} {
        if {[scan $line "%s %s %s %s %s %f" point_slew point_load port kind direction value] != 6} {
            error "unparsed line in $table: $line"
        }
        if {$direction eq "check"} {
            dict set flat_checks $point_slew $port $kind $value
        } else {
            dict set flat "$point_slew $point_load" $port $kind [list $direction $value]
        }
    }
    close $file
    foreach point [dict keys $grid] {
        if {![dict exists $flat $point]} {
            error "$table holds no flat figures at slew [lindex $point 0] ps, load [lindex $point 1] fF"
        }
    }

    # Compare each arc at each point: optimism is how much less the view needs, or how much later its early output
    # comes
    # An output is compared only at the loads up to its own limit, since no path may load it beyond.
    set labels {input,late "input setup" input,early "input hold" output,late "output late" output,early "output early"
                clock,late "clock late" clock,early "clock early"}
    set unmatched {}
    set counts {}
    set worst_of {}
    set by_point {}
    set compared 0
    set beyond 0
    set worst ""
    set over 0
    set report [open [file rootname $table].rpt w]
    puts $report "slew_ps load_ff port kind view_ps flat_ps optimism_ps"
    set ports {}
    dict for {point figures} $grid {
        lassign $point slew load
        set flat_figures [dict get $flat $point]
        set point_ports [lsort -unique [concat [dict keys $expected] [dict keys $flat_figures]]]
        set ports [lsort -unique [concat $ports $point_ports]]
        set where "slew $slew ps, load $load fF"
        foreach port $point_ports {
            if {[dict exists $limits $port] && $load > [dict get $limits $port] + 0.01} {
                incr beyond
                continue
            }
            foreach kind {late early} {
                set stated [dict exists $expected $port $kind]
                set have_view [dict exists $figures $port $kind]
                set have_flat [dict exists $flat_figures $port $kind]
                if {!$stated && !$have_flat} continue
                if {!$stated || !$have_view || !$have_flat} {
                    set why [expr {!$stated ? "the layout times it and the view has no arc" :
                                   !$have_view ? "the view's arc times no path" : "the layout times no path"}]
                    lappend unmatched "$port $kind at $where: $why"
                    continue
                }
                lassign [dict get $figures $port $kind] direction view
                lassign [dict get $flat_figures $port $kind] flat_direction flat_value
                if {$direction ne $flat_direction} {
                    lappend unmatched "$port $kind at $where: $direction in the view, $flat_direction in the layout"
                    continue
                }
                set optimism [expr {$direction ne "input" && $kind eq "early" ? $view - $flat_value : $flat_value - $view}]
                incr compared
                set label [dict get $labels $direction,$kind]
                puts $report "$slew $load $port $kind [format %.2f $view] [format %.2f $flat_value] [format %+.2f $optimism]"
                dict incr counts $label
                if {![dict exists $worst_of $label] || $optimism > [lindex [dict get $worst_of $label] 0]} {
                    dict set worst_of $label [list $optimism $port $where]
                }
                set key [expr {$direction eq "output" ? "$label $load" : "$label $slew"}]
                if {![dict exists $by_point $key] || $optimism > [lindex [dict get $by_point $key] 0]} {
                    dict set by_point $key [list $optimism $port]
                }
                if {$worst eq "" || $optimism > [lindex $worst 0]} {
                    set worst [list $optimism $port $label $where]
                }
                if {$optimism > $limit} {
                    incr over
                }
            }
        }
    }

    # Compare the clock checks at each slew: optimism is how much narrower a pulse or shorter a period the view
    # lets the clock pin take
    set check_labels {pulse_high "clock pulse high" pulse_low "clock pulse low" period "clock period"}
    foreach slew $slews {
        set where "slew $slew ps"
        dict for {kind label} $check_labels {
            set stated [dict exists $stated_checks clk $kind]
            set have_view [dict exists $checks $slew $kind]
            set have_flat [dict exists $flat_checks $slew clk $kind]
            if {!$stated || !$have_view || !$have_flat} {
                set why [expr {!$stated ? "the view states no such check" :
                               !$have_view ? "the timer finds no such check in the view" : "the layout has no such check"}]
                lappend unmatched "clk $label at $where: $why"
                continue
            }
            set view [dict get $checks $slew $kind]
            set flat_value [dict get $flat_checks $slew clk $kind]
            set optimism [expr {$flat_value - $view}]
            incr compared
            puts $report "$slew - clk $kind [format %.2f $view] [format %.2f $flat_value] [format %+.2f $optimism]"
            dict incr counts $label
            if {![dict exists $worst_of $label] || $optimism > [lindex [dict get $worst_of $label] 0]} {
                dict set worst_of $label [list $optimism clk $where]
            }
            dict set by_point "$label $slew" [list $optimism clk]
            if {$worst eq "" || $optimism > [lindex $worst 0]} {
                set worst [list $optimism clk $label $where]
            }
            if {$optimism > $limit} {
                incr over
            }
        }
    }
    close $report

    # Check every slice pin of the routed top against the last point of its axis
    set outside {}
    if {[info exists ::env(MARGIN_TOP_POINTS)] && $::env(MARGIN_TOP_POINTS) ne ""} {
        set last_slew [tcl::mathfunc::max {*}$slews]
        set extreme {}
        set pins 0
        set file [open $::env(MARGIN_TOP_POINTS)]
        while {[gets $file line] >= 0} {
            if {[scan $line "%s %s %f" direction name value] != 3 || $direction ni {input output}} {
                error "unparsed line in $::env(MARGIN_TOP_POINTS): $line"
            }
            incr pins
            if {$direction eq "input" && $value > $last_slew + 0.01} {
                lappend outside "input slew [format %.1f $value] ps at $name, over the last point $last_slew ps"
            } elseif {$direction eq "output" && $value > $largest + 0.01} {
                lappend outside "load [format %.2f $value] fF at $name, over the last point $largest fF"
            }
            if {![dict exists $extreme $direction] || $value > [lindex [dict get $extreme $direction] 0]} {
                dict set extreme $direction [list $value $name]
            }
        }
        close $file
        if {![dict exists $extreme input] || ![dict exists $extreme output]} {
            error "$::env(MARGIN_TOP_POINTS) holds no slice input or no slice output"
        }
        lassign [dict get $extreme input] slew_value slew_pin
        lassign [dict get $extreme output] load_value load_pin
        note "routed top, $pins slice pins: slews up to [format %.1f $slew_value] ps at $slew_pin against the last point\
            $last_slew ps, loads up to [format %.2f $load_value] fF at $load_pin against $largest fF"
    }

    # Give the worst optimism of each output side at each load and of each input side at each slew, over every
    # port and the other axis, from which the views' margins are taken
    foreach {label axis values unit} [list "output late" load $loads fF "output early" load $loads fF \
                                          "input setup" slew $slews ps "input hold" slew $slews ps \
                                          "clock pulse high" slew $slews ps "clock pulse low" slew $slews ps \
                                          "clock period" slew $slews ps] {
        set row {}
        foreach value $values {
            if {[dict exists $by_point "$label $value"]} {
                lappend row "$value:[format %+.1f [lindex [dict get $by_point "$label $value"] 0]]"
            }
        }
        note "$label by $axis ($unit:ps) [join $row { }]"
    }

    # Give one line for each side, then the verdict
    foreach label [concat [dict values $labels] [dict values $check_labels]] {
        if {[dict exists $counts $label]} {
            lassign [dict get $worst_of $label] optimism port where
            note "[format %-16s $label] [format %5d [dict get $counts $label]] arcs, worst optimism [format %+.1f $optimism] ps\
                at $port ($where)"
        }
    }
    foreach line [lrange $unmatched 0 9] {
        note "UNMATCHED $line"
    }
    if {$worst eq ""} {
        error "no arc was compared"
    }
    lassign $worst optimism port label where
    note "$compared arcs compared at [llength $ports] ports and [dict size $grid] points\
        (slews $slews ps, loads $loads fF), $beyond output points beyond the output's limit"
    note "worst optimism [format %+.1f $optimism] ps at $port ($label, $where), limit $limit ps,\
        figures in [file rootname $table].rpt, [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
    foreach line [lrange $outside 0 9] {
        note "BEYOND $line"
    }
    set failures {}
    if {[llength $unmatched] || $over} {
        lappend failures "$over arcs more optimistic than the layout by over $limit ps, [llength $unmatched] arcs unmatched"
    }
    if {[llength $outside]} {
        lappend failures "[llength $outside] slice pins of the routed top beyond the last point"
    }
    foreach failure $failures {
        note "FAIL $failure"
    }
    if {[llength $failures]} {
        exit 1
    }
    note "PASS"
} message]} {
    puts "$prefix: FAIL $message"
    exit 1
}
exit 0
