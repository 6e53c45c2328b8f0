# Path groups of a routed level

set level $::env(GRADE_LEVEL)
set corner $::env(LIB_CORNER)
set report_dir $::env(REPORT_DIR)
set slice_groups {lane_math product_aligner segment_update read_path slice_control}
set top_groups {load_spine store_spine merge carry_resolution finisher return_queue axi4_lite command_decode
                level_crossing other_top}
set failures {}
set started [clock seconds]

proc say {text} {
    puts "grade-paths: $::level $::corner $text"
}

# Instance of a pin, or nothing for a port
proc unit_of {name} {
    set slash [string last / $name]
    return [expr {$slash < 0 ? "" : [string range $name 0 $slash-1]}]
}

# Group of a path inside one slice, by slice-relative names
# A path that leaves a macro's read port belongs to the read path. Others go by the endpoint's instance, or by the
# startpoint's where the endpoint is an output port.
proc slice_group {start_unit end_unit} {
    if {[dict exists $::macros $start_unit]} {
        return read_path
    }
    set unit [expr {$end_unit ne "" ? $end_unit : $start_unit}]
    if {[string match *.u_math.u_align.* $unit]} {
        return product_aligner
    } elseif {[string match *.u_math.* $unit]} {
        return lane_math
    } elseif {[string match u_acc.live_* $unit]} {
        return segment_update
    }
    return slice_control
}

# Group of a path of the top outside the slices
# The merge resolves the slices' carries in its own registers, so the carry registers of every merge adder form a
# group of their own and the merge keeps the sums, beat count and flags.
proc top_group {start_unit end_unit} {
    set unit [expr {$end_unit ne "" ? $end_unit : $start_unit}]
    switch -glob -- $unit {
        u_load_band.* { return load_spine }
        u_store_band.* { return store_spine }
        u_merge.* { return [expr {[string match *carry* $unit] ? "carry_resolution" : "merge"}] }
        u_finisher.* { return finisher }
        u_ret_queue.* { return return_queue }
        u_axil_regs.* { return axi4_lite }
        u_cmd.* { return command_decode }
    }
    return other_top
}

# Group of a path end at this level
# A path from a register of the level to a scan output joins the level's last group, whatever register of the chain
# drives it. A path between two slices of the flat top, which only the scan chains could make, counts as a level
# crossing.
proc path_group {end} {
    set start_unit [unit_of [get_full_name [$end startpoint]]]
    set end_name [get_full_name [$end endpoint]]
    set end_unit [unit_of $end_name]
    if {$::level eq "slice"} {
        if {[string match scan_out* $end_name]} {
            return slice_control
        }
        return [slice_group $start_unit $end_unit]
    }
    set start_slice [expr {[regexp {^(u_slice[0-7])(/|$)} $start_unit -> name] ? $name : ""}]
    set end_slice [expr {[regexp {^(u_slice[0-7])(/|$)} $end_unit -> name] ? $name : ""}]
    if {$::level eq "flat" && $start_slice ne "" && $start_slice eq $end_slice} {
        return [slice_group [string range $start_unit [string length $start_slice/] end] \
                    [string range $end_unit [string length $end_slice/] end]]
    }
    if {$start_slice ne "" || $end_slice ne ""} {
        return level_crossing
    }
    if {[string match scan_out* $end_name]} {
        return other_top
    }
    return [top_group $start_unit $end_unit]
}

