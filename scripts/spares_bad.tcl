# Faulty copy of a layout for the spare check

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Gather the spare groups
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]{2})_} [$inst getName] -> group]} {
        lappend members($group) $inst
    }
}
set groups [lsort [array names members]]
if {![llength $groups]} {
    puts "spares-bad: FAIL no spare groups in $::env(CHECK_DEF)"
    exit 1
}
puts "spares-bad: $level holds groups [lindex $groups 0] to [lindex $groups end]"

# Pick the group farthest from the core's centre, short of the last number, so that a gap in the numbers shows too
if {[llength $groups] < 2} {
    puts "spares-bad: FAIL $level holds a single group"
    exit 1
}
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set farthest -1
foreach group [lrange $groups 0 end-1] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members($group) {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sum_x / [llength $members($group)]}]
    set y [expr {$sum_y / [llength $members($group)]}]
    set distance [expr {hypot($x - $core_x, $y - $core_y)}]
    if {$distance > $farthest} {
        set farthest $distance
        set chosen [list $group $x $y]
    }
}

# Remove the group's cells and the nets left without pins
lassign $chosen group x y
set nets {}
foreach inst $members($group) {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
            lappend nets $net
        }
    }
}
foreach inst $members($group) {
    odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "spares-bad: removed group $group at ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]]) um,\
      [llength $members($group)] cells and $removed_nets nets"

# Find the channels and row gaps between the blocks, in the order and extent that the check uses
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set regions {}
if {$level eq "kru_top"} {
    set columns {}
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [$box xMax]
        dict lappend rows [$box yMin] [$box yMax]
    }
    set column_spans [lmap left [lsort -integer [dict keys $columns]] {
        list $left [tcl::mathfunc::max {*}[dict get $columns $left]]
    }]
    set row_spans [lmap bottom [lsort -integer [dict keys $rows]] {
        list $bottom [tcl::mathfunc::max {*}[dict get $rows $bottom]]
    }]
    set number 0
    foreach west [lrange $column_spans 0 end-1] east [lrange $column_spans 1 end] {
        lappend regions [list "channel $number" [lindex $west 1] [lindex $row_spans 0 0] [lindex $east 0] [$core yMax]]
        incr number
    }
    set number 0
    foreach south [lrange $row_spans 0 end-1] north [lrange $row_spans 1 end] {
        lappend regions [list "row gap $number" [$core xMin] [lindex $south 1] [$core xMax] [lindex $north 0]]
        incr number
    }
}

# Name the channel or row gap that holds a point, or nothing
proc region_of {x y} {
    foreach region $::regions {
        lassign $region name left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return $name
        }
    }
    return ""
}

# Remove the channel site whose loss leaves a channel repeater farthest from every other spare buffer
# The last site stays, so that a gap in the numbers shows as well as the count.
if {$level eq "kru_top"} {
    set site_buffers {}
    set spare_buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_c([0-9]{2})_} [$inst getName] -> site]} {
            lappend sites($site) $inst
            if {[string match *_buf_0 [$inst getName]]} {
                dict set site_buffers $site [centre $inst]
            }
        } elseif {[regexp {^spare_g[0-9]{2}_buf_} [$inst getName]]} {
            lappend spare_buffers [centre $inst]
        }
    }
    if {[dict size $site_buffers] < 2} {
        puts "spares-bad: FAIL $level holds [dict size $site_buffers] channel spare buffers, too few to remove one"
        exit 1
    }
    set repeaters {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE" ||
            ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        lassign [centre $inst] x y
        if {[region_of $x $y] ne ""} {
            lappend repeaters [list $inst $x $y]
        }
    }
    set last [lindex [lsort [dict keys $site_buffers]] end]
    set best ""
    foreach entry $repeaters {
        lassign $entry inst x y
        set nearest ""
        set distances {}
        dict for {site point} $site_buffers {
            lappend distances [list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] $site]
        }
        foreach point $spare_buffers {
            lappend distances [list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] group]
        }
        set distances [lsort -real -index 0 $distances]
        lassign [lindex $distances 0] first site
        set after [lindex $distances 1 0]
        if {$site eq "group" || $site eq $last || $first > 30.0 * $dbu} continue
        if {$best eq "" || $after > [lindex $best 0]} {
            set best [list $after $site $inst $x $y]
        }
    }
    if {$best eq "" || [lindex $best 0] <= 30.0 * $dbu} {
        puts "spares-bad: FAIL no channel site in $level whose removal leaves a channel repeater beyond 30 um"
        exit 1
    }
    lassign $best after site repeater x y
    lassign [dict get $site_buffers $site] site_x site_y
    set removed_nets 0
    foreach inst $sites($site) {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                    incr removed_nets
                }
            }
        }
        odb::dbInst_destroy $inst
    }
    puts "spares-bad: removed channel site $site at ([format %.1f [expr {$site_x / $dbu}]],\
          [format %.1f [expr {$site_y / $dbu}]]) um, [llength $sites($site)] cells and $removed_nets nets"
    puts "spares-bad: left repeater [$repeater getName] in [region_of $x $y] at ([format %.2f [expr {$x / $dbu}]],\
          [format %.2f [expr {$y / $dbu}]]) um, [format %.1f [expr {$after / $dbu}]] um from a spare buffer"
}

