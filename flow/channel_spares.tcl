# Channel spares

# Read the spare stage's database, whatever INPUT_DB the stage sets
set results $::env(RESULTS_DIR)
set ::env(INPUT_DB) $results/3_3_spares.odb
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_pitch 40.0
set end_limit 20.0
set move_limit 2.0
set reach_limit 30.0
set share_range {0.5 2.0}

# Start each channel at the band's top, one 2.16 um step of rows and M4 tracks below the bottom row
# The floorplan keeps no record of that step, so it is repeated here.
set band_gap 2.16

# Cells of a site: type, master, left to right with the tie between its loads
set site_mix {
    buf BUFx4_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
    inv INVx2_ASAP7_75t_L
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Refuse a database that already holds channel spares
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        error "channel spares: $results/3_3_spares.odb already holds [$inst getName]"
    }
}
set record_file $results/3_3_spares.tsv
if {![file isfile $record_file]} {
    error "channel spares: no record $record_file"
}
set channel [open $record_file]
set record_text [read $channel]
close $channel
if {[regexp -line {^spare_c} $record_text]} {
    error "channel spares: $record_file already lists channel spares"
}

# Find the slice columns and rows from the blocks
set core [$block getCoreArea]
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [$box xMax]
    dict lappend rows [$box yMin] [$box yMax]
}
if {[dict size $columns] < 2 || [dict size $rows] < 2} {
    error "channel spares: [dict size $columns] block columns and [dict size $rows] block rows, two of each needed"
}
set column_spans [lmap left [lsort -integer [dict keys $columns]] {
    list $left [tcl::mathfunc::max {*}[dict get $columns $left]]
}]
set row_spans [lmap bottom [lsort -integer [dict keys $rows]] {
    list $bottom [tcl::mathfunc::max {*}[dict get $rows $bottom]]
}]

# Lay a centre line through each channel, from the band to the north edge, and through each row gap
set band_top [expr {[um [lindex $row_spans 0 0]] - $band_gap}]
set lines {}
foreach west [lrange $column_spans 0 end-1] east [lrange $column_spans 1 end] {
    set width [um [expr {[lindex $east 0] - [lindex $west 1]}]]
    set x [um [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]]
    lappend lines [list "channel [llength $lines]" $width $x $band_top $x [um [$core yMax]]]
}
foreach south [lrange $row_spans 0 end-1] north [lrange $row_spans 1 end] {
    set width [um [expr {[lindex $north 0] - [lindex $south 1]}]]
    set y [um [expr {([lindex $south 1] + [lindex $north 0]) / 2.0}]]
    lappend lines [list "row gap [expr {[llength $lines] - [llength $column_spans] + 1}]" $width [um [$core xMin]] $y \
                       [um [$core xMax]] $y]
}

# Spread each line's sites evenly, no more than the pitch apart and half of it from each end
set sites {}
foreach line $lines {
    lassign $line name width x0 y0 x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {int(ceil($length / $site_pitch))}]
    set step [expr {$length / $count}]
    for {set k 0} {$k < $count} {incr k} {
        set fraction [expr {($k + 0.5) / $count}]
        lappend sites [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $name]
    }
    puts "channel spares: $name [format %.3f $width] um wide, line [format %.2f $length] um from\
          ([format %.2f $x0], [format %.2f $y0]) um, $count sites [format %.2f $step] um apart,\
          [format %.2f [expr {$step / 2}]] um from each end"
    if {$step / 2 > $end_limit + 1e-9} {
        error "channel spares: the sites of $name stand [format %.2f [expr {$step / 2}]] um from its ends, over\
               $end_limit um"
    }
}

