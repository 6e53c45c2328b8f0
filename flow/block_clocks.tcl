# Block clock pin levelling

# Every slice holds the same tree, so its registers stand level with the other slices' only when they are reached
# at one time. The tree builder leaves the eight clock pins about 20 ps apart, and a pin's slew moves the slice's
# own tree by up to 10 ps more, so the pins are levelled on the arrival at the slice's latest register: the pin's
# late arrival and the view's max_clock_tree_path at the pin's slew. Each pin's leaf buffer is sized so that every
# slice arrives with the one that is latest at its fastest leaf, and CTS_BLOCK_MARGIN after the top's latest
# register (a negative margin sets them before it). After the tree a delay buffer goes beside each pin that the leaf
# leaves more than CTS_BLOCK_TOLERANCE early, and is sized with the leaf, in either threshold, to the aim. The
# arrivals are taken late at the slow corner, on the parasitics that the stage has estimated.
#
# Each slice's registers and the top's own both spread over 75 to 85 ps with derates, so for the whole clock to
# stay within 100 ps the slices must end within a few ps of the top's latest register. The trim on the routed
# design (flow/trim_flat.tcl) then mixes the thresholds of each pin's own buffers, and of the
# shared buffer above a pin with two, until the span is smallest.

# Latest arrival of the rising clock at a pin at the slow corner, in ps
proc late_arrival {pin_name} {
    set latest ""
    set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp { (fast|typical) } [$path tag]]} continue
        set arrival [$path arrival]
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

# Read a rising clock tree path table of the slow block view, against the clock pin's slew in ps
# The view's tree arcs already carry its derates, late on the max table and early on the min one.
proc read_view_table {kind} {
    set view [format [lindex $::env(BLOCK_LIBS) 0] slow]
    set handle [open $view]
    set text [read $handle]
    close $handle
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
        error "block clocks: $view has no rising ${kind}_clock_tree_path"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\("([^"]*)"\)} \
                     $template]
    if {![regexp $pattern $text -> index]} {
        error "block clocks: $view has no slew index for $template"
    }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
        error "block clocks: the $kind tree table of $view has [llength $delays] values for [llength $slews] slews"
    }
    puts "block clocks: slice $kind tree from [lindex $delays 0] to [lindex $delays end] ps over slews of\
          [lindex $slews 0] to [lindex $slews end] ps"
    return [lmap slew $slews delay $delays {list $slew $delay}]
}

proc read_tree_table {} {
    set ::tree_table [read_view_table max]
}

# Delay of a tree table at a slew, by linear interpolation
proc tree_delay {points slew} {
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low low_slew low_delay
        lassign $high high_slew high_delay
        if {$slew <= $high_slew} {
            return [expr {$low_delay + ($high_delay - $low_delay) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
        }
    }
    return [lindex $points end 1]
}

# Latest arrival at a block's registers behind its clock pin, in ps
proc register_arrival {pin_name} {
    set slew [expr {max([get_property [get_pins $pin_name] slew_max_rise], 0.0)}]
    return [expr {[late_arrival $pin_name] + [tree_delay $::tree_table $slew]}]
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
    set margin $::env(CTS_BLOCK_MARGIN)
    puts "block clocks: slices' registers aimed at [format %.1f $target] ps, the top's latest register at\
          [format %.1f $top_latest] ps, margin $margin ps"
    set target [expr {max($target, $top_latest + $margin)}]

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

        # Put a delay buffer beside a pin that the leaf alone leaves early, and size it with the leaf to the aim
        # A delay buffer adds some 20 ps even at its fastest, so a pin that the leaf brings within a few ps of the
        # aim keeps the leaf alone: where the top's registers end early, every delay buffer would set its slice
        # after them by that much. The pin then has one or two buffers of its own, whose thresholds the trim on the
        # routed design can mix.
        set early [expr {$target - [register_arrival $pin]}]
        if {$allow_delay && $early > $::env(CTS_BLOCK_TOLERANCE)} {
            set block_iterm [[$block findInst [lindex [split $pin /] 0]] findITerm clk]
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
            replace_cell [get_cells [$delay getName]] [lindex [get_lib_cells */[lindex $delay_best 0]] 0]
            replace_cell [get_cells $leaf] [lindex [get_lib_cells */[lindex $delay_best 1]] 0]
            set best "[lindex $delay_best 1], [$delay getName] [lindex $delay_best 0]"
        }
        set arrival [register_arrival $pin]
        lappend spread $arrival
        puts "block clocks: $pin registers at [format %.1f $arrival] ps behind $best"
    }
    puts "block clocks: slices' registers from [format %.1f [tcl::mathfunc::min {*}$spread]] to\
          [format %.1f [tcl::mathfunc::max {*}$spread]] ps"
}

# Buffers that serve one block's clock pin alone, from the pin back to the first shared net, at most four
proc own_clock_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set input $pin
            }
        }
        if {$input eq "" || [llength $buffers] == 4 || ![regexp {^BUF.*_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} break
        lappend buffers $inst
        set net [$input getNet]
    }
    return $buffers
}

# List the buffers that serve each block's clock pin alone, and the buffer above them, for the flat trim
proc write_clock_chains {file_name} {
    set handle [open $file_name w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set buffers [own_clock_buffers [$inst findITerm clk]]
        if {![llength $buffers]} {
            error "block clocks: [$inst getName]/clk has no buffer of its own"
        }
        set parent ""
        foreach iterm [[lindex $buffers end] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set driver [driver_of [$iterm getNet]]
                if {$driver ne "" && [regexp {^BUF.*_ASAP7_75t_(L|SL)$} [[[$driver getInst] getMaster] getName]]} {
                    set parent [[$driver getInst] getName]
                }
            }
        }
        puts $handle "[$inst getName]\t[join [lmap buffer $buffers {$buffer getName}] { }]\t$parent"
        puts "block clocks: [$inst getName]/clk served alone by [join [lmap buffer $buffers {string cat [$buffer getName] " " [[$buffer getMaster] getName]}] {, }]"
    }
    close $handle
}

# Give the clock buffers the thresholds that the flat trim chose
# A buffer of the same size in the other threshold keeps its footprint and pins, so the routing stands as it is.
proc apply_clock_trim {file_name} {
    set block [ord::get_db_block]
    set handle [open $file_name]
    set lines [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    foreach line $lines {
        lassign [split $line \t] name master
        set inst [$block findInst $name]
        set twin [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $twin eq "NULL"} {
            error "block clocks: the trim names $name as $master, which the design does not hold"
        }
        if {[[$inst getMaster] getWidth] != [$twin getWidth]} {
            error "block clocks: $master is not of the footprint of [[$inst getMaster] getName] at $name"
        }
        $inst swapMaster $twin
    }
    puts "block clocks: [llength $lines] clock buffers trimmed"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts "block clocks: [$inst getName]/clk registers at [format %.1f [register_arrival [$inst getName]/clk]] ps\
                  late in the view"
        }
    }
}
