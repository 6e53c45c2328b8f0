# Design and library loading

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# Source the hook script that a variable names, if there is one
proc run_hook {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        puts "hook: $name"
        uplevel #0 [list source $::env($name)]
    }
}

# Read the technology, cells and macro views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
    read_lef $lef
}

# Read the corners in both thresholds, the slow one unless named
# LIB_CORNERS names several corners for one session (SS for setup, FF for hold); the block views follow each corner.
set corner_roles {SS slow FF fast TT typical}
if {[info exists ::env(LIB_CORNERS)]} {
    set lib_corners $::env(LIB_CORNERS)
} else {
    set lib_corners [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
}
set corner_options {}
if {[llength $lib_corners] > 1} {
    define_corners {*}[lmap corner $lib_corners {dict get $corner_roles $corner}]
}
foreach corner $lib_corners {
    set role [dict get $corner_roles $corner]
    if {[llength $lib_corners] > 1} {
        set corner_options [list -corner $role]
    }
    foreach vt {L SL} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
            if {![string match *FAKE* $lib]} {
                read_liberty {*}$corner_options $lib
            }
        }
    }
    read_liberty {*}$corner_options $platform/lib/NLDM/fakeram7_128x64.lib
    foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
        read_liberty {*}$corner_options [format $lib $role]
    }
}

# Read the netlist, or the database of the stage before
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# Read the constraints, behind the clock tree once it stands
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(SDC_FILE)

# Set wire values, with clock wires on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL*}

# Route signals from M2 up to the level's top layer, once the tracks exist
if {[info exists ::env(INPUT_DB)]} {
    set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Put every signal pin where the table of a released layout has it
# A later grade must drop into the chip floorplan of the release, so its pins keep their places, layers and shapes.
proc place_pins_from_table {file_name} {
    set block [ord::get_db_block]
    set handle [open $file_name]
    set placed {}
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        lassign [split $line \t] name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: the table names $name, which the design does not have"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set placed $name 1
    }
    close $handle
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            error "pins: [$bterm getName] has no place in $file_name"
        }
    }
    puts "pins: [dict size $placed] pins placed from $file_name"
}

# Put a buffer back between each input port and the logic cells on its net
# Repair can move a load of a port buffer onto the port's own net, and sign-off wants a buffer between every
# switching input and its logic. Clock nets and hardened blocks are left as they are.
proc buffer_port_loads {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match BUF* [$master getName]]} continue
            lappend loads [$iterm getName]
        }
        if {[llength $loads] == 0} continue
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads]
        puts "port buffers: [$bterm getName] had [llength $loads] logic loads on its net, now behind a $buffer_cell"
        incr count
    }
    puts "port buffers: $count input ports given a buffer in front of their logic"
}
