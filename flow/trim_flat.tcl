# Block clock trim, timed flat

# The slices' timing views give each slice's registers about 5 ps more spread than the slice's own layout, which
# is as much as the trim has to share out, so the trim times the top with every slice as its routed netlist. The
# session reads the buffers that serve each slice's clock pin alone, tries every mix of their thresholds, and
# writes the mix that leaves the smallest span from the earliest early arrival to the latest late one, over the
# top's registers and every slice's, at the slow corner with derates. Among equal spans it keeps the one with the
# least insertion.
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# Read the cells and the macro at the slow corner
foreach vt {L SL} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Link the top with every slice as its netlist, and read each level's parasitics
read_verilog $::env(SLICE_NETLIST)
read_verilog $results/final/final.v
link_design kru_top
read_spef $results/final/final.spef
set slices {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "kru_slice"} {
        read_spef -path [get_full_name $cell] $::env(SLICE_SPEF)
        lappend slices [get_full_name $cell]
    }
}
puts "clock trim: slices [join [lsort $slices] {, }]"

# Read the constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Earliest and latest arrival of clk over a list of clock pins, with derates, in ps
proc clock_span {pins} {
    set early inf
    set late -inf
    foreach pin $pins {
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
                set arrival [expr {[$path arrival] * 1e12}]
                if {$side eq "min"} {
                    set early [expr {min($early, $arrival)}]
                } else {
                    set late [expr {max($late, $arrival)}]
                }
            }
            $paths finish
        }
    }
    if {$early == inf || $late == -inf} {
        error "clock trim: clk reaches none of [llength $pins] clock pins"
    }
    return [list $early $late]
}

# Sort the flip-flop and macro clock pins of clk by slice
set groups {}
set sinks [concat [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] \
               [get_pins -of_objects [get_cells -hier -filter "ref_name == fakeram7_128x64"] -filter "name == clk"]]
foreach pin $sinks {
    set group top
    regexp {^(u_slice\d+)/} [get_full_name $pin] -> group
    dict lappend groups $group $pin
}

# Read each slice's own buffers and the shared buffer above them
# A pin with two buffers of its own shares the one above them with a neighbour and with some of the top's
# registers, and that buffer's threshold is tried too, since two buffers alone step too coarsely.
set handle [open $results/final/clock_chains.tsv]
set chains [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set parents {}
foreach line $chains {
    lassign [split $line \t] slice buffers parent
    if {[llength $buffers] < 3 && $parent ne "" && $parent ni $parents} {
        lappend parents $parent
    }
}
puts "clock trim: shared buffers tried [join $parents {, }]"

# Give a list of cells the thresholds of one mix, by bit
proc set_thresholds {cells mix} {
    set masters {}
    for {set index 0} {$index < [llength $cells]} {incr index} {
        set cell [get_cells [lindex $cells $index]]
        regexp {^(.*_ASAP7_75t_)(L|SL)$} [get_property $cell ref_name] -> stem
        set master [expr {($mix >> $index) & 1 ? "${stem}SL" : "${stem}L"}]
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        lappend masters $master
    }
    return $masters
}

# Choose each slice's mix for one setting of the shared buffers
# Each early arrival is tried as the floor, and every slice takes its mix with the least late arrival above it.
proc choose_mixes {chains groups} {
    lassign [clock_span [dict get $groups top]] top_early top_late
    set pins {}
    foreach line $chains {
        lassign [split $line \t] slice buffers
        set options {}
        for {set mix 0} {$mix < (1 << [llength $buffers])} {incr mix} {
            set masters [set_thresholds $buffers $mix]
            lappend options [list {*}[clock_span [dict get $groups $slice]] $masters]
        }
        lappend pins [list $slice $buffers $options]
    }
    set best ""
    set floors [lsort -real -unique [concat {*}[lmap entry $pins {lmap option [lindex $entry 2] {lindex $option 0}}]]]
    foreach floor $floors {
        set picks {}
        set early $top_early
        set late $top_late
        foreach entry $pins {
            set pick ""
            foreach option [lindex $entry 2] {
                if {[lindex $option 0] < $floor} continue
                if {$pick eq "" || [lindex $option 1] < [lindex $pick 1]} {
                    set pick $option
                }
            }
            if {$pick eq ""} break
            lappend picks $pick
            set early [expr {min($early, [lindex $pick 0])}]
            set late [expr {max($late, [lindex $pick 1])}]
        }
        if {[llength $picks] != [llength $pins]} continue
        set span [expr {$late - $early}]
        if {$best eq "" || $span < [lindex $best 0] - 0.05 || ($span < [lindex $best 0] + 0.05 && $late < [lindex $best 1])} {
            set best [list $span $early $late $picks $top_early $top_late]
        }
    }
    return [list $best $pins]
}

# Try every setting of the shared buffers
set best ""
for {set setting 0} {$setting < (1 << [llength $parents])} {incr setting} {
    set parent_masters [set_thresholds $parents $setting]
    lassign [choose_mixes $chains $groups] choice pins
    puts "clock trim: shared buffers [join $parent_masters {, }], top's registers from\
          [format %.1f [lindex $choice 4]] to [format %.1f [lindex $choice 5]] ps, a span of\
          [format %.1f [lindex $choice 0]] ps"
    if {$best eq "" || [lindex $choice 0] < [lindex $best 0 0] - 0.05 ||
        ([lindex $choice 0] < [lindex $best 0 0] + 0.05 && [lindex $choice 2] < [lindex $best 0 2])} {
        set best [list $choice $pins $parent_masters]
    }
}
lassign $best choice pins parent_masters

# Write the chosen masters
set handle [open $results/final/clock_trim.tsv w]
foreach parent $parents master $parent_masters {
    puts $handle "$parent\t$master"
}
foreach entry $pins pick [lindex $choice 3] {
    lassign $entry slice buffers
    lassign $pick early late masters
    foreach buffer $buffers master $masters {
        puts $handle "$buffer\t$master"
    }
    puts "clock trim: $slice registers from [format %.1f $early] to [format %.1f $late] ps behind [join $masters {, }]"
}
close $handle
lassign $choice span early late
puts "clock trim: shared buffers [join $parent_masters {, }]"
puts "clock trim: clk registers from [format %.1f $early] to [format %.1f $late] ps, a span of [format %.1f $span] ps\
      with derates"
