# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
    read_lef $lef
}
puts "check-floorplan: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0
proc fail {text} {
    global failures
    puts "check-floorplan: FAIL $text"
    incr failures
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Read the routing limits and the outline of the level
switch $level {
    kru_slice {
        set limits_file $::env(SLICE_LIMITS)
        set outline $::env(SLICE_OUTLINE)
        set chains_wanted 4
    }
    kru_top {
        set limits_file $::env(TOP_LIMITS)
        set outline $::env(TOP_OUTLINE)
        set chains_wanted 16
    }
    default {
        fail "unknown level $level"
        exit 1
    }
}
if {![file exists $limits_file]} {
    fail "no limits file $limits_file"
    exit 1
}
set limits [read [open $limits_file]]
if {![regexp -line {^top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer]} {
    fail "no top_layer in $limits_file"
    exit 1
}
set density_limit [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : ""}]
if {![string is double -strict $density_limit] || $density_limit <= 0 || $density_limit > 1} {
    fail "no placement density to hold the utilization to, PLACE_DENSITY is '$density_limit'"
    exit 1
}

# Check the die and core against the outline, to the database unit
# The outline is the core's width and height and the margin round it, so the die is the core and twice the margin.
lassign $outline outline_width outline_height outline_margin
if {[llength $outline] != 3 || ![string is double -strict $outline_width] || ![string is double -strict $outline_height] ||
    ![string is double -strict $outline_margin]} {
    fail "the outline '$outline' is not a core width, core height and margin in um"
    exit 1
}
proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set wanted_die [list 0 0 [to_dbu [expr {$outline_width + 2 * $outline_margin}]] [to_dbu [expr {$outline_height + 2 * $outline_margin}]]]
set wanted_core [list [to_dbu $outline_margin] [to_dbu $outline_margin] [to_dbu [expr {$outline_margin + $outline_width}]] \
                     [to_dbu [expr {$outline_margin + $outline_height}]]]
proc box_text {box} {
    lassign $box x0 y0 x1 y1
    return "[format %.3f [um [expr {$x1 - $x0}]]] x [format %.3f [um [expr {$y1 - $y0}]]] um at ([format %.3f [um $x0]],\
            [format %.3f [um $y0]])"
}
foreach {name area wanted} [list die $die $wanted_die core $core $wanted_core] {
    set found [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    if {$found ne $wanted} {
        fail "$name is [box_text $found], not the outline's [box_text $wanted]"
    }
}
puts "check-floorplan: $level die [box_text [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]], core\
      [box_text [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]], outline core $outline_width x\
      $outline_height um with a $outline_margin um margin"

# Sort the level's instances into macros and cells
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set used [expr {$used + $area}]
    }
}

# Check the utilization of the slice's core, macros with the cells
# The slice is laid out to start at 52% of its core, so the floorplan stage holds it to 50% to 54%, and never over
# the placement density that global placement then spreads the cells to. Later stages add buffers and spares.
if {$level eq "kru_slice"} {
    if {$::env(CHECK_STAGE) eq "floorplan"} {
        set utilization_range [list 0.50 [expr {min(0.54, $density_limit)}]]
    } else {
        set utilization_range {0.0 0.75}
    }
    set utilization [expr {($used + $macro_area) / $core_area}]
    set label [expr {$::env(CHECK_STAGE) eq "floorplan" ? "starting utilization" : "utilization"}]
    puts "check-floorplan: $level $label [format %.3f $utilization] ([format %.1f [expr {100 * $utilization}]]%),\
          [format %.1f $used] um2 of cells and [format %.1f $macro_area] um2 of macros on [format %.1f $core_area] um2 of core"
    if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
        fail "$label [format %.3f $utilization] is outside [lindex $utilization_range 0] to [lindex $utilization_range 1]"
    }
}

# Check the macro orientations and edges
set die [$block getDieArea]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$level eq "kru_slice"} {
        if {![regexp {(?:lane|bank)_?([0-9]+)} $name -> lane]} {
            fail "$name has no lane in its name"
            continue
        }
        set west [expr {[$box xMin] == [$core xMin]}]
        if {$lane == 0 && ($orient ne "MY" || !$west)} {
            fail "$name of lane 0 is $orient at x [um [$box xMin]], not MY on the west edge"
        }
        if {$lane == 1 && ($orient ne "R0" || [um [expr {[$core xMax] - [$box xMax]}]] > 0.054)} {
            fail "$name of lane 1 is $orient at x [um [$box xMin]], not R0 on the east edge"
        }
    } elseif {$orient ne "R0"} {
        fail "$name is $orient, not R0"
    }
}
puts "check-floorplan: [llength $macros] macros checked for orientation"

