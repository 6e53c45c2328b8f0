# Block clock pin levelling

# Every slice holds the same tree, so its registers stand level with the other slices' only when they are reached
# at one time. The tree builder leaves the eight clock pins about 20 ps apart, and a pin's slew moves the slice's
# own tree by up to 10 ps more, so the pins are levelled on the arrival at the slice's latest register: the pin's
# late arrival and the view's max_clock_tree_path at the pin's slew. Each pin's leaf buffer is sized so that every
# slice arrives with the one that is latest at its fastest leaf, and no earlier than the top's latest register,
# which keeps the top's registers inside the span of the slices' registers. After the tree a delay buffer goes
# beside a pin where sizing falls short. The arrivals are taken late at the slow corner, on the parasitics that
# the stage has estimated.

# Latest arrival of the rising clock at a pin, in ps
proc late_arrival {pin_name} {
    set latest ""
    set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "block clocks: no clock arrival at $pin_name"
    }
    return [expr {$latest * 1e12}]
}

# Read the rising max_clock_tree_path of the slow block view, against the clock pin's slew in ps
# The view's tree arcs already carry its late derate.
proc read_tree_table {} {
    set view [format [lindex $::env(BLOCK_LIBS) 0] slow]
    set handle [open $view]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> \
              template values]} {
        error "block clocks: $view has no rising max_clock_tree_path"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\("([^"]*)"\)} \
                     $template]
    if {![regexp $pattern $text -> index]} {
        error "block clocks: $view has no slew index for $template"
    }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
        error "block clocks: the tree table of $view has [llength $delays] values for [llength $slews] slews"
    }
    set ::tree_table [lmap slew $slews delay $delays {list $slew $delay}]
    puts "block clocks: slice tree from [lindex $delays 0] to [lindex $delays end] ps over slews of\
          [lindex $slews 0] to [lindex $slews end] ps"
}

# Latest arrival at a block's registers behind its clock pin, in ps
proc register_arrival {pin_name} {
    set pin [get_pins $pin_name]
    set slew [expr {max([get_property $pin slew_max_rise], 0.0)}]
    set points $::tree_table
    set tree [lindex $points end 1]
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low low_slew low_delay
        lassign $high high_slew high_delay
        if {$slew <= $high_slew} {
            set tree [expr {$low_delay + ($high_delay - $low_delay) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
            break
        }
    }
    return [expr {[late_arrival $pin_name] + $tree}]
}

# Latest arrival at the top's own registers of one clock, in ps
proc top_register_latest {clock_name} {
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
        set latest [expr {max($latest, [late_arrival [get_full_name $pin]])}]
    }
    return $latest
}

