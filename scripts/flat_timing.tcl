# Flat timing of the top with its slices

set corner_roles {SS slow FF fast TT typical}
set failures {}
if {"timing" in $::env(FLAT_REPORTS)} {
    set prefix flat-timing
} elseif {"shift" in $::env(FLAT_REPORTS)} {
    set prefix flat-shift
} else {
    set prefix clock-insertion
}

# Print a figure of this corner
proc figure {name value {unit _ps}} {
    puts "$::prefix: ${name}_$::corner$unit $value"
}

# Worst paths of one kind, one line each, and their full report in a file
proc report_paths {kind side count report arguments} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
                  {*}$arguments]
    foreach end [lrange $ends 0 4] {
        puts "$::prefix: path $kind $::corner [format %.2f [sta::time_sta_ui [$end slack]]] ps from\
              [get_full_name [$end startpoint]] to [get_full_name [$end endpoint]]"
    }
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 2 {*}$arguments > $report
    if {![llength $ends]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Record a slack that is missing or negative
proc check_slack {name value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
        lappend ::failures "$name has no timed path"
    } elseif {$value < 0} {
        lappend ::failures "$name is [format %.2f $value] ps"
    }
}

# Tell whether case analysis holds a pin at a constant, or blocks every arc out of it
# A path that stops at such a pin has nothing to check, like the scan enable's branch into the clock gates'
# test enables, which test_mode holds open in the shift mode, or a gate input that a constant side input masks.
proc held_constant {pin} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
    }
    set arcs 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            incr arcs
            if {![$edge is_disabled_constant]} {
                $edges finish
                return 0
            }
        }
        $edges finish
    }
    return [expr {$arcs > 0}]
}

# Time every path through one group of slice pins, and find the endpoints behind them that no path checks
# Each pin's endpoints are those that its fanout reaches through the arcs that the timer uses. Every one of them
# must have a setup and a hold path through that pin, unless a constant holds it. With every_pin set, each pin of
# the group must also carry a path of each kind.
proc time_crossing {group pins every_pin} {
    set kinds {max setup min hold}
    set counts {max 0 min 0 max_top 0 min_top 0}
    set worst {max "" min ""}
    set pathless {}
    set held {}
    set open_outputs {}
    set untimed 0
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        set reached [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]
        foreach side {max min} {
            set timed {}
            foreach end [find_timing_paths -path_delay $side -through $pin -group_path_count 1000000 -endpoint_path_count 1] {
                set start [get_full_name [$end startpoint]]
                set endpoint [get_full_name [$end endpoint]]
                dict set timed $endpoint 1
                dict incr counts $side
                if {![string match u_slice*/* $start] || ![string match u_slice*/* $endpoint]} {
                    dict incr counts ${side}_top
                }
                set slack [sta::time_sta_ui [$end slack]]
                if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
                    dict set worst $side $slack
                }
            }
            if {![dict size $timed]} {
                dict set pathless $pin_name 1
                if {$every_pin} {
                    lappend ::failures "$group pin $pin_name carries no [dict get $kinds $side] path"
                }
            }
            foreach endpoint $reached {
                set endpoint_name [get_full_name $endpoint]
                if {[dict exists $timed $endpoint_name]} continue

                # Skip an output that drives no net, such as a full adder's unused sum, since nothing checks it
                if {[get_property $endpoint direction] eq "output" && [get_nets -quiet -of_objects $endpoint] eq ""} {
                    dict set open_outputs $endpoint_name 1
                    continue
                }
                if {[held_constant $endpoint]} {
                    dict set held $endpoint_name 1
                    continue
                }
                incr untimed
                if {$untimed <= 20} {
                    lappend ::failures "$group endpoint $endpoint_name behind $pin_name has no [dict get $kinds $side] check"
                }
            }
        }
    }
    if {$untimed > 20} {
        lappend ::failures "$group has [expr {$untimed - 20}] more endpoints without a check"
    }

    # Report the group and check its slack
    set text {}
    foreach side {max min} {
        set value [dict get $worst $side]
        if {$value eq ""} {
            lappend text none
        } else {
            lappend text [format %.2f $value]
        }
    }
    puts "$::prefix: crossing $group $::corner: [expr {[llength $pins] - [dict size $pathless]}] of [llength $pins] pins\
          timed, [dict get $counts max] setup and [dict get $counts min] hold paths, [dict get $counts max_top] and\
          [dict get $counts min_top] of them with an end in the top, worst setup [lindex $text 0] ps, hold\
          [lindex $text 1] ps, $untimed endpoints unchecked, [dict size $held] held constant, [dict size $open_outputs] open outputs"
    foreach side {max min} {
        if {[dict get $counts $side] == 0} {
            lappend ::failures "$group has no [dict get $kinds $side] path across the levels"
        } else {
            check_slack "$group [dict get $kinds $side] slack at $::corner" [dict get $worst $side]
        }
    }
}

