# Scan chain stitch by location

# Deal the scan flip-flops into equal chains by column, then run each chain up the west half of its column and
# back down the east half, so that it starts and ends near the scan pins on the south edge. Flip-flops of a
# divided clock close each chain, behind a lockup latch.
set block [ord::get_db_block]
set database [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set divided_pattern [expr {[info exists ::env(SCAN_DIVIDED_GATE)] ? $::env(SCAN_DIVIDED_GATE) : ""}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# List the clock gates between a flip-flop's clock pin and the clock root, through buffers
proc clock_gates {inst} {
    set gates {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            lappend gates [$driver getName]
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        }
    }
    return $gates
}

# Join a chain to the slice chains that it passes through, behind a lockup latch
# The slice's flip-flops are clocked later than the top's, so the latch holds the top's data for half a cycle.
proc block_segment {block chain count previous clock} {
    global latches
    set slice [$block findInst "u_slice[expr {$chain / 2}]"]
    if {$slice eq "NULL"} {
        error "scan stitch: no slice for chain $chain"
    }
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] "scan_lockup_slice_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock
    set previous [odb::dbNet_create $block "scan_lockup_slice_${chain}_q"]
    [$latch findITerm Q] connect $previous
    set box [$slice getBBox]
    set lowest [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}}]]
    $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$lowest - 3000}]
    $latch setPlacementStatus PLACED
    incr latches
    for {set part 0} {$part < $count} {incr part} {
        set index [expr {($chain % 2) * $count + $part}]
        set input [$slice findITerm "scan_in\[$index\]"]
        $input disconnect
        $input connect $previous
        set output [$slice findITerm "scan_out\[$index\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$slice getName]_scan_out_$index"]
            $output connect $previous
        }
    }
    return $previous
}

# Collect the scan flip-flops with their places and clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set divided 0
    if {$divided_pattern ne ""} {
        foreach gate [clock_gates $inst] {
            if {[string match $divided_pattern $gate]} {
                set divided 1
            }
        }
    }
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $divided]
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
    error "scan stitch: only $flop_count scan flip-flops for $chain_count chains"
}

# Give each chain its column, west to east
# At the top, chain k also runs through chains 2(k % 2) and 2(k % 2) + 1 of slice k / 2, so its column lies
# under that slice's column: the columns of slice column c go to chains 2c, 2c + 1, 2c + 8 and 2c + 9.
set block_chains [expr {[info exists ::env(SCAN_BLOCK_CHAINS)] ? $::env(SCAN_BLOCK_CHAINS) : 0}]
if {$block_chains} {
    set column_chain {}
    foreach column {0 1 2 3} {
        lappend column_chain [expr {2 * $column}] [expr {2 * $column + 1}] [expr {2 * $column + 8}] [expr {2 * $column + 9}]
    }
} else {
    set column_chain {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend column_chain $chain
    }
}

# Deal the flip-flops into columns of equal count, west to east
set flops [lsort -integer -index 1 $flops]
set chains [lrepeat $chain_count {}]
for {set column 0} {$column < $chain_count} {incr column} {
    set chain [lindex $column_chain $column]
    set first [expr {$column * $flop_count / $chain_count}]
    set last [expr {($column + 1) * $flop_count / $chain_count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order [concat $up $down]
    set core [lmap flop $order {expr {[lindex $flop 3] ? [continue] : $flop}}]
    set divided [lmap flop $order {expr {[lindex $flop 3] ? $flop : [continue]}}]
    lset chains $chain [list $core $divided]
}

# Join each chain from its scan input to its scan output
set latch_master [$database findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$database findMaster BUFx2_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] core divided
    set previous [port_net $block "scan_in\[$chain\]"]
    set previous_clock ""
    set in_divided 0
    foreach flop [concat $core $divided] {
        set inst [lindex $flop 0]
        set clock [[$inst findITerm CLK] getNet]

        # Hold the data for half a cycle where the chain passes from the core clock to the divided clock
        if {$previous_clock ne "" && [lindex $flop 3] && !$in_divided} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $previous_clock
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            incr latches
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
        set previous_clock $clock
        set in_divided [lindex $flop 3]

        # Pass through the slice's chains after the last core-clock flip-flop
        if {$block_chains && $inst eq [lindex $core end 0]} {
            set previous [block_segment $block $chain $block_chains $previous $previous_clock]
        }
    }
    if {$block_chains && ![llength $core]} {
        error "scan stitch: chain $chain has no core-clock flip-flop ahead of its slice"
    }

    # Drive the scan output through the buffer that held it at a constant, or through a new one
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} {
            [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set flop [lindex [concat $core $divided] end 0]
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
    }
    puts "scan stitch: chain $chain holds [llength $core] core and [llength $divided] divided-clock flip-flops"
}

# Remove tie cells that held the scan outputs and now drive nothing
# A tie under dont_touch drives nothing on purpose (the unloaded half of a revision pair), and stays.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
global_connect
puts "scan stitch: $chain_count chains over $flop_count flip-flops, $latches lockup latches"
