# Spare cell audit

# Compare every spare and revision tie with the record of the spare stage
set spare_record $::env(RESULTS_DIR)/3_3_spares.tsv
if {![file exists $spare_record]} {
    error "spares: no record $spare_record"
}
set audit_block [ord::get_db_block]
set spare_faults {}
set spare_spans {}
set spare_count 0
set handle [open $spare_record]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] name master x y orient
    set pins [lrange [split $line \t] 5 end]
    incr spare_count
    set inst [$audit_block findInst $name]
    if {$inst eq "NULL"} {
        lappend spare_faults "$name is gone"
        continue
    }
    set now_pins [lsort [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ?
              "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]}
    }]]
    if {[[$inst getMaster] getName] ne $master} {
        lappend spare_faults "$name is [[$inst getMaster] getName], not $master"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend spare_faults "$name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        lappend spare_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$now_pins ne $pins} {
        lappend spare_faults "$name is wired [join $now_pins], not [join $pins]"
    }
    set flop [string match SDFH* $master]
    if {[$inst isDoNotTouch] == $flop} {
        lappend spare_faults "$name has dont_touch [$inst isDoNotTouch]"
    }
    if {[string match TIELO* $master] && [string match spare_* $name]} {
        set net [$audit_block findNet [lindex [split [lindex $pins 0] =] 1]]
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
            lappend spare_faults "the tie net of $name has no dont_touch"
        }
    }
    set box [$inst getBBox]
    dict lappend spare_spans [$box yMin] [list [$box xMin] [$box xMax] $name]
}
close $handle

# Check that no fill cell takes a spare's sites
set fill_over 0
foreach inst [$audit_block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $spare_spans [$box yMin]]} continue
    foreach span [dict get $spare_spans [$box yMin]] {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
            lappend spare_faults "fill cell [$inst getName] overlaps [lindex $span 2]"
            incr fill_over
        }
    }
}

foreach fault [lrange $spare_faults 0 19] {
    puts "spares: FAIL $fault"
}
puts "figure: spares kept [expr {$spare_count - [llength [lsearch -all -regexp $spare_faults {is gone$}]]}] of $spare_count, [llength $spare_faults] faults, $fill_over fill overlaps"
if {[llength $spare_faults]} {
    error "spares: [llength $spare_faults] spare cells changed since the spare stage"
}