# Count the macros of the level
# The slice holds eight memories and the top eight slices. The top's DEF shows each slice as one block, so the
# memories inside them are counted in the slice's DEF, and the design holds 64 in all.
set macro_master [expr {$level eq "kru_slice" ? "fakeram7_128x64" : "kru_slice"}]
set macro_kind [expr {$level eq "kru_slice" ? "macros" : "blocks"}]
set counted [lmap inst $macros {expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]}}]
if {[llength $counted] != 8} {
    fail "[llength $counted] $macro_master $macro_kind, 8 wanted"
}
if {$level eq "kru_slice"} {
    puts "check-floorplan: [llength $counted] of 8 $macro_master $macro_kind"
} else {
    foreach index {0 1 2 3 4 5 6 7} {
        set inst [$block findInst u_slice$index]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $macro_master} {
            fail "no $macro_master block u_slice$index"
        }
    }

    # Count the memories in the slice's DEF
    set slice_def [expr {[info exists ::env(SLICE_DEF)] ? $::env(SLICE_DEF) : ""}]
    set slice_memories ""
    if {$slice_def eq "" || ![file readable $slice_def]} {
        fail "no slice DEF '$slice_def' to count the memories in the slices"
    } else {
        # Read the section line by line, because a pattern over the whole file takes minutes with the fill cells
        set handle [open $slice_def]
        set section none
        set count 0
        while {[gets $handle line] >= 0} {
            if {$section eq "none" && [string match "COMPONENTS *" $line]} {
                set section components
            } elseif {$section eq "components" && [string match "END COMPONENTS*" $line]} {
                set section done
                break
            } elseif {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] &&
                      $master eq "fakeram7_128x64"} {
                incr count
            }
        }
        close $handle
        if {$section ne "done"} {
            fail "$slice_def has no COMPONENTS section"
        } else {
            set slice_memories $count
        }
    }
    if {$slice_memories ne ""} {
        set own_memories [llength [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? $inst : [continue]}}]]
        set memories [expr {[llength $counted] * $slice_memories + $own_memories}]
        puts "check-floorplan: [llength $counted] of 8 $macro_master $macro_kind, $slice_memories fakeram7_128x64 macros in the\
              slice's DEF and $own_memories in the top, $memories of 64 in all"
        if {$memories != 64} {
            fail "$memories fakeram7_128x64 macros in all, 64 wanted"
        }
    }
}

# Check the channels between neighbouring macros or blocks
set channel_max 12.0
foreach a $macros {
    set box_a [$a getBBox]
    set nearest_x ""
    set nearest_y ""
    foreach b $macros {
        if {$a eq $b} continue
        set box_b [$b getBBox]
        set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
        set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
        if {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} {
            set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
            if {$nearest_x eq "" || $gap < $nearest_x} { set nearest_x $gap }
        }
        if {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} {
            set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
            if {$nearest_y eq "" || $gap < $nearest_y} { set nearest_y $gap }
        }
    }
    foreach gap [list $nearest_x $nearest_y] {
        if {$gap ne "" && $gap > $channel_max && !($level eq "kru_slice" && $gap > 40.0)} {
            fail "[$a getName] has a channel of [format %.2f $gap] um to its neighbour, over $channel_max um"
        }
    }
}

# Check the keep-outs round each macro
set halo $::env(MACRO_HALO)
foreach inst $macros {
    set box [$inst getBBox]
    set pad [expr {round($halo * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= max([$core xMin], [$box xMin] - $pad) && [$area yMin] <= max([$core yMin], [$box yMin] - $pad) &&
            [$area xMax] >= min([$core xMax], [$box xMax] + $pad) && [$area yMax] >= min([$core yMax], [$box yMax] + $pad)} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "[$inst getName] has no placement keep-out of $halo um"
    }
    # Global placement may leave cells in a keep-out until legalization
    if {$::env(CHECK_STAGE) eq "global"} continue
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        if {[string match TAPCELL* [[$other getMaster] getName]]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $pad + 1 && [$cell xMin] < [$box xMax] + $pad - 1 &&
            [$cell yMax] > [$box yMin] - $pad + 1 && [$cell yMin] < [$box yMax] + $pad - 1} {
            fail "[$other getName] lies inside the keep-out of [$inst getName]"
            break
        }
    }
}

# Check that the channels and the row gap of the top hold only buffers, inverters and tie cells
# Tie cells stand beside the pins that they hold constant, slice inputs and constant ports among them.
if {$level eq "kru_top" && [llength $macros]} {
    set band_top [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
    set outside 0
    set repeaters 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2 < $band_top} continue
        if {[regexp {^(BUF|INV|HB|CKINV|TIE)} $master]} {
            incr repeaters
        } else {
            incr outside
            if {$outside <= 40} {
                fail "[$inst getName] ($master) lies above the band, at y [um [$box yMin]]"
            }
        }
    }
    if {$outside > 40} {
        fail "[expr {$outside - 40}] more cells other than buffers, inverters and tie cells lie above the band"
    }
    puts "check-floorplan: [um $band_top] um band top, $repeaters buffers, inverters and tie cells and $outside other cells\
          above it"
}

