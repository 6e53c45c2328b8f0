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

# Contents of a channel site: type and master, one of each
set channel_types {
    buf BUFx4_ASAP7_75t_L
    inv INVx2_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
}
set site_pitch 40.0
set line_limit 22.0

# Sort the instances into spares and logic cells
# Logic cells are the placed standard cells other than spares, fill, tap cells, tie cells and buffers.
# A channel spare is filed under its site as cNN, beside the groups' NN.
set spares {}
set channel_spares {}
set logic_names {}
set logic_centres {}
set buffer_names {}
set buffer_centres {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^spare_c([0-9]{2})_([a-z0-9]+)_0$} $name -> site type] && [dict exists $channel_types $type]} {
        set wanted_master [dict get $channel_types $type]
        if {$master_name ne $wanted_master} {
            fail "$name is $master_name, not $wanted_master"
        }
        lappend spares $inst
        lappend channel_spares $inst
        lappend sites($site) $inst
        lappend kind(c$site,$type) $inst
        continue
    }
    if {[string match spare_* $name]} {
        if {![regexp {^spare_g([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> group type] || ![dict exists $spare_types $type]} {
            fail "$name ($master_name) does not follow the spare names spare_gNN_<type>_<k> or\
                  spare_cNN_<buf|inv|tie>_0"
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

    # Leave the revision ties out of the buffers and ties, since a metal change swaps them and never buffers them
    if {[regexp {^(BUF|HB|TIE)} $master_name]} {
        if {[regexp {^u_axil_regs[./]u_metal_revision_[0-9]+[./]u_(high|low)$} [string map {\\ {}} $name]]} continue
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
puts "check-spares: $level groups [llength $groups], channel sites [array size sites], spares $spare_count"
if {![array size members]} {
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

# Count the channel sites and their cells
# The top's spare stage puts one buffer, one inverter and one tie at each site on the channels' centre lines.
set sites_wanted [expr {[info exists ::env(CHANNEL_SITES)] ? $::env(CHANNEL_SITES) : ""}]
set site_numbers [lsort -integer [lmap site [array names sites] {scan $site %d}]]
if {![string is integer -strict $sites_wanted] || $sites_wanted < 0} {
    fail "no expected channel site count for $level, CHANNEL_SITES is '$sites_wanted'"
} elseif {[llength $site_numbers] != $sites_wanted} {
    fail "$level holds [llength $site_numbers] channel spare sites, $sites_wanted wanted"
}
if {[llength $site_numbers]} {
    for {set number 0} {$number <= max([lindex $site_numbers end], $sites_wanted - 1)} {incr number} {
        if {$number ni $site_numbers} {
            fail "channel site [format %02d $number] is missing, the sites run from 00 to\
                  [format %02d [expr {max([lindex $site_numbers end], $sites_wanted - 1)}]]"
        }
    }
}
foreach number $site_numbers {
    set site [format %02d $number]
    dict for {type master} $channel_types {
        set count [expr {[info exists kind(c$site,$type)] ? [llength $kind(c$site,$type)] : 0}]
        if {$count != 1} {
            fail "channel site $site holds $count $type, 1 wanted"
        }
    }
}
puts "check-spares: $level channel spares [llength $channel_spares] at [llength $site_numbers] sites"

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

# Find the channels between the block columns and the row gaps between the block rows
# A channel runs from the bottom row's lower edge to the core's top. The strip below the bottom row is the band's.
set regions {}
set core [$block getCoreArea]
if {[llength $channel_spares] || ([string is integer -strict $sites_wanted] && $sites_wanted > 0)} {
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
    if {![llength $regions]} {
        fail "$level has no channel or row gap for its channel spares between [dict size $columns] block columns and\
              [dict size $rows] block rows"
    }
    foreach region $regions {
        lassign $region name left bottom right top
        puts "check-spares: $level $name from ([format %.3f [um $left]], [format %.3f [um $bottom]]) to\
              ([format %.3f [um $right]], [format %.3f [um $top]]) um"
    }
}

# Name the channel or row gap that holds a point, or the rest of the level
proc region_of {x y} {
    foreach region $::regions {
        lassign $region name left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return $name
        }
    }
    return [expr {[llength $::regions] ? "the band" : "the core"}]
}

# Check that each channel spare stands wholly in a channel or a row gap, clear of the blocks and their halos
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [$blockage getBBox] "a halo or blockage"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [$inst getBBox] "block [$inst getName]"
    }
}
if {[llength $channel_spares] && ![llength [$block getBlockages]]} {
    fail "the layout holds no placement blockage, so the channel spares cannot be checked against the halos"
}
set site_regions {}
foreach inst $channel_spares {
    set box [$inst getBBox]
    set holders {}
    foreach region $regions {
        lassign $region name left bottom right top
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
            lappend holders $name
        }
    }
    lassign [centre $inst] x y
    if {![llength $holders]} {
        fail "channel spare [$inst getName] at ([format %.2f [um $x]], [format %.2f [um $y]]) um stands in\
              [region_of $x $y], not wholly in a channel or row gap" 1
    }

    # Count a site where a channel crosses a row gap for both
    if {[string match *_buf_0 [$inst getName]]} {
        foreach name $holders {
            dict lappend site_regions $name [$inst getName]
        }
    }
    foreach {area what} $keepouts {
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] &&
            [$box yMin] < [$area yMax]} {
            fail "channel spare [$inst getName] at ([format %.2f [um $x]], [format %.2f [um $y]]) um overlaps $what" 1
        }
    }
}

# Count each line's sites and measure its worst point to the nearest channel spare buffer
# Sites at most 40 um apart and 20 um from the ends, moved by at most 2 um, leave no point farther than 22 um.
set channel_buffers {}
foreach inst $channel_spares {
    if {[string match *_buf_0 [$inst getName]]} {
        lappend channel_buffers {*}[centre $inst]
    }
}
foreach region $regions {
    lassign $region name left bottom right top
    set along_x [expr {$right - $left > $top - $bottom}]
    set x0 [expr {$along_x ? $left : ($left + $right) / 2.0}]
    set y0 [expr {$along_x ? ($bottom + $top) / 2.0 : $bottom}]
    set x1 [expr {$along_x ? $right : $x0}]
    set y1 [expr {$along_x ? $y0 : $top}]
    set length [um [expr {hypot($x1 - $x0, $y1 - $y0)}]]
    set wanted [expr {int(ceil($length / $site_pitch))}]
    set held [expr {[dict exists $site_regions $name] ? [llength [dict get $site_regions $name]] : 0}]
    if {$held < $wanted} {
        fail "$name holds $held channel sites, $wanted wanted on its [format %.2f $length] um line"
    }
    if {![llength $channel_buffers]} {
        fail "the centre line of $name has no channel spare buffer to reach"
        continue
    }
    set samples [expr {int(ceil($length / 0.054))}]
    set farthest -1.0
    for {set k 0} {$k <= $samples} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * double($k) / $samples}]
        set y [expr {$y0 + ($y1 - $y0) * double($k) / $samples}]
        set nearest 1e30
        foreach {buffer_x buffer_y} $channel_buffers {
            set nearest [expr {min($nearest, hypot($buffer_x - $x, $buffer_y - $y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set worst [list $x $y]
        }
    }
    lassign $worst x y
    puts "check-spares: $level $name line [format %.2f $length] um, $held sites, farthest point\
          [format %.1f [um $farthest]] um from a channel spare buffer, at ([format %.2f [um $x]],\
          [format %.2f [um $y]]) um"
    if {[um $farthest] > $line_limit} {
        fail "the centre line of $name lies up to [format %.1f [um $farthest]] um from a channel spare buffer, at\
              ([format %.2f [um $x]], [format %.2f [um $y]]) um, over $line_limit um"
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

# Name the spares that a tie holds: the third tie holds the group's flip-flops, the first two share its other cells,
# and a channel site's one tie holds its buffer and inverter
proc held_spares {group k} {
    global spare_types channel_types kind
    set held {}
    if {[string match c* $group]} {
        foreach type {buf inv} {
            if {[info exists kind($group,$type)]} {
                lappend held {*}$kind($group,$type)
            }
        }
        return $held
    }
    dict for {type spec} $spare_types {
        if {$type eq "tie" || ($type eq "dff") != ($k == 2)} continue
        if {[info exists kind($group,$type)]} {
            lappend held {*}$kind($group,$type)
        }
    }
    return $held
}

# Match a spare's wiring to the change file: a listed spare must be wired and drive a load, any other stays unwired
proc match_change {name group home wired loads} {
    global listed used_count used_groups
    if {[dict exists $listed $name]} {
        incr used_count
        dict incr used_groups $home
        if {![llength $wired]} {
            fail "$name is listed in the change file (line [join [dict get $listed $name] {, }]) but unused, every\
                  input tied by $home and no load"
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
# driver. Every other spare stays as the spare stage left it, every input tied low by its group or site and no load.
set checked_pins 0
set used_count 0
set used_groups {}
set open_ties {}
foreach inst $spares {
    set name [$inst getName]
    regexp {^spare_([gc])([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> letter number type k
    set group [string map {g {}} $letter$number]
    set home [expr {$letter eq "g" ? "group $number" : "channel site $number"}]
    set flop [expr {$type eq "dff"}]
    set used [dict exists $listed $name]
    set wired {}
    set loads 0
    # The database keeps the DEF's FIXED as FIRM or LOCKED
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
        fail "$name is $status, not FIXED" 1
    }
    # Hold a tie's net to the inputs of its own group's or site's spares, unless the change uses the tie
    if {$type eq "tie"} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach term [concat [$net getITerms] [$net getBTerms]] {
                if {$term eq $iterm} continue
                incr checked_pins
                incr loads
                if {[string match *dbBTerm* $term] || ![regexp "^spare_$letter${number}_" [[$term getInst] getName]] ||
                    [[$term getMTerm] getIoType] ne "INPUT"} {
                    lappend wired "load [pin_name $term]"
                    if {!$used} {
                        fail "tie net [$net getName] of $name also reaches [pin_name $term], which is not an input of\
                              a spare of $home" 1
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
        match_change $name $group $home $wired $loads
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
            if {[regexp "^spare_$letter${number}_tie_\\d+\$" [$source getName]] &&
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
                  chain or not tied low by $home" 1
        } elseif {$flop && $pin eq "CLK"} {
            fail "clock pin CLK of spare flip-flop $name is on net [$net getName] driven by $source_text, not tied low\
                  by $home" 1
        } else {
            fail "input $pin of $name is on net [$net getName] driven by $source_text, not by a tie cell of\
                  $home" 1
        }
    }
    match_change $name $group $home $wired $loads
}
puts "check-spares: $level $checked_pins pins of [llength $spares] spares checked for ties, loads and placement"

# Count the spares that the change uses and those left
set group_counts {}
foreach home [lsort [dict keys $used_groups]] {
    lappend group_counts "$home: [dict get $used_groups $home]"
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

# Measure from every buffer and tie to the nearest spare buffer, of a group or of a channel site
# The clock tree's buffers count too. A change that moves a clock gate or splits a clock net takes its buffer from
# the nearest spare like any other, and the channel sites reach every row of a channel whatever stands there.
set spare_buffers $channel_buffers
foreach inst [expr {[info exists by_type(buf)] ? $by_type(buf) : {}}] {
    lappend spare_buffers {*}[centre $inst]
}
if {![llength $spare_buffers]} {
    fail "no spare buffer to measure the buffers and ties against"
} elseif {![llength $buffer_names]} {
    fail "no buffers or ties to measure against the spare buffers"
} else {
    set far {}
    set region_worst {}
    set farthest -1.0
    foreach {x y} $buffer_centres cell $buffer_names {
        set nearest 1e30
        foreach {spare_x spare_y} $spare_buffers {
            set nearest [expr {min($nearest, hypot($spare_x - $x, $spare_y - $y))}]
        }
        if {$nearest > $limit_dbu} {
            set region [region_of $x $y]
            dict incr far $region
            if {![dict exists $region_worst $region] || $nearest > [lindex [dict get $region_worst $region] 0]} {
                dict set region_worst $region [list $nearest $cell $x $y]
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [list $cell $x $y]
        }
    }
    set over [tcl::mathop::+ 0 {*}[dict values $far]]
    lassign $farthest_cell cell x y
    puts "check-spares: $level buffers and ties: $over of [llength $buffer_names] lie farther than $distance_limit um\
          from a spare buffer, the farthest $cell at ([format %.2f [um $x]], [format %.2f [um $y]]) um,\
          [format %.1f [expr {$farthest / $dbu}]] um"
    dict for {region count} $far {
        lassign [dict get $region_worst $region] distance cell x y
        fail "$count buffers and ties in $region lie farther than $distance_limit um from a spare buffer, the worst\
              $cell at ([format %.2f [um $x]], [format %.2f [um $y]]) um, [format %.1f [expr {$distance / $dbu}]] um"
    }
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
