# Spare cell and metal revision check

set platform $::env(PLATFORM_DIR)
set wanted_level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set failures 0
set capped_failures 0
proc fail {text {capped 0}} {
    global failures capped_failures
    incr failures
    # Print no more than 40 connection and placement findings, then count the rest
    if {$capped && [incr capped_failures] > 40} return
    puts "check-spares: FAIL $text"
}
proc stop {} {
    global failures wanted_level
    puts "check-spares: FAIL $wanted_level, $failures [expr {$failures == 1 ? {finding} : {findings}}]"
    exit 1
}

# Read the kit, the slice abstract and the layout
set inputs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_128x64.lef]
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
    lappend inputs $lef
}
set change_file [expr {[info exists ::env(SPARES_CHANGE)] ? [string trim $::env(SPARES_CHANGE)] : ""}]
foreach file [concat $inputs [list $::env(CHECK_DEF)] [expr {$change_file eq "" ? {} : [list $change_file]}]] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "no file $file"
    }
}
if {$failures} stop

# Read the used spares from the change file
# Every spare named in a connect line is used. The other lines (load, unload, layers) touch no spare.
set listed {}
if {$change_file ne ""} {
    puts "check-spares: reading $change_file"
    set channel [open $change_file]
    set wanted_words [dict create connect 4 load 3 unload 3 layers 3]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string match #* [lindex $words 0]]} continue
        set keyword [lindex $words 0]
        if {![dict exists $wanted_words $keyword] || [llength $words] != [dict get $wanted_words $keyword]} {
            fail "line $line_number of $change_file is not understood: [string trim $line]"
            continue
        }
        if {$keyword eq "connect" && [string match spare_* [lindex $words 1]]} {
            dict lappend listed [lindex $words 1] $line_number
        }
    }
    close $channel
    puts "check-spares: the change file lists [dict size $listed] used spares"
}
foreach lef $inputs {
    read_lef $lef
}
puts "check-spares: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$wanted_level ne "" && $level ne $wanted_level} {
    fail "the layout holds $level, not $wanted_level"
    stop
}
set wanted_level $level
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Contents of a spare group: type, master and count
set spare_types {
    inv   {INVx2_ASAP7_75t_L 3}
    buf   {BUFx4_ASAP7_75t_L 2}
    nand2 {NAND2x1_ASAP7_75t_L 2}
    nor2  {NOR2x1_ASAP7_75t_L 2}
    and2  {AND2x2_ASAP7_75t_L 2}
    or2   {OR2x2_ASAP7_75t_L 2}
    aoi22 {AOI22x1_ASAP7_75t_L 2}
    oai21 {OAI21x1_ASAP7_75t_L 1}
    mux   {AO22x1_ASAP7_75t_L 2}
    xor2  {XOR2x1_ASAP7_75t_L 1}
    xnor2 {XNOR2x1_ASAP7_75t_L 1}
    dff   {SDFHx1_ASAP7_75t_L 2}
    tie   {TIELOx1_ASAP7_75t_L 3}
}
set distance_limit 30.0
set share_range {0.5 2.0}

# Sort the instances into spares and logic cells
# Logic cells are the placed standard cells other than spares, fill, tap cells, tie cells and buffers.
set spares {}
set logic_names {}
set logic_centres {}
set buffer_names {}
set buffer_centres {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_g([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> group type] || ![dict exists $spare_types $type]} {
            fail "$name ($master_name) does not follow the spare names spare_gNN_<type>_<k>"
            continue
        }
        set wanted_master [lindex [dict get $spare_types $type] 0]
        if {$master_name ne $wanted_master} {
            fail "$name is $master_name, not $wanted_master"
        }
        lappend spares $inst
        lappend members($group) $inst
        lappend kind($group,$type) $inst
        lappend by_type($type) $inst
        continue
    }
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} continue
    if {[regexp {^(BUF|HB|TIE)} $master_name]} {
        lappend buffer_centres {*}[centre $inst]
        lappend buffer_names $name
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
    lappend logic_names $name
    lappend logic_centres {*}[centre $inst]
}