# Check the utilization of the logic band
# The band runs from the core's foot to the keep-out of the lowest slices, and its free sites are those of the rows
# wholly inside it less the taps. The top's own cells are all that it places outside its slices: unplaced cells
# count in the band, where global placement puts them, and placed cells count unless their centre lies above the
# band's edge, in the channels. The limit is the flow's placement density, since global placement spreads the
# top's logic over the band alone.
if {$level eq "kru_top"} {
    set slices [lmap inst $macros {expr {[[$inst getMaster] getName] eq "kru_slice" ? $inst : [continue]}}]
    if {![llength $slices]} {
        fail "no slice above the band, so no band to measure"
    } else {
        set band_edge [expr {[tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]] - round($halo * $dbu)}]
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= $band_edge} {
                set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
            }
        }
        set tap_area 0.0
        set cell_area 0.0
        set spare_area 0.0
        set unplaced 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
            set box [$inst getBBox]
            if {[$inst isPlaced] && ([$box yMin] + [$box yMax]) / 2 > $band_edge} continue
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            if {[$master getType] eq "CORE_WELLTAP"} {
                if {[$inst isPlaced]} {
                    set tap_area [expr {$tap_area + $area}]
                }
                continue
            }
            if {![$inst isPlaced]} {
                incr unplaced
            }
            if {[string match spare_* [$inst getName]]} {
                set spare_area [expr {$spare_area + $area}]
            } else {
                set cell_area [expr {$cell_area + $area}]
            }
        }
        set free_sites [expr {$row_area - $tap_area}]
        if {$free_sites <= 0} {
            fail "no free rows in the band below [um $band_edge] um"
        } else {
            set band_utilization [expr {($cell_area + $spare_area) / $free_sites}]
            set label [expr {$::env(CHECK_STAGE) eq "floorplan" ? "starting utilization" : "utilization"}]
            puts "check-floorplan: band [um [$core yMin]] to [um $band_edge] um, [format %.1f $cell_area] um2 of the top's own\
                  cells ($unplaced not placed yet) and [format %.1f $spare_area] um2 of spares on [format %.1f $free_sites] um2 of\
                  free sites, $label [format %.3f $band_utilization] ([format %.1f [expr {100 * $band_utilization}]]%)"
            if {$band_utilization > $density_limit} {
                fail "band $label [format %.3f $band_utilization] is over $density_limit"
            }
        }
    }
}

# Check the pin sides and layers
proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set layer_limit [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set pins 0
set handshakes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        fail "pin $name is not placed"
        continue
    }
    incr pins
    set side [pin_side $bterm]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $layer_limit} {
        fail "pin $name is on [$layer getName], above $top_layer"
    }
    if {$level eq "kru_slice"} {
        set wanted south
    } elseif {[regexp {^(ld|st)_} $name]} {
        set wanted south
    } elseif {[regexp {^(cmd|ret)_|^clk$|^rst_n$} $name]} {
        set wanted west
    } else {
        set wanted north
    }
    if {$side ne $wanted} {
        fail "pin $name is on the $side edge, not $wanted"
    }
    if {$level eq "kru_top" && [regexp {^(ld|st)_(valid|ready)$} $name]} {
        lappend handshakes $bterm
    }
}

# Check that the stream handshakes lie under the channel between the two middle columns
if {$level eq "kru_top"} {
    set middle {}
    foreach name {u_slice1 u_slice2} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no slice $name to find the middle channel"
        } else {
            lappend middle [$inst getBBox]
        }
    }
    if {[llength $handshakes] != 4} {
        fail "expected four stream handshake pins on the south edge"
    } elseif {[llength $middle] == 2} {
        set left [[lindex $middle 0] xMax]
        set right [[lindex $middle 1] xMin]
        foreach bterm $handshakes {
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {[$box xMin] < $left || [$box xMax] > $right} {
                fail "pin [$bterm getName] at x [um [$box xMin]] is outside the middle channel [um $left] to [um $right]"
            }
        }
        puts "check-floorplan: stream handshakes checked against the middle channel, [um $left] to [um $right] um"
    }
}