# Stage figures of one path from its full report
# Cells take every arc within an instance, the clock to output included. An input port's driver counts with its
# external delay.
proc path_figures {text start_name end_name setup} {
    set state head
    set launch {}
    set capture {}
    set external 0.0
    set external_at -1
    set network {}
    foreach line [split $text \n] {
        set rest [string trim $line]
        set numbers {}
        while {[regexp {^(-?\d+(?:\.\d+)?)\s+(.*)$} $rest -> number rest]} {
            lappend numbers $number
        }
        if {$rest eq "" || [regexp {^-+$} $rest]} continue
        set delay [expr {[llength $numbers] >= 2 ? [lindex $numbers end-1] : 0.0}]
        set time [lindex $numbers end]
        if {[regexp {^[\^v] (\S+) \(.*\)$} $rest -> pin]} {
            if {$state eq "launch"} {
                lappend launch [list $pin $delay $time]
            } elseif {$state eq "capture"} {
                lappend capture [list $pin $delay $time]
            } else {
                error "pin line outside a clock section: $line"
            }
            continue
        }
        regexp {^[\^v] (.*)$} $rest -> rest
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $rest]} {
            if {$state eq "head"} {
                set state launch
                set launch_edge $time
            } elseif {$state eq "between"} {
                set state capture
                set capture_edge $time
            } else {
                error "unexpected clock edge: $line"
            }
            continue
        }
        if {$state eq "head" || $state eq "tail"} {
            if {[regexp {^slack \((MET|VIOLATED)\)$} $rest]} {
                set slack $time
            }
            continue
        }
        switch -regexp -- $rest {
            {^clock source latency$} {}
            {^clock network delay \((propagated|ideal)\)$} {
                dict set network $state $delay
            }
            {^input external delay$} {
                set external $delay
                set external_at [llength $launch]
            }
            {^data arrival time$} {
                set arrival $time
                set state between
            }
            {^clock uncertainty$} {
                set uncertainty [expr {$setup ? -$delay : $delay}]
            }
            {^clock reconvergence pessimism$} {
                set crpr [expr {$setup ? $delay : -$delay}]
            }
            {^(library setup time|library hold time|output external delay|max_delay|min_delay)$} {
                set check_label [dict get {{library setup time} setup {library hold time} hold
                    {output external delay} {output delay} max_delay {max delay} min_delay {min delay}} $rest]
                set check [expr {$setup ? -$delay : $delay}]
            }
            {^data required time$} {
                set required $time
                set state tail
            }
            default {
                error "unparsed report line: $line"
            }
        }
    }
    foreach name {launch_edge capture_edge arrival required slack} {
        if {![info exists $name]} {
            error "the report of the path to $end_name has no [string map {_ { }} $name]"
        }
    }
    foreach name {uncertainty crpr check} {
        if {![info exists $name]} {
            set $name 0.0
        }
    }
    if {![info exists check_label]} {
        set check_label check
    }

    # Find the launching clock pin and the first stage of the data path
    set start_index [lsearch -exact -index 0 $launch $start_name]
    if {$start_index < 0 || [lindex $launch end 0] ne $end_name} {
        error "the report of the path from $start_name to $end_name does not show both ends"
    }
    if {$external_at >= 0} {
        set clock_index [expr {$external_at - 1}]
        set external [expr {$external + [lindex $launch $start_index 1]}]
        set first [expr {$start_index + 1}]
    } else {
        set clock_index [expr {$start_index - 1}]
        set first $start_index
    }
    if {[dict exists $network launch]} {
        set launch_latency [dict get $network launch]
    } elseif {$clock_index >= 0} {
        set launch_latency [expr {[lindex $launch $clock_index 2] - $launch_edge}]
    } else {
        set launch_latency 0.0
    }
    if {[dict exists $network capture]} {
        set capture_latency [dict get $network capture]
    } elseif {[llength $capture]} {
        set capture_latency [expr {[lindex $capture end 2] - $capture_edge}]
    } else {
        set capture_latency 0.0
    }

    # Split the data path into cell and wire arcs
    set cells 0.0
    set wires 0.0
    set stages 0
    for {set index $first} {$index < [llength $launch]} {incr index} {
        lassign [lindex $launch $index] pin delay
        set previous [lindex $launch $index-1 0]
        if {$index > 0 && [unit_of $pin] ne "" && [unit_of $pin] eq [unit_of $previous]} {
            set cells [expr {$cells + $delay}]
            incr stages
        } else {
            set wires [expr {$wires + $delay}]
        }
    }
    set data_start [expr {$launch_edge + $launch_latency + ($external_at >= 0 ? $external : 0.0)}]
    if {abs($cells + $wires - ($arrival - $data_start)) > 0.05} {
        error "the stages of the path to $end_name add up to [format %.3f [expr {$cells + $wires}]] ps, not\
               [format %.3f [expr {$arrival - $data_start}]] ps"
    }
    return [dict create launch $launch_latency capture $capture_latency external $external \
                pins [lmap stage [lrange $launch $first end] {lindex $stage 0}] \
                has_external [expr {$external_at >= 0}] crpr $crpr uncertainty $uncertainty check $check \
                check_label $check_label cells $cells wires $wires stages $stages slack $slack]
}