# Move one input of a logic cell onto a tie net of another group, so that the tie drives a load outside its spares
if {$level eq "kru_slice"} {
    set tie_net ""
    foreach net [$block getNets] {
        if {[regexp {^spare_g([0-9]{2})_low_0$} [$net getName] -> tie_group] && $tie_group ne $group} {
            set tie_net $net
            break
        }
    }
    set victim ""
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
        if {![regexp {^(NAND2|NOR2|AND2|OR2)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set victim $iterm
                break
            }
        }
        if {$victim ne ""} break
    }
    if {$tie_net eq "" || $victim eq ""} {
        puts "spares-bad: FAIL no tie net or logic input to join in $level"
        exit 1
    }
    $victim disconnect
    $victim connect $tie_net
    puts "spares-bad: tied [[$victim getInst] getName]/[[$victim getMTerm] getName] to spare net [$tie_net getName]"
}

# Free the tie of one group's flip-flops and remove its net, as a change that dropped the net while the flip-flops
# stay unused would
if {$level eq "kru_slice"} {
    set free_group ""
    foreach candidate $groups {
        if {$candidate ne $group && $candidate ne $tie_group} {
            set free_group $candidate
            break
        }
    }
    set free_tie [$block findInst spare_g${free_group}_tie_2]
    if {$free_group eq "" || $free_tie eq "NULL" || [[$free_tie findITerm L] getNet] eq "NULL"} {
        puts "spares-bad: FAIL no connected tie of a group's flip-flops to free in $level"
        exit 1
    }
    set free_net [[$free_tie findITerm L] getNet]
    set freed [expr {[llength [$free_net getITerms]] - 1}]
    odb::dbNet_destroy $free_net
    puts "spares-bad: freed spare_g${free_group}_tie_2 and removed its net, $freed flip-flop inputs left floating"
}