# Check that each stream bit lies under the column of the slices whose bits it carries
# Slice s stands in column s & 3 and takes bits 64s to 64s + 63 of ld_data and st_data through the load and store
# bands, so column c carries bits 64c to 64c + 63 and 64(c + 4) to 64(c + 4) + 63. A pin's centre must lie between
# the west and east edges of its column's slices, with no allowance for the channels.
if {$level eq "kru_top"} {
    set spans {}
    foreach index {0 1 2 3 4 5 6 7} {
        set inst [$block findInst u_slice$index]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set column [expr {$index & 3}]
        if {[dict exists $spans $column]} {
            lassign [dict get $spans $column] left right
            dict set spans $column [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
        } else {
            dict set spans $column [list [$box xMin] [$box xMax]]
        }
    }
    if {[dict size $spans] != 4} {
        fail "slices found in [dict size $spans] of 4 columns, so the stream bits cannot be checked"
    } else {
        set missing {}
        set outside 0
        set worst ""
        foreach stream {ld st} {
            for {set bit 0} {$bit < 512} {incr bit} {
                set name "${stream}_data\[$bit\]"
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
                    lappend missing $name
                    continue
                }
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                set column [expr {($bit / 64) & 3}]
                lassign [dict get $spans $column] left right
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set offset [expr {max($left - $centre, $centre - $right)}]
                if {$worst eq "" || $offset > $worst} {
                    set worst $offset
                    set worst_pin $name
                }
                if {$offset > 0} {
                    incr outside
                    if {$outside <= 40} {
                        fail "pin $name at x [format %.3f [um $centre]] is outside column $column, [um $left] to [um $right] um"
                    }
                }
            }
        }
        if {$outside > 40} {
            fail "[expr {$outside - 40}] more stream bits lie outside their columns"
        }
        if {[llength $missing]} {
            fail "[llength $missing] of 1024 stream bit pins are missing or not placed, [lindex $missing 0] first"
        }
        if {$worst ne ""} {
            puts "check-floorplan: [expr {1024 - [llength $missing]}] stream bits checked against their columns, worst\
                  [format %.3f [um [expr {abs($worst)}]]] um [expr {$worst > 0 ? "past" : "inside"}] the slices' edges at $worst_pin"
        }
    }
}
puts "check-floorplan: $pins signal pins checked for edge and layer"

# Check the routing layer setting of the flow
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "the flow routes up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}

# Trace each scan chain from its input to its output, through buffers, lockup latches and blocks
proc next_in_chain {net chain {depth 0}} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
        return [list 0 $net]
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            dict set ::chained [$inst getName] 1
            return [list 1 [[$inst findITerm QN] getNet]]
        }
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index] && [[$inst getMaster] isBlock]} {
            return [list 0 [[$inst findITerm "scan_out\[$index\]"] getNet]]
        }
    }
    # Hold repair can string dozens of buffers on one link of a routed chain.
    if {$depth > 64} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            set output [[$inst findITerm Q] getNet]
        }
        if {$output ne "" && $output ne "NULL"} {
            set found [next_in_chain $output $chain [expr {$depth + 1}]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}
set chains 0
set flops_in_chains 0
set chained {}
for {set chain 0} {$chain < $chains_wanted} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "no scan_in or scan_out port $chain"
        continue
    }
    set net [$input getNet]
    set length 0
    set reached 0
    for {set step 0} {$net ne "NULL" && $step < 1000000} {incr step} {
        if {$step > 0 && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
            set reached 1
            break
        }
        set next [next_in_chain $net $chain]
        if {![llength $next]} break
        incr length [lindex $next 0]
        set net [lindex $next 1]
    }
    if {$reached && $length > 0} {
        incr chains
        incr flops_in_chains $length
        puts "check-floorplan: chain $chain holds $length scan flip-flops of this level"
    } elseif {$::env(CHECK_STAGE) ne "floorplan"} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
}
# Spare flip-flops stand on no chain until a metal change uses them and joins them to one
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $chained [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
if {$::env(CHECK_STAGE) ne "floorplan"} {
    if {$chains != $chains_wanted} {
        fail "$chains scan chains, $chains_wanted wanted"
    }
    if {$flops_in_chains != $scan_flops} {
        fail "$flops_in_chains of $scan_flops scan flip-flops are in chains"
    }
}
# Every flip-flop but the synchronizer stages named in SCAN_EXCLUDE is a scan flip-flop
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set plain_flops 0
foreach inst [$block getInsts] {
    if {![string match DFFH* [[$inst getMaster] getName]]} continue
    if {[llength [lmap pattern $excluded {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} continue
    incr plain_flops
}
if {$plain_flops} {
    fail "$plain_flops flip-flops without scan"
}
puts "check-floorplan: $chains of $chains_wanted chains hold $flops_in_chains of $scan_flops scan flip-flops,\
      $spare_flops spare flip-flops apart"

if {$failures} {
    puts "check-floorplan: FAIL $failures findings"
    exit 1
}
puts "check-floorplan: PASS"
