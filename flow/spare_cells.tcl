# Spare cell groups

# Cells of each group: type, master and count
set spare_mix {
    inv   INVx2_ASAP7_75t_L    3
    buf   BUFx4_ASAP7_75t_L    2
    nand2 NAND2x1_ASAP7_75t_L  2
    nor2  NOR2x1_ASAP7_75t_L   2
    and2  AND2x2_ASAP7_75t_L   2
    or2   OR2x2_ASAP7_75t_L    2
    aoi22 AOI22x1_ASAP7_75t_L  2
    oai21 OAI21x1_ASAP7_75t_L  1
    mux   AO22x1_ASAP7_75t_L   2
    xor2  XOR2x1_ASAP7_75t_L   1
    xnor2 XNOR2x1_ASAP7_75t_L  1
    dff   SDFHx1_ASAP7_75t_L   2
    tie   TIELOx1_ASAP7_75t_L  3
}

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set group_pitch 40.0
set reach_limit 30.0
set share_range {0.5 2.0}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Collect the rows and the areas that no standard cell may take
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [$blockage getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [$inst getBBox]
    }
}

# Find the group points: tiles over the core, or one row along the logic band at the south edge
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set points {}
switch $::env(SPARE_GRID) {
    tiles {
        set columns [expr {int(ceil(($core_urx - $core_llx) / $group_pitch))}]
        set rows [expr {int(ceil(($core_ury - $core_lly) / $group_pitch))}]
        set tile_x [expr {($core_urx - $core_llx) / $columns}]
        set tile_y [expr {($core_ury - $core_lly) / $rows}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend points [list [expr {$core_llx + ($column + 0.5) * $tile_x}] [expr {$core_lly + ($row + 0.5) * $tile_y}]]
            }
        }
        puts "spares: $columns x $rows tiles of [format %.2f $tile_x] x [format %.2f $tile_y] um"
    }
    band {
        # The band ends below the lowest block and its halo
        set band_top $core_ury
        foreach area $keepouts {
            set band_top [expr {min($band_top, [um [$area yMin]])}]
        }
        set columns [expr {int(ceil(($core_urx - $core_llx) / $group_pitch))}]
        set step [expr {($core_urx - $core_llx) / $columns}]
        set band_middle [expr {($core_lly + $band_top) / 2}]
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$core_llx + ($column + 0.5) * $step}] $band_middle]
        }
        puts "spares: band [format %.2f $core_lly] to [format %.2f $band_top] um, $columns groups [format %.2f $step] um apart"
    }
    default {
        error "spares: unknown SPARE_GRID $::env(SPARE_GRID)"
    }
}

# Lay out one group in four rows, widest cells first, each row about the same length
set group_cells {}
foreach {type master count} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} {
        error "spares: no master $master"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend group_cells [list $type $k $master [[$db findMaster $master] getWidth]]
    }
}
set lanes {}
set lane_widths {0 0 0 0}
foreach cell [lsort -integer -decreasing -index 3 $group_cells] {
    set lane 0
    foreach index {1 2 3} {
        if {[lindex $lane_widths $index] < [lindex $lane_widths $lane]} {
            set lane $index
        }
    }
    dict lappend lanes $lane $cell
    lset lane_widths $lane [expr {[lindex $lane_widths $lane] + [lindex $cell 3]}]
}
set cluster_width [expr {[um [tcl::mathfunc::max {*}$lane_widths]] + 1.0}]
set cluster_height [expr {4 * [um $row_height] + 1.0}]