# Name the same cell of another group for the first used spare in a copy of the change file, as a change file with
# a wrong group number would, so that the used spare is wired but not listed and the named one is listed but unused
set change_file [expr {[info exists ::env(SPARES_CHANGE)] ? [string trim $::env(SPARES_CHANGE)] : ""}]
if {$level eq "kru_top" && $change_file ne ""} {
    if {![file isfile $change_file]} {
        puts "spares-bad: FAIL no change file '$change_file' to copy for $level"
        exit 1
    }
    set channel [open $change_file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set named_groups {}
    set dropped ""
    foreach line $lines {
        if {[regexp {^\s*connect\s+spare_g([0-9]{2})_(\S+)\s} $line -> named_group cell]} {
            lappend named_groups $named_group
            if {$dropped eq "" && $named_group ne $group} {
                set dropped [list $named_group $cell]
            }
        }
    }
    if {$dropped eq ""} {
        puts "spares-bad: FAIL no used spare in $change_file to leave out"
        exit 1
    }

    # Take the nearest group by number that the change file does not name and the faulty copy keeps
    lassign $dropped dropped_group cell
    set stand_in ""
    set ranked [lmap candidate $groups {list [expr {abs([scan $candidate %d] - [scan $dropped_group %d])}] $candidate}]
    foreach entry [lsort -integer -index 0 $ranked] {
        set candidate [lindex $entry 1]
        if {$candidate ne $group && $candidate ni $named_groups &&
            [$block findInst spare_g${candidate}_$cell] ne "NULL"} {
            set stand_in spare_g${candidate}_$cell
            break
        }
    }
    if {$stand_in eq ""} {
        puts "spares-bad: FAIL no unused spare_gNN_$cell to name for spare_g${dropped_group}_$cell"
        exit 1
    }
    set renamed 0
    set copy [lmap line $lines {
        incr renamed [regsub "^(\\s*connect\\s+)spare_g${dropped_group}_${cell}(\\s)" $line "\\1$stand_in\\2" line]
        set line
    }]
    set channel [open $::env(BAD_CHANGE) w]
    puts $channel [join $copy \n]
    close $channel
    puts "spares-bad: named $stand_in for spare_g${dropped_group}_$cell in $renamed lines of $::env(BAD_CHANGE)"
}

# Use two spares of a top without a change, and write a change file that names the wrong group for one of them
# One group's inverter takes a logic net on its input, and the file names the inverter of the nearest group by
# number instead. A channel buffer goes in front of one load of a channel repeater and is listed rightly, so that a
# used channel spare is seen to pass.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" &&
            [$iterm getNet] ne "NULL" && ![llength [[$iterm getNet] getBTerms]]} {
            return $iterm
        }
    }
    return ""
}
proc nearest_cell {point filter {channels 0}} {
    set best ""
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]] || [string match clkbuf* [$inst getName]] ||
            [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] ||
            ![regexp $filter [[$inst getMaster] getName]] || [output_net $inst] eq ""} continue
        lassign [centre $inst] x y
        if {$channels && [region_of $x $y] eq ""} continue
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return [lindex $best 1]
}
if {$level eq "kru_top" && $change_file eq ""} {
    set dropped_group [lindex [lsearch -all -inline -exact -not $groups $group] 0]
    set dropped spare_g${dropped_group}_inv_0
    set stand_in ""
    set ranked [lmap candidate $groups {list [expr {abs([scan $candidate %d] - [scan $dropped_group %d])}] $candidate}]
    foreach entry [lsort -integer -index 0 $ranked] {
        set candidate [lindex $entry 1]
        if {$candidate ni [list $group $dropped_group] && [$block findInst spare_g${candidate}_inv_0] ne "NULL"} {
            set stand_in spare_g${candidate}_inv_0
            break
        }
    }
    set spare [$block findInst $dropped]
    if {$spare eq "NULL" || $stand_in eq ""} {
        puts "spares-bad: FAIL no group inverter $dropped and another to name for it in $level"
        exit 1
    }
    set source [nearest_cell [centre $spare] {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR|DFF|SDF)}]
    if {$source eq ""} {
        puts "spares-bad: FAIL no logic cell beside $dropped to take a net from"
        exit 1
    }
    set source_pin [output_net $source]
    [$spare findITerm A] disconnect
    [$spare findITerm A] connect [$source_pin getNet]
    puts "spares-bad: wired $dropped/A to net [[$source_pin getNet] getName] of [$source getName]"
    set lines [list "# Faulty change file: names $stand_in for $dropped" \
                   "connect  $stand_in  A  =[$source getName]/[[$source_pin getMTerm] getName]"]
    puts "spares-bad: named $stand_in for $dropped in 1 lines of $::env(BAD_CHANGE)"

    # Put a channel buffer in front of the first load of the nearest channel repeater
    set site_buffer ""
    foreach inst [$block getInsts] {
        if {[regexp {^spare_c[0-9]{2}_buf_0$} [$inst getName]]} {
            set site_buffer $inst
            break
        }
    }
    set repeater [expr {$site_buffer eq "" ? "" : [nearest_cell [centre $site_buffer] {^BUFx} 1]}]
    if {$repeater eq ""} {
        puts "spares-bad: FAIL no channel spare buffer and repeater to join in $level"
        exit 1
    }
    set repeater_pin [output_net $repeater]
    set load ""
    foreach iterm [[$repeater_pin getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            set load $iterm
            break
        }
    }
    if {$load eq ""} {
        puts "spares-bad: FAIL repeater [$repeater getName] drives no load"
        exit 1
    }
    set trial_net [odb::dbNet_create $block eco_spare_trial]
    $load disconnect
    $load connect $trial_net
    [$site_buffer findITerm A] disconnect
    [$site_buffer findITerm A] connect [$repeater_pin getNet]
    [$site_buffer findITerm Y] connect $trial_net
    set load_name "[[$load getInst] getName]  [[$load getMTerm] getName]"
    lappend lines "connect  [$site_buffer getName]  A  =[$repeater getName]/[[$repeater_pin getMTerm] getName]" \
                  "connect  $load_name  eco_spare_trial" \
                  "connect  [$site_buffer getName]  Y  eco_spare_trial"
    puts "spares-bad: put [$site_buffer getName] in front of [[$load getInst] getName]/[[$load getMTerm] getName] on\
          the net of repeater [$repeater getName], listed rightly"
    set channel [open $::env(BAD_CHANGE) w]
    puts $channel [join $lines \n]
    close $channel
}

