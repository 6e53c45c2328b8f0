# Clock insertion at every sink

# Early and late latency of the rising clock edge at a clock pin, in ps, or nothing if the clock does not reach it
proc sink_latency {pin clock} {
    set rise [lindex [$clock waveform] 0]
    set found {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne [get_name $clock]} continue
            set time [expr {([$path arrival] - $rise) * 1e12}]
            if {[dict exists $found $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $side]]
            }
            dict set found $side $time
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        return {}
    }
    return [list [dict get $found min] [dict get $found max]]
}

# Read the caps and the skew limit
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set insertion_limits $::env(CLOCK_INSERTION_LIMITS_PS)
set insertion_problems {}
puts "clock-insertion: caps [join [lmap {name limit} $insertion_limits {string cat "$name $limit ps"}] {, }],\
      skew at most $skew_limit ps"
if {$unannotated > 0} {
    lappend insertion_problems "$unannotated loaded nets have no parasitics"
}

# Collect the flip-flop and macro clock pins of every clock
# A generated clock's registers also count as registers of its master, so each sink joins the domain of the clock
# whose rising edge reaches it.
set sinks {}
foreach {name limit} $insertion_limits {
    set clock [get_clocks $name]
    if {![llength $clock] || ![$clock is_propagated]} {
        error "clock $name is missing or not propagated"
    }
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        dict set sinks [get_full_name $pin] $pin
    }
}
set macro_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == fakeram7_128x64"] -filter "name == clk"]
puts "clock-insertion: macro clock pins [llength $macro_pins]"
if {![llength $macro_pins]} {
    lappend insertion_problems "the design holds no macro clock pin"
}
foreach pin $macro_pins {
    dict set sinks [get_full_name $pin] $pin
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

# Measure the latency at each sink, early and late with derates
set latencies {}
dict for {label pin} $sinks {
    set reached 0
    foreach {name limit} $insertion_limits {
        set latency [sink_latency $pin [get_clocks $name]]
        if {[llength $latency]} {
            dict lappend latencies $name [list $label {*}$latency]
            incr reached
        }
    }
    if {!$reached} {
        lappend insertion_problems "no clock reaches $label on a rising edge"
    } elseif {$reached > 1} {
        puts "clock-insertion: $label is reached by $reached clocks"
    }
}

# Sum up each domain
foreach {name limit} $insertion_limits {
    if {![dict exists $latencies $name]} {
        lappend insertion_problems "$name reaches no sink"
        continue
    }
    set early {}
    set late {}
    set middle {}
    set macro_early {}
    set macro_late {}
    foreach sink [dict get $latencies $name] {
        lassign $sink label least most
        lappend early $least
        lappend late $most
        lappend middle [expr {($least + $most) / 2}]
        if {$label in $macro_names} {
            lappend macro_early $least
            lappend macro_late $most
        }
    }
    set count [llength $middle]
    puts "clock-insertion: ${name}_${corner}_sinks $count"
    puts "clock-insertion: ${name}_${corner}_macro_pins [llength $macro_early]"
    if {[llength $macro_early]} {
        puts "clock-insertion: ${name}_${corner}_macro_min_ps [format %.1f [tcl::mathfunc::min {*}$macro_early]]"
        puts "clock-insertion: ${name}_${corner}_macro_max_ps [format %.1f [tcl::mathfunc::max {*}$macro_late]]"
    }

    # Report the range, the mean and the skew of the domain
    # The caps hold against the latest late arrival. The skew is the spread of the arrivals without derates, as
    # the tree builds it. The spread of the latest late arrival against the earliest early one counts the derates
    # twice, since timing analysis already applies them on each path, and is held to the same limit.
    set least [tcl::mathfunc::min {*}$early]
    set most [tcl::mathfunc::max {*}$late]
    set labels [lmap sink [dict get $latencies $name] {lindex $sink 0}]
    puts "clock-insertion: $name earliest at [lindex $labels [lsearch -exact -real $early $least]]"
    puts "clock-insertion: $name latest at [lindex $labels [lsearch -exact -real $late $most]]"
    set mean [expr {[tcl::mathop::+ {*}$middle] / $count}]
    set derated_spread [expr {$most - $least}]
    set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    puts "clock-insertion: ${name}_${corner}_min_ps [format %.1f $least]"
    puts "clock-insertion: ${name}_${corner}_max_ps [format %.1f $most]"
    puts "clock-insertion: ${name}_${corner}_mean_ps [format %.1f $mean]"
    puts "clock-insertion: ${name}_${corner}_skew_ps [format %.1f $skew]"
    puts "clock-insertion: ${name}_${corner}_spread_with_derates_ps [format %.1f $derated_spread]"
    if {$most > $limit} {
        lappend insertion_problems "$name insertion at $corner reaches [format %.1f $most] ps, over the $limit ps cap"
    }
    if {$skew > $skew_limit} {
        lappend insertion_problems "$name skew at $corner is [format %.1f $skew] ps, over the $skew_limit ps limit"
    }
    if {$derated_spread > $skew_limit} {
        lappend insertion_problems "$name spread with derates at $corner is [format %.1f $derated_spread] ps, over the\
                                    $skew_limit ps limit"
    }
}

# Give the verdict of this corner
foreach problem $insertion_problems {
    puts "clock-insertion: FAIL $problem"
}
if {[llength $insertion_problems]} {
    set insertion_failed 1
} else {
    puts "clock-insertion: $corner PASS"
}