# Create each site's cells in the row under its point, centred on it
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width 0
foreach {type master} $site_mix {
    if {[$db findMaster $master] eq "NULL"} {
        error "channel spares: no master $master"
    }
    incr cluster_width [[$db findMaster $master] getWidth]
}
set created {}
set tie_nets {}
set number 0
foreach site $sites {
    lassign $site x y name
    set prefix [format spare_c%02d $number]
    set row_y [expr {[$core yMin] + int(floor(([dbu $y] - [$core yMin]) / double($row_height))) * $row_height}]
    set left [expr {[dbu $x] - $cluster_width / 2}]
    set home ""
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x origin_y
        set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
        if {$origin_y == $row_y && $left >= $row_x && $left + $cluster_width <= $row_end} {
            set home [list $row_x [$row getOrient]]
            break
        }
    }
    if {$home eq ""} {
        error "channel spares: no row holds site $prefix of $name at ([format %.2f $x], [format %.2f $y]) um"
    }
    lassign $home row_x orient
    set left [expr {$row_x + (($left - $row_x) / $site_width) * $site_width}]
    set insts {}
    foreach {type master} $site_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${type}_0]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        dict set insts $type $inst
        lappend created [list $inst $left $row_y]
        incr left [[$db findMaster $master] getWidth]
    }

    # Tie the buffer's and the inverter's inputs low
    set net [odb::dbNet_create $block ${prefix}_low_0]
    [[dict get $insts tie] findITerm L] connect $net
    foreach type {buf inv} {
        foreach iterm [[dict get $insts $type] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
    lappend tie_nets [$net getName]
    incr number
}
global_connect

# Legalize the channel spares with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] || ![$inst isPlaced]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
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
    error "channel spares: legalization moved $moved cells other than the channel spares"
}
set largest_move 0.0
foreach entry $created {
    lassign $entry inst x y
    lassign [$inst getLocation] now_x now_y
    set move [um [expr {abs($now_x - $x) + abs($now_y - $y)}]]
    if {$move > $largest_move} {
        set largest_move $move
        set farthest [$inst getName]
    }
}
if {$largest_move > $move_limit} {
    error "channel spares: legalization moved $farthest [format %.2f $largest_move] um, over $move_limit um"
}

# Fix the channel spares, and keep them and their tie nets from repair
set names {}
foreach entry $created {
    set inst [lindex $entry 0]
    $inst setPlacementStatus FIRM
    lappend names [$inst getName]
}
set_dont_touch [get_cells $names]
set_dont_touch [get_nets $tie_nets]
check_placement -verbose

# Check that each spare stands in a channel or a row gap, off the blocks and their halos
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
foreach entry $created {
    set box [[lindex $entry 0] getBBox]
    if {[$box yMin] < [lindex $row_spans 0 0]} {
        error "channel spares: [[lindex $entry 0] getName] stands in the band"
    }
    foreach area $keepouts {
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] &&
            [$box yMin] < [$area yMax]} {
            error "channel spares: [[lindex $entry 0] getName] overlaps a block, halo or blockage"
        }
    }
}

# Measure each line's worst point to its nearest channel spare buffer
set buffers {}
foreach entry $created {
    set inst [lindex $entry 0]
    if {[string match *_buf_0 [$inst getName]]} {
        set box [$inst getBBox]
        lappend buffers [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
set line_reach 0.0
set worst_point ""
foreach line $lines {
    lassign $line name width x0 y0 x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set samples [expr {int(ceil($length / 0.054))}]
    for {set k 0} {$k <= $samples} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / $samples}]
        set y [expr {$y0 + ($y1 - $y0) * $k / $samples}]
        set nearest inf
        foreach {buffer_x buffer_y} $buffers {
            set nearest [expr {min($nearest, hypot($buffer_x - $x, $buffer_y - $y))}]
        }
        if {$nearest > $line_reach} {
            set line_reach $nearest
            set worst_point [format "%s at (%.2f, %.2f) um" $name $x $y]
        }
    }
}

# Count every spare against the logic cells, buffers and ties aside
set spare_total 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        incr spare_total
        continue
    }
    if {[$master isBlock] || ![$inst isPlaced] ||
        [regexp {^(BUF|HB|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr logic
}
set share [expr {100.0 * $spare_total / $logic}]

# Print the stage's figures
puts "figure: channel lines [llength $lines]"
puts "figure: channel sites [llength $sites]"
puts "figure: channel spare cells [llength $created]"
puts "figure: channel spare legalization move [format %.2f $largest_move] um at most"
puts "figure: channel line reach [format %.2f $line_reach] um to a channel spare buffer, $worst_point"
puts "figure: spare share with the channel spares [format %.2f $share]%, $spare_total spares of $logic logic cells,\
      buffers and ties aside"
if {$line_reach > $reach_limit} {
    error "channel spares: $worst_point lies [format %.2f $line_reach] um from a channel spare buffer, over\
           $reach_limit um"
}
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
    error "channel spares: share [format %.2f $share]% lies outside $share_range %"
}

# Append the channel spares to the spare stage's record
set record [open $record_file a]
foreach entry $created {
    set inst [lindex $entry 0]
    set pins [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ?
              "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]}
    }]
    puts $record [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                      {*}[lsort $pins]] "\t"]
}
close $record

write_db $results/3_3_spares.odb
write_def $results/3_3_spares.def
write_verilog $results/3_3_spares.v