# Move a point toward the core's middle until its cluster clears every block, halo and blockage
proc cluster_clear {x y} {
    set half_x [dbu [expr {$::cluster_width / 2}]]
    set half_y [dbu [expr {$::cluster_height / 2}]]
    set cx [dbu $x]
    set cy [dbu $y]
    if {$cx - $half_x < [$::core xMin] || $cx + $half_x > [$::core xMax] ||
        $cy - $half_y < [$::core yMin] || $cy + $half_y > [$::core yMax]} {
        return 0
    }
    foreach area $::keepouts {
        if {$cx + $half_x > [$area xMin] && $cx - $half_x < [$area xMax] &&
            $cy + $half_y > [$area yMin] && $cy - $half_y < [$area yMax]} {
            return 0
        }
    }
    return 1
}
set middle_x [expr {($core_llx + $core_urx) / 2}]
set middle_y [expr {($core_lly + $core_ury) / 2}]
set centres {}
foreach point $points {
    lassign $point x y
    set best ""
    foreach axis {x y} {
        set span [expr {$axis eq "x" ? $middle_x - $x : $middle_y - $y}]
        set direction [expr {$span >= 0 ? 1.0 : -1.0}]
        for {set shift 0.0} {$shift <= abs($span)} {set shift [expr {$shift + 0.054}]} {
            set trial_x [expr {$axis eq "x" ? $x + $direction * $shift : $x}]
            set trial_y [expr {$axis eq "y" ? $y + $direction * $shift : $y}]
            if {[cluster_clear $trial_x $trial_y]} {
                if {$best eq "" || $shift < [lindex $best 2]} {
                    set best [list $trial_x $trial_y $shift]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "spares: no clear place toward the core from [format {%.2f %.2f} $x $y]"
    }
    lassign $best x y shift
    if {$shift > 0} {
        puts "spares: point [format {%.2f %.2f} {*}$point] moved [format %.2f $shift] um to [format {%.2f %.2f} $x $y]"
    }
    lappend centres [list $x $y]
}

# Create the groups, their ties and their tie nets
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set spares {}
set group 0
foreach centre $centres {
    lassign $centre x y
    set prefix [format spare_g%02d $group]
    set base_row [expr {round(([dbu $y] - [$core yMin]) / double($row_height)) - 2}]
    set lane_insts {}
    foreach lane {0 1 2 3} {
        set row_y [expr {[$core yMin] + ($base_row + $lane) * $row_height}]
        set lane_x [expr {[dbu $x] - [lindex $lane_widths $lane] / 2}]
        set lane_x [expr {[$core xMin] + (($lane_x - [$core xMin]) / $site_width) * $site_width}]
        foreach cell [dict get $lanes $lane] {
            lassign $cell type k master width
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${type}_$k]
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $lane_x $row_y
            $inst setPlacementStatus PLACED
            set lane_x [expr {$lane_x + $width}]
            dict set lane_insts $type $k $inst
        }
    }

    # Tie every input low: two ties share the logic, the third holds the flip-flops
    set ties {}
    for {set k 0} {$k < 3} {incr k} {
        set net [odb::dbNet_create $block ${prefix}_low_$k]
        [[dict get $lane_insts tie $k] findITerm L] connect $net
        lappend ties $net
    }
    set tie_loads {0 0}
    foreach {type master count} $spare_mix {
        if {$type eq "tie"} continue
        for {set k 0} {$k < $count} {incr k} {
            set inst [dict get $lane_insts $type $k]
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {$type eq "dff"} {
                set tie 2
            } else {
                set tie [expr {[lindex $tie_loads 1] < [lindex $tie_loads 0] ? 1 : 0}]
                lset tie_loads $tie [expr {[lindex $tie_loads $tie] + [llength $inputs]}]
            }
            foreach iterm $inputs {
                $iterm connect [lindex $ties $tie]
            }
        }
    }
    dict set spares $group [dict create insts $lane_insts ties $ties]
    incr group
}
global_connect

# Place the revision tie pairs side by side where the connected tie stands
# Each pair must stay together in one row, so that a change of the upper layers alone can swap the bit's source.
set pairs {}
foreach inst [$block getInsts] {
    if {[string match {*u_metal_revision_*} [$inst getName]] && [regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
        dict lappend pairs [string range [$inst getName] 0 [string last . [$inst getName]]-1] $inst
    }
}
proc net_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    return 0
}
# Record each row's taken spans, blocks and hard blockages included
set revision_insts [concat {*}[dict values $pairs]]
set spans {}
foreach inst [expr {[dict size $pairs] ? [$block getInsts] : {}}] {
    if {![$inst isPlaced] || [string match spare_* [$inst getName]] || [lsearch -exact $revision_insts $inst] >= 0} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
}
foreach row [expr {[dict size $pairs] ? [$block getRows] : {}}] {
    set y [lindex [$row getOrigin] 1]
    foreach area $keepouts {
        if {$y + $row_height > [$area yMin] && $y < [$area yMax]} {
            dict lappend spans $y [list [$area xMin] [$area xMax]]
        }
    }
}

# Find the free span nearest to a point that holds a width, in the rows within ten rows of it
proc nearest_span {home_x home_y width} {
    set best ""
    foreach row [$::block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {abs($row_y - $home_y) > 10 * $::row_height} continue
        set row_end [expr {$row_x + [$row getSiteCount] * $::site_width}]
        set taken [expr {[dict exists $::spans $row_y] ? [lsort -integer -index 0 [dict get $::spans $row_y]] : {}}]
        lappend taken [list $row_end $row_end]
        set free_start $row_x
        foreach span $taken {
            lassign $span span_left span_right
            set low [expr {$row_x + (($free_start - $row_x + $::site_width - 1) / $::site_width) * $::site_width}]
            set high [expr {$row_x + ((min($span_left, $row_end) - $width - $row_x) / $::site_width) * $::site_width}]
            if {$high >= $low} {
                set want [expr {$row_x + (($home_x - $width / 2 - $row_x) / $::site_width) * $::site_width}]
                set left [expr {min(max($want, $low), $high)}]
                set cost [expr {abs($left + $width / 2 - $home_x) + abs($row_y - $home_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $left $row_y [$row getOrient]]
                }
            }
            set free_start [expr {max($free_start, $span_right)}]
        }
    }
    return $best
}

set revision_bits [expr {[info exists ::env(REVISION_BITS)] ? $::env(REVISION_BITS) : 0}]
if {[dict size $pairs] != $revision_bits} {
    error "spares: [dict size $pairs] revision tie pairs found, $revision_bits expected"
}
set revision_cells {}
foreach name [lsort [dict keys $pairs]] {
    set insts [dict get $pairs $name]
    if {[llength $insts] != 2} {
        error "spares: $name holds [llength $insts] tie cells, not a pair"
    }
    set connected [lmap inst $insts {expr {[net_loads $inst] > 0 ? $inst : [continue]}}]
    if {[llength $connected] != 1} {
        error "spares: $name has [llength $connected] connected tie cells, not one"
    }
    set connected [lindex $connected 0]
    set other [lindex [lmap inst $insts {expr {$inst ne $connected ? $inst : [continue]}}] 0]
    set box [$connected getBBox]
    set home_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pair_width [expr {[[$connected getMaster] getWidth] + [[$other getMaster] getWidth]}]
    set best [nearest_span $home_x [$box yMin] $pair_width]
    if {$best eq ""} {
        error "spares: no free span for the pair $name"
    }
    lassign $best cost left row_y orient
    dict lappend spans $row_y [list $left [expr {$left + $pair_width}]]
    foreach inst [list $connected $other] {
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        puts "spares: revision tie [$inst getName] ([[$inst getMaster] getName]) at [format {%.3f %.3f} [um $left] [um $row_y]] um"
        set left [expr {$left + [[$inst getMaster] getWidth]}]
        lappend revision_cells $inst
    }
    puts "spares: revision pair $name beside [$connected getName]'s place, moved [format %.2f [um $cost]] um"
}

# Legalize the spares with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        lappend held [list $inst [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set moved 0
foreach entry $held {
    lassign $entry inst location
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
if {$moved} {
    error "spares: legalization moved $moved cells other than the spares"
}

# Fix the spares, and keep every spare but the flip-flops, the ties and their nets from repair
# A flip-flop under dont_touch stops the clock tree builder, and the fixed status alone keeps it in place.
set touch_cells {}
set touch_nets {}
dict for {group entry} $spares {
    dict for {type insts} [dict get $entry insts] {
        dict for {k inst} $insts {
            $inst setPlacementStatus FIRM
            if {$type ne "dff"} {
                lappend touch_cells [$inst getName]
            }
        }
    }
    foreach net [dict get $entry ties] {
        lappend touch_nets [$net getName]
    }
}
set_dont_touch [get_cells $touch_cells]
set_dont_touch [get_nets $touch_nets]
foreach inst $revision_cells {
    $inst setDoNotTouch 1
}
check_placement -verbose

# Measure the groups: spread, and reach from every logic cell to each type
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set group_centres {}
set spread 0.0
set type_count {}
dict for {group entry} $spares {
    set places {}
    dict for {type insts} [dict get $entry insts] {
        dict for {k inst} $insts {
            dict lappend places $type [centre $inst]
            dict incr type_count $type
        }
    }
    set all [concat {*}[dict values $places]]
    set gx [expr {[tcl::mathop::+ {*}[lmap p $all {lindex $p 0}]] / [llength $all]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap p $all {lindex $p 1}]] / [llength $all]}]
    foreach p $all {
        set spread [expr {max($spread, hypot([lindex $p 0] - $gx, [lindex $p 1] - $gy))}]
    }
    dict set spares $group places $places
    lappend group_centres [list $group $gx $gy]
}
set logic 0
set reach 0.0
set worst_cell ""
set type_reach {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]] ||
        [regexp {^(BUF|HB|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr logic
    lassign [centre $inst] x y
    set nearest inf
    foreach entry $group_centres {
        set nearest [expr {min($nearest, hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y))}]
    }
    # Only groups within twice the spread of the nearest centre can hold a nearer spare
    set cell_reach inf
    set cell_types {}
    foreach entry $group_centres {
        lassign $entry group gx gy
        if {hypot($gx - $x, $gy - $y) > $nearest + 2 * $spread + 1e-6} continue
        set group_reach 0.0
        dict for {type places} [dict get $spares $group places] {
            set distance inf
            foreach p $places {
                set distance [expr {min($distance, hypot([lindex $p 0] - $x, [lindex $p 1] - $y))}]
            }
            set group_reach [expr {max($group_reach, $distance)}]
            if {![dict exists $cell_types $type] || $distance < [dict get $cell_types $type]} {
                dict set cell_types $type $distance
            }
        }
        set cell_reach [expr {min($cell_reach, $group_reach)}]
    }
    if {$cell_reach > $reach} {
        set reach $cell_reach
        set worst_cell [$inst getName]
    }
    dict for {type distance} $cell_types {
        if {![dict exists $type_reach $type] || $distance > [dict get $type_reach $type]} {
            dict set type_reach $type $distance
        }
    }
}
set spare_total [tcl::mathop::+ {*}[dict values $type_count]]
set share [expr {100.0 * $spare_total / $logic}]

# Time the placement with the spares in
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Record every spare and revision tie, for the later stages to check
set record [open $results/3_3_spares.tsv w]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [lsearch -exact $revision_cells $inst] >= 0} {
        set pins [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ?
                  "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]}
        }]
        puts $record [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                          {*}[lsort $pins]] "\t"]
    }
}
close $record

# Print the stage's figures
puts "figure: spare groups [dict size $spares]"
puts "figure: spare cells $spare_total"
foreach {type master count} $spare_mix {
    puts "figure: spares $type [dict get $type_count $type] ($master)"
}
puts "figure: spare share [format %.2f $share]% of $logic logic cells, buffers and ties aside"
puts "figure: spare group spread [format %.2f $spread] um"
foreach {type master count} $spare_mix {
    puts "figure: spare reach $type [format %.2f [dict get $type_reach $type]] um"
}
puts "figure: spare reach of a whole group [format %.2f $reach] um, at $worst_cell"
puts "figure: revision tie pairs [expr {[llength $revision_cells] / 2}]"
if {$reach > $reach_limit} {
    error "spares: $worst_cell lies [format %.2f $reach] um from a whole group, over $reach_limit um"
}
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
    error "spares: share [format %.2f $share]% lies outside $share_range %"
}

write_db $results/3_3_spares.odb
write_def $results/3_3_spares.def
write_verilog $results/3_3_spares.v