# Arrival at a pin with one instance swapped to another master
proc try_master {inst_name master pin_name} {
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
    return [register_arrival $pin_name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc level_block_clocks {allow_delay} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaf_masters $::env(CTS_BLOCK_LEAF_BUFFERS)
    set delay_masters $::env(CTS_BLOCK_DELAY_BUFFERS)
    set tolerance $::env(CTS_BLOCK_TOLERANCE)
    read_tree_table

    # Find the buffer that drives each block's clock pin alone
    set leaves {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "block clocks: block [$inst getName] has no clock"
        }
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2} {
            error "block clocks: block [$inst getName] has no buffer of its own on [$net getName]"
        }
        dict set leaves "[$inst getName]/clk" [[$driver getInst] getName]
    }

    # Find each pin's fastest leaf, and aim every pin at the slowest of those
    set target ""
    dict for {pin leaf} $leaves {
        set original [get_property [get_cells $leaf] ref_name]
        set fastest ""
        foreach master $leaf_masters {
            set arrival [try_master $leaf $master $pin]
            if {$fastest eq "" || $arrival < $fastest} {
                set fastest $arrival
            }
        }
        replace_cell [get_cells $leaf] [lindex [get_lib_cells */$original] 0]
        puts "block clocks: $pin registers at [format %.1f [register_arrival $pin]] ps behind $original, at best\
              [format %.1f $fastest] ps"
        if {$target eq "" || $fastest > $target} {
            set target $fastest
        }
    }
    set top_latest [top_register_latest clk]
    puts "block clocks: slices' registers aimed at [format %.1f $target] ps, the top's latest register at\
          [format %.1f $top_latest] ps"
    set target [expr {max($target, $top_latest)}]

    # Size each leaf to the aim
    set delay_index 0
    set spread {}
    dict for {pin leaf} $leaves {
        set best ""
        set best_miss inf
        foreach master $leaf_masters {
            set miss [expr {abs([try_master $leaf $master $pin] - $target)}]
            if {$miss < $best_miss} {
                set best $master
                set best_miss $miss
            }
        }
        replace_cell [get_cells $leaf] [lindex [get_lib_cells */$best] 0]

        # Put a delay buffer beside the pin where the slowest leaf still misses the aim
        # The buffer stays only where it comes closer to the aim than the leaf alone.
        if {$allow_delay && $best_miss > $tolerance} {
            set block_iterm [[$block findInst [lindex [split $pin /] 0]] findITerm clk]
            set leaf_net [$block_iterm getNet]
            lassign [$block_iterm getAvgXY] found x y
            set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 3.0}]]
            insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins [get_pins $pin] -location $location \
                -buffer_name clkbuf_block_$delay_index -net_name clknet_block_$delay_index
            incr delay_index
            set delay [[driver_of [$block_iterm getNet]] getInst]
            estimate_parasitics -placement
            set delay_best ""
            set delay_miss inf
            foreach master $delay_masters {
                foreach leaf_master $leaf_masters {
                    replace_cell [get_cells $leaf] [lindex [get_lib_cells */$leaf_master] 0]
                    set miss [expr {abs([try_master [$delay getName] $master $pin] - $target)}]
                    if {$miss < $delay_miss} {
                        set delay_best [list $master $leaf_master]
                        set delay_miss $miss
                    }
                }
            }
            if {$delay_miss < $best_miss - 1.0} {
                replace_cell [get_cells [$delay getName]] [lindex [get_lib_cells */[lindex $delay_best 0]] 0]
                replace_cell [get_cells $leaf] [lindex [get_lib_cells */[lindex $delay_best 1]] 0]
                set best "[lindex $delay_best 1], [$delay getName] [lindex $delay_best 0]"
            } else {
                set delay_net [$block_iterm getNet]
                $block_iterm disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
                $block_iterm connect $leaf_net
                replace_cell [get_cells $leaf] [lindex [get_lib_cells */$best] 0]
                estimate_parasitics -placement
            }
        }
        set arrival [register_arrival $pin]
        lappend spread $arrival
        puts "block clocks: $pin registers at [format %.1f $arrival] ps behind $best"
    }
    puts "block clocks: slices' registers from [format %.1f [tcl::mathfunc::min {*}$spread]] to\
          [format %.1f [tcl::mathfunc::max {*}$spread]] ps"
}

# Trim the clock pins on the routed design by the leaf buffers' threshold
# A leaf of the same size in the other threshold keeps its footprint and pins, so the routing stands as it is.
# Of the two thresholds of each leaf, the mix that leaves the smallest spread of the pins is kept.
proc trim_block_clocks {} {
    set block [ord::get_db_block]
    read_tree_table
    set pins {}
    set choices {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm clk] getNet]
        set leaf [[driver_of $net] getInst]
        set pin "[$inst getName]/clk"
        set master [[$leaf getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavor]} {
            error "block clocks: leaf [$leaf getName] of $pin is $master, with no threshold twin"
        }
        set options {}
        foreach twin [list ${stem}L ${stem}SL] {
            $leaf swapMaster [[ord::get_db] findMaster $twin]
            lappend options [list $twin [register_arrival $pin]]
        }
        $leaf swapMaster [[ord::get_db] findMaster $master]
        lappend pins [list $pin $leaf $options]
        puts "block clocks: $pin [join [lmap option $options {format "%s %.1f ps" {*}$option}] {, }]"
    }

    # Try every mix of thresholds
    set count [llength $pins]
    set best_spread inf
    set best_mix 0
    for {set mix 0} {$mix < (1 << $count)} {incr mix} {
        set arrivals {}
        for {set index 0} {$index < $count} {incr index} {
            lappend arrivals [lindex [lindex [lindex $pins $index] 2] [expr {($mix >> $index) & 1}] 1]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        if {$spread < $best_spread - 0.05} {
            set best_spread $spread
            set best_mix $mix
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $pins $index] pin leaf options
        set twin [lindex [lindex $options [expr {($best_mix >> $index) & 1}]] 0]
        $leaf swapMaster [[ord::get_db] findMaster $twin]
        puts "block clocks: $pin registers at [format %.1f [register_arrival $pin]] ps behind $twin"
    }
    puts "block clocks: slices' registers within [format %.1f $best_spread] ps after the trim"
}