# Slack and failing endpoints of every group, and the worst path of each
proc check_paths {kind side detail} {
    global level corner report_dir groups failures timed_groups
    set setup [expr {$side eq "max"}]
    set started [clock milliseconds]

    # Keep the worst path of every endpoint
    # An endpoint can end paths of several path groups, such as a clock's and a reset bound's.
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set name [get_full_name [$end endpoint]]
        if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
            dict set worst $name $end
        }
    }

    # Sort the endpoints into the groups
    set counts [dict create]
    set failing [dict create]
    set worst_end [dict create]
    foreach group $groups {
        dict set counts $group 0
        dict set failing $group 0
    }
    dict for {name end} $worst {
        set group [path_group $end]
        if {![dict exists $counts $group]} {
            error "$name falls in no group of the $level level"
        }
        dict incr counts $group
        if {[$end slack] < 0} {
            dict incr failing $group
        }
        if {![dict exists $worst_end $group] || [$end slack] < [[dict get $worst_end $group] slack]} {
            dict set worst_end $group $end
        }
    }

    # Count the failing endpoints of the design apart from the groups
    set design {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
        if {[$end slack] < 0} {
            dict set design [get_full_name [$end endpoint]] 1
        }
    }
    set violations [sta::endpoint_violation_count $side]

    # Print a line for each group
    # The hold paths from the macros' read ports are nowhere an endpoint's worst, so the read path group gives their
    # worst slack beside its empty count.
    set total 0
    foreach group $groups {
        if {![dict get $counts $group]} {
            set text "$kind $group worst none, 0 failing endpoints, no endpoint has its worst path here"
            if {$group eq "read_path"} {
                set outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_128x64" *] \
                                 -filter "direction == output"]
                set read [find_timing_paths -path_delay $side -through $outputs]
                if {[llength $read]} {
                    set slack [sta::time_sta_ui [[lindex $read 0] slack]]
                    append text ", worst through the macro outputs [format %.1f $slack] ps"
                }
            }
            say $text
            continue
        }
        dict incr timed_groups $group
        set slack [sta::time_sta_ui [[dict get $worst_end $group] slack]]
        say "$kind $group worst [format %.1f $slack] ps, [dict get $failing $group] failing endpoints"
        incr total [dict get $failing $group]
    }
    say "$kind total [format %.1f [sta::worst_slack -$side]] ps worst, $total failing endpoints in the groups,\
         [dict size $design] in the design ($violations by the timer), [dict size $worst] endpoints timed,\
         [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
    if {$total != [dict size $design] || $total != $violations} {
        lappend failures "$kind groups hold $total failing endpoints, the design [dict size $design]\
                          ($violations by the timer)"
    }
    if {!$detail} {
        return
    }

    # Read the worst path of each group stage by stage, and keep its full report
    foreach group $groups {
        if {![dict exists $worst_end $group]} continue
        set end [dict get $worst_end $group]
        set start [$end startpoint]
        set start_name [get_full_name $start]
        set end_name [get_full_name [$end endpoint]]
        set through [expr {[unit_of $start_name] eq "" ? "-from" : "-through"}]
        with_output_to_variable text {
            report_checks -path_delay $side $through $start -to [$end endpoint] -path_group [$end path_group_name] \
                -format full_clock_expanded -fields {input_pins slew capacitance fanout} -digits 3
        }
        set report $report_dir/${level}_${corner}_${kind}_$group.rpt
        set file [open $report w]
        puts $file $text
        close $file
        set figures [path_figures $text $start_name $end_name $setup]
        set slack [sta::time_sta_ui [$end slack]]
        if {abs([dict get $figures slack] - $slack) > 0.01} {
            error "the report of the path to $end_name gives a slack of [dict get $figures slack] ps, not $slack ps"
        }
        dict with figures {
            set launch_text "launch [format %.1f $launch] ps"
            if {$has_external} {
                append launch_text " + input delay [format %.1f $external] ps"
            }
            say "$kind $group path $launch_text, capture [format %.1f $capture] ps,\
                 skew [format %.1f [expr {$launch - $capture}]] ps, CRPR [format %.1f $crpr] ps,\
                 uncertainty [format %.1f $uncertainty] ps, $check_label [format %.1f $check] ps,\
                 cells [format %.1f $cells] ps in $stages [expr {$stages == 1 ? "stage" : "stages"}],\
                 wires [format %.1f $wires] ps"
        }
        set note ""
        if {[regexp {^(u_slice[0-7])/} $start_name -> slice] && [string match $slice/* $end_name]} {
            foreach pin [dict get $figures pins] {
                if {![string match $slice/* $pin]} {
                    set note " through the top"
                    break
                }
            }
        }
        say "$kind $group path from $start_name to $end_name$note, report [file tail $report]"
    }
}

if {[catch {
    if {$level ni {slice top flat}} {
        error "GRADE_LEVEL must be slice, top or flat, not $level"
    }
    if {$corner ni {SS FF}} {
        error "LIB_CORNER must be SS or FF, not $corner"
    }
    set inputs {NETLIST SPEF_FILE SDC_FILE}
    if {$level eq "top"} {
        lappend inputs VIEW_LIB
    } elseif {$level eq "flat"} {
        lappend inputs SLICE_NETLIST SLICE_SPEF
    }
    foreach name $inputs {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            error "$name [expr {[info exists ::env($name)] ? $::env($name) : {}}] is missing"
        }
    }
    file mkdir $report_dir
    set_thread_count $::env(NUM_CORES)
    set groups [dict get [list slice $slice_groups top $top_groups flat [concat $slice_groups $top_groups]] $level]
    say "netlist $::env(NETLIST), parasitics $::env(SPEF_FILE)"
    if {$level eq "top"} {
        say "slice view $::env(VIEW_LIB)"
    } elseif {$level eq "flat"} {
        say "slice netlist $::env(SLICE_NETLIST), slice parasitics $::env(SLICE_SPEF)"
    }

    # Read the cells and the macro at this corner alone
    set platform $::env(PLATFORM_DIR)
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
    if {$level eq "top"} {
        lappend libs $::env(VIEW_LIB)
    }
    foreach lib $libs {
        read_liberty $lib
    }

    # Check that every cell of the netlists has a timing view at this corner
    # No LEF is read, so a cell without a view would be linked as an empty box and its paths would go untimed,
    # which only fill and tap cells may be.
    set netlists [expr {$level eq "flat" ? [list $::env(SLICE_NETLIST) $::env(NETLIST)] : [list $::env(NETLIST)]}]
    set masters {}
    foreach netlist $netlists {
        set file [open $netlist]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s+([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(} $line -> master]} {
                dict set masters $master 1
            }
        }
        close $file
    }
    foreach master [dict keys $masters] {
        if {($master ne "kru_slice" || $level ne "flat") && ![string match FILLER* $master] &&
            ![string match TAPCELL* $master] && ![llength [get_lib_cells -quiet */$master]]} {
            error "cell $master has no timing view at $corner"
        }
    }

    # Link the level
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design [expr {$level eq "slice" ? "kru_slice" : "kru_top"}]
    if {$level ne "slice"} {
        set slices [lsort [lmap cell [get_cells -filter "ref_name == kru_slice" *] {get_full_name $cell}]]
        if {$slices ne [lsort $::env(SLICE_INSTANCES)]} {
            error "the top holds the slices {$slices}, not {$::env(SLICE_INSTANCES)}"
        }
        foreach slice $slices {
            if {$level eq "flat" && ![get_property [get_cells $slice] is_hierarchical]} {
                error "$slice is linked without the slice netlist"
            } elseif {$level eq "top" && [get_property [get_cells $slice] is_hierarchical]} {
                error "$slice is linked as a netlist, not as the view"
            }
        }
    }
    set macros [dict create]
    foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_128x64" *] {
        set name [get_full_name $cell]
        regsub {^u_slice[0-7]/} $name {} name
        dict set macros $name 1
    }
    if {$level ne "top" && [dict size $macros] != 8} {
        error "found [dict size $macros] macro instances in the slice, not 8"
    }

    # Read the parasitics, the slice's under each instance of the flat top
    read_spef $::env(SPEF_FILE)
    if {$level eq "flat"} {
        foreach slice $slices {
            read_spef -path $slice $::env(SLICE_SPEF)
        }
    }

    # Read the constraints behind the clock tree
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Derate the macros as the slice constraints do
    # The macro has a typical view only, so it takes 10% of derate in place of 5% on its delays and its checks, and
    # the top's constraints do not name it because the slices hide it there.
    if {$level ne "top"} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
        set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
        set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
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
            say "unannotated net [get_full_name $net]"
        }
    }
    if {$unannotated > 0} {
        error "$unannotated loaded nets have no parasitics"
    }
    say "linked, [llength [get_cells -hierarchical *]] cells, [dict size $masters] cell types,\
         [expr {[clock seconds] - $started}] s"

    # Time the corner's own check in full and the other one briefly
    set timed_groups [dict create]
    if {$corner eq "SS"} {
        check_paths setup max 1
        check_paths hold min 0
    } else {
        check_paths hold min 1
        check_paths setup max 0
    }
    foreach group $groups {
        if {![dict exists $timed_groups $group]} {
            lappend failures "group $group has no timed endpoint at setup or hold"
        }
    }
} message]} {
    say "FAIL $message"
    exit 1
}

foreach failure $failures {
    say "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
say "done in [expr {[clock seconds] - $started}] s"