# Connect the unloaded tie of revision bit 0 to its partner's net
if {$level eq "kru_top"} {
    set prefix u_axil_regs.u_metal_revision_0
    foreach inst [$block getInsts] {
        if {[regexp {^u_axil_regs[./]u_metal_revision_0[./]u_(high|low)$} [string map {\\ {}} [$inst getName]] -> side]} {
            set tie($side) $inst
        }
    }
    foreach side {high low} {
        if {![info exists tie($side)]} {
            puts "spares-bad: FAIL no tie cell $prefix.u_$side"
            exit 1
        }
        set inst $tie($side)
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set output($side) $iterm
            }
        }
        set net [$output($side) getNet]
        set loads($side) [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {($loads(high) > 0) == ($loads(low) > 0)} {
        puts "spares-bad: FAIL $prefix has not exactly one tie connected in the good layout"
        exit 1
    }
    set connected [expr {$loads(high) ? "high" : "low"}]
    set open [expr {$loads(high) ? "low" : "high"}]
    set target [$output($connected) getNet]
    set old [$output($open) getNet]
    if {$old ne "NULL"} {
        $output($open) disconnect
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $output($open) connect $target
    puts "spares-bad: connected both ties of $prefix to net [$target getName], u_$open joining u_$connected"
}

# Move the readers of revision bit 1 onto the net of bit 2, as a metal change that took the wrong pair would
if {$level eq "kru_top"} {
    foreach bit {1 2} {
        foreach inst [$block getInsts] {
            if {[regexp "^u_axil_regs\[./\]u_metal_revision_${bit}\[./\]u_low\$" [string map {\\ {}} [$inst getName]]]} {
                set low_net($bit) [[$inst findITerm L] getNet]
            }
        }
        if {![info exists low_net($bit)] || $low_net($bit) eq "NULL"} {
            puts "spares-bad: FAIL no connected tie-low of revision bit $bit"
            exit 1
        }
    }
    set moved 0
    foreach iterm [$low_net(1) getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        $iterm disconnect
        $iterm connect $low_net(2)
        incr moved
    }
    puts "spares-bad: moved $moved readers of revision bit 1 to net [$low_net(2) getName]"
}

# Release the open tie of revision bit 3 from its fixed place
if {$level eq "kru_top"} {
    set loose ""
    foreach inst [$block getInsts] {
        if {[regexp {^u_axil_regs[./]u_metal_revision_3[./]u_high$} [string map {\\ {}} [$inst getName]]]} {
            set loose $inst
        }
    }
    if {$loose eq ""} {
        puts "spares-bad: FAIL no tie cell u_axil_regs.u_metal_revision_3.u_high"
        exit 1
    }
    $loose setPlacementStatus PLACED
    puts "spares-bad: released u_axil_regs.u_metal_revision_3.u_high from FIXED to PLACED"
}

write_def $::env(BAD_DEF)
puts "spares-bad: wrote $::env(BAD_DEF)"
