# Placed design checks

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    global failures
    puts "check-placed: FAIL $text"
    incr failures
}

# Check that every endpoint is constrained
puts "check-placed: checking constraints"
estimate_parasitics -placement
with_output_to_variable findings { check_setup -verbose }
if {[string trim $findings] ne ""} {
    puts $findings
    fail "check_setup reports unconstrained or unclocked points"
}

# Check that each macro is placed, fixed, inside the core, on the grid and apart from the others
puts "check-placed: checking macros"
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "check-placed: [llength $macros] macros checked"

# Check that every supply pin is on its net and that each grid is whole
puts "check-placed: checking supplies"
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are not on their nets"
}
# Before legalization the grid is checked alone, since cells are not yet on their rows.
set legal [expr {$::env(CHECK_STAGE) eq "detail"}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}[expr {$legal ? {} : {-floorplanning}}]} message]} {
        fail "grid $net: $message"
    }
}

# Check the legal placement
if {$legal} {
    puts "check-placed: checking placement"
    if {[catch {check_placement -verbose} message]} {
        fail "placement: $message"
    }
}

if {$failures} {
    puts "check-placed: FAIL $failures findings"
    exit 1
}
puts "check-placed: PASS"
