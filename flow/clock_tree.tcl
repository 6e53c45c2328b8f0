# Clock tree and repair

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# Take the macros' clock pins off the clock before the tree
# The tree builder would give the macros a tree of their own, clocked apart from the registers. They are hung on
# the register tree once it stands, so that each macro shares its clock with its operand registers.
set clock_net [[$block findBTerm clk] getNet]
set root_flops {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend root_flops $inst
    }
}
set macro_pins {}
if {[info exists ::env(CTS_MACROS_ON_LEAVES)]} {
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $::env(CTS_MACROS_ON_LEAVES)} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $macro_pins] macro clock pins held back, [llength $root_flops] sinks on the clock port"

# Build the tree on the register clock pins
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_ARGS)

# Hang each macro on the register tree, through a buffer of its own beside its clock pin
# The buffer hangs on the net that feeds the nearest leaf buffer, so that the macro stands level with the registers
# of that leaf. A macro's clock pin carries the load of some forty register clock pins, more than a leaf can spare.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set leaf_buffers {}
foreach inst $root_flops {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [lsearch -exact $leaf_buffers [$driver getInst]] < 0} {
        lappend leaf_buffers [$driver getInst]
    }
}
set dbu [$block getDbUnitsPerMicron]
set macro_index 0
foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf buffer for [[$iterm getInst] getName]"
    }
    set feed [[lindex [lmap pin [$best getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    $iterm connect $feed
    # Place the buffer 3 um out from the macro's pin edge, beyond its halo
    set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1 : -1}]
    set location [list [expr {double($x) / $dbu + $side * 3.0}] [expr {double($y) / $dbu}]]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [get_pins $pin_name] -location $location \
        -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
    puts "clock tree: $pin_name behind clkbuf_macro_$macro_index on [$feed getName]"
    incr macro_index
}

# Even out the tree with the macros on it
estimate_parasitics -placement
run_hook POST_CTS_TCL
detailed_placement

# Read the constraints again behind the tree, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Bring the blocks' clock pins level, with delay buffers where sizing falls short
if {[info exists ::env(CTS_BLOCK_LEAF_BUFFERS)]} {
    source $::env(FLOW_DIR)/block_clocks.tcl
    level_block_clocks 1
}

# Repair setup at the slow corner and hold at the fast one, with a margin for the levels' flat timing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
buffer_port_loads BUFx2_ASAP7_75t_L
detailed_placement
improve_placement
detailed_placement
check_placement -verbose

# Report the timing behind the tree
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

# Save the tree
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
write_sdc $::env(RESULTS_DIR)/4_cts.sdc