# Count the groups and their spares by type
# The spare stage sets the number of groups from the floorplan, and the plan gives it for each level.
set groups [lsort -integer [lmap group [array names members] {scan $group %d}]]
set spare_count [llength $spares]
puts "check-spares: $level groups [llength $groups], spares $spare_count"
if {!$spare_count} {
    fail "no spare cells, no instance named spare_gNN_<type>_<k>"
}
set groups_wanted [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : ""}]
if {![string is integer -strict $groups_wanted] || $groups_wanted < 1} {
    fail "no expected group count for $level, SPARE_GROUPS is '$groups_wanted'"
} elseif {[llength $groups] != $groups_wanted} {
    fail "$level holds [llength $groups] spare groups, $groups_wanted wanted"
} elseif {[llength $groups] && [lindex $groups end] != $groups_wanted - 1} {
    fail "the groups of $level run to [format %02d [lindex $groups end]], not to [format %02d [expr {$groups_wanted - 1}]]"
}
if {[llength $groups]} {
    for {set number 0} {$number <= [lindex $groups end]} {incr number} {
        if {$number ni $groups} {
            fail "group [format %02d $number] is missing, the groups run from 00 to [format %02d [lindex $groups end]]"
        }
    }
}
foreach number $groups {
    set group [format %02d $number]
    dict for {type spec} $spare_types {
        set count [expr {[info exists kind($group,$type)] ? [llength $kind($group,$type)] : 0}]
        if {!$count} {
            fail "group $group has no $type"
        } elseif {$count != [lindex $spec 1]} {
            fail "group $group holds $count $type, [lindex $spec 1] wanted"
        }
    }
}
set counts {}
dict for {type spec} $spare_types {
    lappend counts "$type [expr {[info exists by_type($type)] ? [llength $by_type($type)] : 0}]"
}
puts "check-spares: $level spares by type: [join $counts {, }]"

# Check the spares' share of the logic cells
set logic_count [llength $logic_names]
if {!$logic_count} {
    fail "no logic cells to measure the share against"
} else {
    set share [expr {100.0 * $spare_count / $logic_count}]
    puts "check-spares: $level share [format %.2f $share]% spares of $logic_count logic cells (placed standard cells\
          other than spares, fill, tap cells, tie cells and buffers BUF* and HB*), limits [lindex $share_range 0] to\
          [lindex $share_range 1]%"
    if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
        fail "the spares are [format %.2f $share]% of the logic cells, outside [lindex $share_range 0] to\
              [lindex $share_range 1]%"
    }
}