if {[catch {
    set corner $::env(LIB_CORNER)
    if {![dict exists $corner_roles $corner]} {
        error "LIB_CORNER must be SS, FF or TT, not $corner"
    }
    set platform $::env(PLATFORM_DIR)
    set report_dir $::env(REPORT_DIR)
    file mkdir $report_dir
    set_thread_count $::env(NUM_CORES)
    foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILE} {
        if {![file isfile $::env($name)]} {
            error "$name $::env($name) is missing"
        }
    }
    puts "$prefix: corner $corner, mode $::env(SIGNOFF_MODE), top parasitics $::env(TOP_SPEF),\
          slice parasitics $::env(SLICE_SPEF)"

    # Read the cells and the macro at this corner alone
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
    lappend libs $platform/lib/NLDM/fakeram7_128x64.lib
    foreach lib $libs {
        read_liberty $lib
    }

    # Check that every cell of both netlists has a timing view at this corner
    # No LEF is read, so the design is linked for timing alone. A cell without a view would be linked as an empty
    # box and its paths would go untimed, which only fill and tap cells may be.
    set masters {}
    foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
        set file [open $netlist]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s+([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(} $line -> master]} {
                dict set masters $master 1
            }
        }
        close $file
    }
    foreach master [dict keys $masters] {
        if {$master ne "kru_slice" && ![string match FILLER* $master] && ![string match TAPCELL* $master] &&
            ![llength [get_lib_cells -quiet */$master]]} {
            error "cell $master has no timing view at $corner"
        }
    }

    # Link the top with every slice as its netlist
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design kru_top
    set slices {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "kru_slice"} {
            if {![get_property $cell is_hierarchical]} {
                error "[get_full_name $cell] is linked without the slice netlist"
            }
            lappend slices [get_full_name $cell]
        }
    }
    set slices [lsort $slices]
    puts "$prefix: [dict size $masters] cell types, slices [join $slices {, }]"
    if {$slices ne [lsort $::env(SLICE_INSTANCES)]} {
        error "the top holds the slices {$slices}, not {$::env(SLICE_INSTANCES)}"
    }

    # Read the top's parasitics, then the slice's under each instance
    # Nets of the top that join two slice ports, such as scan links between chains, get both halves summed.
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(SLICE_SPEF)
    }

    # Read the top's constraints behind the clock tree
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Derate the macros as the slice constraints do
    # The macro has a typical view only, so it takes 10% of derate in place of 5% on its delays and its checks, and
    # the top's constraints do not name it because the slices hide it there.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_128x64]

    # Measure the derate of one slice register's clock-to-output arc
    # The constraints give the slice instances a derate of 1.0 only where they are timing views, so the slices'
    # own cells must keep 5% here. The arc's delay is read from the path report with the constraints' derates and
    # again with 1.0 set on that register alone, and the ratio of the two is its derate.
    proc arc_delay {pin delay} {
        with_output_to_variable text {report_checks -through $pin -path_delay $delay -format full -digits 4}
        foreach line [split $text \n] {
            if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s} $line -> increment time name] &&
                $name eq [get_full_name $pin]} {
                return $increment
            }
        }
        return ""
    }
    set probe ""
    foreach cell [lsort [lmap register [all_registers -cells] {get_full_name $register}]] {
        if {![string match [lindex $slices 0]/* $cell]} continue
        set output [get_pins -quiet $cell/QN]
        if {[llength $output] && [arc_delay $output max] ne ""} {
            set probe $cell
            break
        }
    }
    if {$probe eq ""} {
        error "no register of [lindex $slices 0] has a timed output"
    }
    foreach {kind delay wanted} {late max 1.05 early min 0.95} {
        set derated [arc_delay $output $delay]
        set_timing_derate -$kind -cell_delay 1.0 [get_cells $probe]
        set plain [arc_delay $output $delay]
        set_timing_derate -$kind -cell_delay $wanted [get_cells $probe]
        if {$derated eq "" || $plain eq "" || $plain <= 0} {
            error "the clock to output of $probe has no $kind delay"
        }
        set derate [expr {$derated / $plain}]
        puts "$prefix: slice cell derate $kind [format %.4f $derate] at $probe ([format %.2f $derated] of [format %.2f $plain] ps)"
        if {abs($derate - $wanted) > 0.002} {
            error "slice cell $probe takes a $kind derate of [format %.4f $derate], not $wanted"
        }
    }

    # Count the loaded nets without parasitics
    # Drivers of nets without loads, such as unused input ports and open carry outputs, are left out.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {![llength $driver]} {
            error "the unannotated driver $name names no pin or port"
        }
        set net [get_nets -of_objects $driver]
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        if {$loads > 0} {
            incr unannotated
            puts "$prefix: unannotated net [get_full_name $net]"
        }
    }

    if {"timing" in $::env(FLAT_REPORTS)} {
        # Report setup and hold over the whole design
        puts "flat-timing: timing at $corner"
        set setup_worst [sta::worst_slack -max]
        set hold_worst [sta::worst_slack -min]
        figure setup_wns [format %.2f [expr {min($setup_worst, 0)}]]
        figure setup_tns [format %.2f [sta::total_negative_slack -max]]
        figure setup_worst [format %.2f $setup_worst]
        figure hold_worst [format %.2f $hold_worst]
        figure hold_tns [format %.2f [sta::total_negative_slack -min]]
        figure unannotated_nets $unannotated ""
        report_paths setup max 20 $report_dir/setup.rpt {}
        report_paths hold min 20 $report_dir/hold.rpt {}

        # Report the paths that cross a slice boundary
        set boundary [get_pins [lmap slice $slices {string cat $slice /*}]]
        set crossing_setup [report_paths crossing-setup max 50 $report_dir/crossing_setup.rpt [list -through $boundary]]
        set crossing_hold [report_paths crossing-hold min 50 $report_dir/crossing_hold.rpt [list -through $boundary]]
        figure crossing_setup [format %.2f $crossing_setup]
        figure crossing_hold [format %.2f $crossing_hold]

        # Report hold between registers of the slices, which the slices' own sign-off also times
        set slice_clock_pins {}
        set slice_data_pins {}
        foreach pin [all_registers -clock_pins] {
            if {[string match u_slice*/* [get_full_name $pin]]} {
                lappend slice_clock_pins $pin
            }
        }
        foreach pin [all_registers -data_pins] {
            if {[string match u_slice*/* [get_full_name $pin]]} {
                lappend slice_data_pins $pin
            }
        }
        set slice_hold [report_paths slice-hold min 20 $report_dir/slice_hold.rpt \
                            [list -from $slice_clock_pins -to $slice_data_pins]]
        figure slice_hold [format %.2f $slice_hold]

        # Report the paths into and out of each register that a metal change made of a spare
        foreach cell [expr {[info exists ::env(FLAT_WATCH_CELLS)] ? $::env(FLAT_WATCH_CELLS) : {}}] {
            if {![llength [get_cells -quiet $cell]]} {
                lappend failures "the changed register $cell is missing"
                continue
            }
            foreach {kind side through} {setup-into max -to hold-into min -to setup-out max -from hold-out min -from} {
                set pin [expr {$through eq "-to" ? "D" : "CLK"}]
                set slack [report_paths $kind-$cell $side 1 $report_dir/${kind}_$cell.rpt [list $through [get_pins $cell/$pin]]]
                check_slack "$kind slack of $cell at $corner" $slack
            }
        }

        check_slack "setup slack at $corner" $setup_worst
        check_slack "hold slack at $corner" $hold_worst
        if {$unannotated > 0} {
            lappend failures "$unannotated loaded nets have no parasitics"
        }
    }

    if {"shift" in $::env(FLAT_REPORTS)} {
        # Check that the constraints are the shift mode's
        # The shift mode holds test_mode high, and every slice must see it so through the top's buffers. A slice
        # pin is hierarchical here, so the value is read on the leaf pins of its net.
        if {$::env(SIGNOFF_MODE) ne "shift"} {
            error "the shift reports need SIGNOFF_MODE shift, not $::env(SIGNOFF_MODE)"
        }
        set held 0
        foreach slice $slices {
            set values {}
            foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $slice/test_mode]]] {
                if {![get_property $pin is_hierarchical]} {
                    dict set values [sta::pin_sim_logic_value $pin] 1
                }
            }
            if {[dict keys $values] eq "1"} {
                incr held
            }
        }
        puts "flat-shift: shift timing at $corner, clk period [format %.0f [get_property [get_clocks clk] period]] ps,\
              test_mode at 1 on $held of [llength $slices] slices"
        if {$held != [llength $slices]} {
            lappend failures "test_mode reads 1 on $held of [llength $slices] slices"
        }

        # Report setup and hold over the whole design
        set setup_worst [sta::worst_slack -max]
        set hold_worst [sta::worst_slack -min]
        figure setup_worst [format %.2f $setup_worst]
        figure setup_tns [format %.2f [sta::total_negative_slack -max]]
        figure hold_worst [format %.2f $hold_worst]
        figure hold_tns [format %.2f [sta::total_negative_slack -min]]
        figure unannotated_nets $unannotated ""
        report_paths setup max 20 $report_dir/setup.rpt {}
        report_paths hold min 20 $report_dir/hold.rpt {}
        check_slack "setup slack at $corner" $setup_worst
        check_slack "hold slack at $corner" $hold_worst
        if {$unannotated > 0} {
            lappend failures "$unannotated loaded nets have no parasitics"
        }

        # Time the paths across the slice pins, by group
        # The scan enable runs from the top's scan_en to every slice, and each scan input and output is a link of
        # a chain, to or from a lockup latch or port of the top or another chain of the same slice. The data pins
        # carry the capture paths at the shift clock.
        set scan_enables [get_pins [lmap slice $slices {string cat $slice /scan_en}]]
        set scan_inputs [get_pins [lmap slice $slices {string cat $slice {/scan_in[*]}}]]
        set scan_outputs [get_pins [lmap slice $slices {string cat $slice {/scan_out[*]}}]]
        set data_pins {}
        foreach pin [get_pins [lmap slice $slices {string cat $slice /*}]] {
            if {![regexp {/(scan_en|scan_in\[\d+\]|scan_out\[\d+\]|test_mode|clk)$} [get_full_name $pin]]} {
                lappend data_pins $pin
            }
        }
        puts "flat-shift: slice pins [llength $scan_enables] scan enables, [llength $scan_inputs] scan inputs,\
              [llength $scan_outputs] scan outputs, [llength $data_pins] others"
        time_crossing scan_enable $scan_enables 1
        time_crossing scan_input $scan_inputs 1
        time_crossing scan_output $scan_outputs 1
        time_crossing data $data_pins 0
        report_paths crossing-setup max 50 $report_dir/crossing_setup.rpt \
            [list -through [concat $scan_enables $scan_inputs $scan_outputs]]
        report_paths crossing-hold min 50 $report_dir/crossing_hold.rpt \
            [list -through [concat $scan_enables $scan_inputs $scan_outputs]]
    }

    # Give the verdict of this corner
    if {"timing" in $::env(FLAT_REPORTS) || "shift" in $::env(FLAT_REPORTS)} {
        foreach failure $failures {
            puts "$prefix: FAIL $failure"
        }
        if {![llength $failures]} {
            puts "$prefix: $corner PASS"
        }
    }

    # Measure the clock insertion in the same session
    set insertion_failed 0
    if {"insertion" in $::env(FLAT_REPORTS)} {
        source $::env(CLOCK_INSERTION_SCRIPT)
    }
} message]} {
    puts "$prefix: FAIL $message"
    exit 1
}
exit [expr {[llength $failures] || $insertion_failed}]