# Name the pins that drive a net other than the given one
proc drivers {net except} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $except} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] in {OUTPUT INOUT}} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}
proc pin_name {term} {
    if {[string match *dbBTerm* $term]} {
        return "port [$term getName]"
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Find the change file's spares in the layout
set spare_names {}
foreach inst $spares {
    dict set spare_names [$inst getName] $inst
}
dict for {name lines} $listed {
    if {![dict exists $spare_names $name]} {
        fail "spare $name of the change file (line [join $lines {, }]) is not in the layout"
    }
}

# Name the spares that a tie holds: the third tie holds the group's flip-flops, the first two share its other cells
proc held_spares {group k} {
    global spare_types kind
    set held {}
    dict for {type spec} $spare_types {
        if {$type eq "tie" || ($type eq "dff") != ($k == 2)} continue
        if {[info exists kind($group,$type)]} {
            lappend held {*}$kind($group,$type)
        }
    }
    return $held
}

# Match a spare's wiring to the change file: a listed spare must be wired and drive a load, any other stays unwired
proc match_change {name group wired loads} {
    global listed used_count used_groups
    if {[dict exists $listed $name]} {
        incr used_count
        dict incr used_groups $group
        if {![llength $wired]} {
            fail "$name is listed in the change file (line [join [dict get $listed $name] {, }]) but unused, every\
                  input tied by group $group and no load"
        } elseif {!$loads} {
            fail "used spare $name drives no load"
        }
    } elseif {[llength $wired]} {
        fail "$name is wired but not listed in the change file:\
              [join [lrange $wired 0 5] {, }][expr {[llength $wired] > 6 ? {, ...} : {}}]"
    }
}

# Check every spare's inputs, outputs and placement
# A spare that the change file lists is used: it must drive a load, and each input taken off the ties must have one
# driver. Every other spare stays as the spare stage left it, every input tied low by its group and no load.
set checked_pins 0
set used_count 0
set used_groups {}
set open_ties {}
foreach inst $spares {
    set name [$inst getName]
    regexp {^spare_g([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> group type k
    set flop [expr {$type eq "dff"}]
    set used [dict exists $listed $name]
    set wired {}
    set loads 0
    # The database keeps the DEF's FIXED as FIRM or LOCKED
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
        fail "$name is $status, not FIXED" 1
    }
    # Hold a tie's net to the inputs of its own group's spares, unless the change uses the tie
    if {$type eq "tie"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach term [concat [$net getITerms] [$net getBTerms]] {
                if {$term eq $iterm} continue
                incr checked_pins
                incr loads
                if {[string match *dbBTerm* $term] || ![regexp "^spare_g${group}_" [[$term getInst] getName]] ||
                    [[$term getMTerm] getIoType] ne "INPUT"} {
                    lappend wired "load [pin_name $term]"
                    if {!$used} {
                        fail "tie net [$net getName] of $name also reaches [pin_name $term], which is not an input of\
                              a spare of group $group" 1
                    }
                }
            }
        }

        # Allow a tie without a load only where every spare that it held is used
        if {!$loads && !$used} {
            set unused [lmap spare [held_spares $group $k] {
                expr {[dict exists $listed [$spare getName]] ? [continue] : [$spare getName]}
            }]
            if {[llength $unused]} {
                fail "$name has no net or no load, but [llength $unused] spares that it held are not used:\
                      [join [lrange $unused 0 3] {, }][expr {[llength $unused] > 4 ? {, ...} : {}}]"
            } else {
                lappend open_ties $name
            }
        }
        match_change $name $group $wired $loads
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        incr checked_pins
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net eq "NULL"} continue
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {!$others} continue
            lappend wired "output $pin"
            if {$used} {
                set sources {}
                foreach term [concat [$net getITerms] [$net getBTerms]] {
                    if {$term eq $iterm} continue
                    set direction [expr {[string match *dbBTerm* $term] ? [$term getIoType] :
                                         [[$term getMTerm] getIoType]}]
                    if {[string match *dbBTerm* $term] ? $direction eq "INPUT" : $direction ne "INPUT"} {
                        lappend sources [pin_name $term]
                    } else {
                        incr loads
                    }
                }
                if {[llength $sources]} {
                    fail "output $pin of used spare $name shares net [$net getName] with [join $sources {, }]" 1
                }
                continue
            }
            set sample [lmap term [lrange [concat [$net getITerms] [$net getBTerms]] 0 3] {
                expr {$term eq $iterm ? [continue] : [pin_name $term]}
            }]
            if {$flop} {
                fail "scan output $pin of spare flip-flop $name is on net [$net getName] with $others other pins\
                      ([join $sample {, }]), in a scan chain or loaded" 1
            } else {
                fail "output $pin of $name is loaded, net [$net getName] has $others other pins ([join $sample {, }])" 1
            }
            continue
        }
        if {$net eq "NULL"} {
            fail "input $pin of $name is floating" 1
            continue
        }
        set sources [drivers $net ""]
        if {[llength $sources] == 1 && [string match *dbITerm* [lindex $sources 0]]} {
            set source [[lindex $sources 0] getInst]
            if {[regexp "^spare_g${group}_tie_\\d+\$" [$source getName]] &&
                [string match TIELO* [[$source getMaster] getName]]} continue
        }
        lappend wired "input $pin"
        set source_text [expr {[llength $sources] ? [join [lmap term $sources {pin_name $term}] {, }] : "nothing"}]
        if {$used} {
            if {[llength $sources] != 1} {
                fail "input $pin of used spare $name is on net [$net getName] driven by $source_text, not by one\
                      driver" 1
            }
        } elseif {$flop && $pin eq "SI"} {
            fail "scan input SI of spare flip-flop $name is on net [$net getName] driven by $source_text, in a scan\
                  chain or not tied low by group $group" 1
        } elseif {$flop && $pin eq "CLK"} {
            fail "clock pin CLK of spare flip-flop $name is on net [$net getName] driven by $source_text, not tied low\
                  by group $group" 1
        } else {
            fail "input $pin of $name is on net [$net getName] driven by $source_text, not by a tie cell of group\
                  $group" 1
        }
    }
    match_change $name $group $wired $loads
}
puts "check-spares: $level $checked_pins pins of [llength $spares] spares checked for ties, loads and placement"

# Count the spares that the change uses and those left
set group_counts {}
foreach group [lsort [dict keys $used_groups]] {
    lappend group_counts "group $group: [dict get $used_groups $group]"
}
set used_text [expr {[llength $group_counts] ? "$used_count ([join $group_counts {, }])" : $used_count}]
puts "check-spares: $level spares used $used_text, left [expr {$spare_count - $used_count}] of $spare_count"
if {[llength $open_ties]} {
    puts "check-spares: $level ties without a load, every spare that they held used: [join $open_ties {, }]"
}

# Measure from every logic cell to the nearest spare of each type
# The distances count every spare as placed, those that a change uses included, so they measure the groups that the
# spare stage placed and not the spares left for a later change.
set limit_dbu [expr {$distance_limit * $dbu}]
set limit_square [expr {$limit_dbu * $limit_dbu}]
set largest_all -1.0
set per_type {}
dict for {type spec} $spare_types {
    set points {}
    foreach inst [expr {[info exists by_type($type)] ? $by_type($type) : {}}] {
        if {[$inst isPlaced]} {
            lappend points {*}[centre $inst]
        }
    }
    if {![llength $points]} {
        fail "no placed spare $type to measure the distance to"
        lappend per_type "$type none"
        continue
    }
    set largest -1.0
    set worst ""
    set over 0
    foreach {x y} $logic_centres cell $logic_names {
        set best 1e30
        foreach {spare_x spare_y} $points {
            set square [expr {($spare_x - $x) * ($spare_x - $x) + ($spare_y - $y) * ($spare_y - $y)}]
            if {$square < $best} {
                set best $square
            }
        }
        if {$best > $limit_square} {
            incr over
        }
        if {$best > $largest} {
            set largest $best
            set worst [list $cell $x $y]
        }
    }
    if {$largest < 0} continue
    set distance [expr {sqrt($largest) / $dbu}]
    lassign $worst cell x y
    lappend per_type "$type [format %.1f $distance]"
    if {$distance > $largest_all} {
        set largest_all $distance
        set worst_all [list $type $cell $x $y]
    }
    if {$over} {
        fail "$over logic cells lie farther than $distance_limit um from a spare $type, the worst $cell at\
              ([format %.2f [um $x]], [format %.2f [um $y]]) um, [format %.1f $distance] um"
    }
}
puts "check-spares: $level largest distance to the nearest spare of each type, um: [join $per_type {, }]"
if {$largest_all >= 0} {
    lassign $worst_all type cell x y
    puts "check-spares: $level largest distance [format %.1f $largest_all] um, limit $distance_limit um, from $cell at\
          ([format %.2f [um $x]], [format %.2f [um $y]]) um to a spare $type"
}

# Measure from every logic cell to the nearest group that holds every type
# A group's reach from a cell is its farthest type, each type taken at its nearest cell of the group.
set group_places {}
foreach number $groups {
    set group [format %02d $number]
    set places {}
    dict for {type spec} $spare_types {
        set points {}
        foreach inst [expr {[info exists kind($group,$type)] ? $kind($group,$type) : {}}] {
            if {[$inst isPlaced]} {
                lappend points {*}[centre $inst]
            }
        }
        lappend places $points
    }
    dict set group_places $group $places
}
set group_largest -1.0
set group_worst ""
set group_over 0
foreach {x y} $logic_centres cell $logic_names {
    set best 1e30
    dict for {group places} $group_places {
        set reach 0.0
        foreach points $places {
            set nearest 1e30
            foreach {spare_x spare_y} $points {
                set nearest [expr {min($nearest, hypot($spare_x - $x, $spare_y - $y))}]
            }
            set reach [expr {max($reach, $nearest)}]
            if {$reach >= $best} break
        }
        set best [expr {min($best, $reach)}]
    }
    if {$best > $limit_dbu} {
        incr group_over
    }
    if {$best > $group_largest} {
        set group_largest $best
        set group_worst $cell
    }
}
if {[dict size $group_places] && $group_largest >= 0} {
    puts "check-spares: $level largest distance to a whole group [format %.1f [expr {$group_largest / $dbu}]] um, limit\
          $distance_limit um, from $group_worst"
    if {$group_over} {
        fail "$group_over logic cells lie farther than $distance_limit um from every group that holds every type, the\
              worst $group_worst at [format %.1f [expr {$group_largest / $dbu}]] um"
    }
}

# Report how far the buffers and ties, which the distance rule leaves out, lie from a spare buffer
# The top's channels and row gap hold only repeaters, clock buffers and ties, and no spare group, so that they stay plain.
set spare_buffers {}
foreach inst [expr {[info exists by_type(buf)] ? $by_type(buf) : {}}] {
    lappend spare_buffers {*}[centre $inst]
}
if {[llength $spare_buffers] && [llength $buffer_names]} {
    set far 0
    set farthest -1.0
    foreach {x y} $buffer_centres cell $buffer_names {
        set nearest 1e30
        foreach {spare_x spare_y} $spare_buffers {
            set nearest [expr {min($nearest, hypot($spare_x - $x, $spare_y - $y))}]
        }
        if {$nearest > $limit_dbu} {
            incr far
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [list $cell $x $y]
        }
    }
    lassign $farthest_cell cell x y
    puts "check-spares: $level buffers and ties apart from the rule: $far of [llength $buffer_names] lie farther than\
          $distance_limit um from a spare buffer, the farthest $cell at ([format %.2f [um $x]], [format %.2f [um $y]]) um,\
          [format %.1f [expr {$farthest / $dbu}]] um"
}

# Read the metal revision from the tie pairs of the top
# The revision bits exist only in the top's register block.
if {$level eq "kru_top"} {
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_axil_regs[./]u_metal_revision_([0-9]+)[./]u_(high|low)$} $name -> bit side]} {
            set pair($bit,$side) $inst
        }
    }

    # Count the pins on a tie's output net other than the tie itself
    proc tie_loads {inst} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return [list 0 none]
            }
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            return [list $loads [$net getName]]
        }
        return [list 0 none]
    }

    # List the bits of the register block's read data that a tie's net reaches through logic
    proc read_registers {tie} {
        set nets {}
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        set seen {}
        set bits {}
        for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                    set inst [$iterm getInst]
                    if {[dict exists $seen $inst]} continue
                    dict set seen $inst 1
                    if {[[$inst getMaster] isSequential]} {
                        if {[regexp {^u_axil_regs[./]read_data\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
                            lappend bits $bit
                        }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
        return [lsort -integer -unique $bits]
    }

    set bits {}
    for {set bit 3} {$bit >= 0} {incr bit -1} {
        set prefix u_axil_regs.u_metal_revision_$bit
        set present 1
        foreach side {high low} pattern {TIEHI* TIELO*} {
            if {![info exists pair($bit,$side)]} {
                fail "no tie cell $prefix.u_$side"
                set present 0
                continue
            }
            set master [[$pair($bit,$side) getMaster] getName]
            if {![string match $pattern $master]} {
                fail "$prefix.u_$side is $master, not $pattern"
                set present 0
            }
        }
        if {!$present} {
            lappend bits ?
            continue
        }

        # Keep both ties where the spare stage fixed them, so that a later stage cannot move the pair apart
        foreach side {high low} {
            set status [$pair($bit,$side) getPlacementStatus]
            if {$status ni {FIRM LOCKED}} {
                fail "$prefix.u_$side is $status, not FIXED"
            }
        }
        lassign [centre $pair($bit,high)] high_x high_y
        lassign [centre $pair($bit,low)] low_x low_y
        set offset [um [expr {abs($high_x - $low_x)}]]
        if {$offset > 2.0 || $high_y != $low_y} {
            fail "the ties of $prefix are not side by side in one row, [format %.2f $offset] um apart in x, at y\
                  [format %.3f [um $high_y]] and [format %.3f [um $low_y]] um"
        }
        lassign [tie_loads $pair($bit,high)] high_loads high_net
        lassign [tie_loads $pair($bit,low)] low_loads low_net
        if {$high_loads && $low_loads} {
            fail "both ties of $prefix are connected, u_high to $high_loads pins of net $high_net and u_low to\
                  $low_loads pins of net $low_net"
            lappend bits ?
        } elseif {!$high_loads && !$low_loads} {
            fail "neither tie of $prefix is connected"
            lappend bits ?
        } else {
            lappend bits [expr {$high_loads ? 1 : 0}]

            # Follow the connected tie through the read logic to the registers, which must be this bit's alone
            set reached [read_registers [expr {$high_loads ? $pair($bit,high) : $pair($bit,low)}]]
            puts "check-spares: $level $prefix reaches read_data bits [expr {[llength $reached] ? [join $reached {, }] : {none}}]"
            if {$reached ne [list $bit]} {
                fail "the connected tie of $prefix reaches read_data bits [join $reached {, }], not bit $bit alone"
            }
        }
    }

    # Parse METAL_REVISION from the register RTL
    set rtl_file [expr {[info exists ::env(SPARES_RTL)] ? [string trim $::env(SPARES_RTL)] : ""}]
    set expected ""
    if {$rtl_file eq ""} {
        fail "no register RTL given to read METAL_REVISION from, SPARES_RTL is empty"
    } elseif {![file isfile $rtl_file]} {
        fail "no RTL file $rtl_file to read METAL_REVISION from"
    } else {
        set text [read [open $rtl_file]]
        if {[regexp {localparam\s*(?:\[[^\]]*\]\s*)?METAL_REVISION\s*=\s*([^;]+);} $text -> literal]} {
            set literal [string map {_ {}} [string trim $literal]]
            if {[regexp {^[0-9]+$} $literal]} {
                set expected [scan $literal %d]
            } elseif {[regexp {^[0-9]*'[sS]?([bdhoBDHO])([0-9a-fA-F]+)$} $literal -> base digits]} {
                switch -nocase $base {
                    d { if {[regexp {^[0-9]+$} $digits]} { set expected [scan $digits %d] } }
                    h { set expected [scan $digits %x] }
                    o { if {[regexp {^[0-7]+$} $digits]} { set expected [scan $digits %o] } }
                    b {
                        if {[regexp {^[01]+$} $digits]} {
                            set expected 0
                            foreach digit [split $digits ""] {
                                set expected [expr {2 * $expected + $digit}]
                            }
                        }
                    }
                }
            }
            if {$expected eq "" || $expected > 15} {
                fail "METAL_REVISION = $literal in $rtl_file is not a four-bit value"
                set expected ""
            }
        } else {
            fail "no METAL_REVISION localparam in $rtl_file"
        }
    }

    set read_value ""
    if {"?" ni $bits} {
        set read_value 0
        foreach bit $bits {
            set read_value [expr {2 * $read_value + $bit}]
        }
    }
    puts "check-spares: $level metal revision [expr {$read_value eq {} ? {unread} : $read_value}] from the tie pairs\
          (bits 3 to 0: [join $bits {}]), METAL_REVISION [expr {$expected eq {} ? {unparsed} : $expected}] in\
          $rtl_file"
    if {$read_value ne "" && $expected ne "" && $read_value != $expected} {
        fail "the tie pairs give metal revision $read_value, the RTL sets METAL_REVISION $expected"
    }
}

if {$capped_failures > 40} {
    puts "check-spares: [expr {$capped_failures - 40}] more connection and placement findings not printed"
}
if {$failures} stop
puts "check-spares: PASS $level"
