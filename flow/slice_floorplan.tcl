# Slice floorplan

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the area that the core must hold, with each flip-flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the outline of the 800 MHz grade, so that either grade fits one place in the chip
# The 900 MHz netlist is larger, and a core sized from its area would grow the die.
set row_height 0.270
set site_width 0.054
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, starting utilization\
      [format %.1f [expr {100 * $utilization}]]% of the core"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"

# Group the macros by lane, from the lane or bank digit in the instance path
proc macro_lane {name} {
    if {[regexp {(?:lane|bank)_?([0-9]+)} $name -> lane]} {
        return $lane
    }
    error "floorplan: no lane in the macro name $name"
}
# Rank the macros so that both depths of one wide half stand together, with their depth mux between them
proc macro_rank {name} {
    if {![regexp {u_ram_d([0-9])_w([0-9])} $name -> depth half]} {
        error "floorplan: no depth and half in the macro name $name"
    }
    return [expr {2 * $half + $depth}]
}
set columns [dict create]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
        error "floorplan: unexpected macro [[$inst getMaster] getName]"
    }
    dict lappend columns [macro_lane [$inst getName]] $inst
}
if {[lsort [dict keys $columns]] ne {0 1} || [llength [dict get $columns 0]] != 4 || [llength [dict get $columns 1]] != 4} {
    error "floorplan: expected four macros in each of lanes 0 and 1, found [dict map {lane insts} $columns {llength $insts}]"
}

# Stack each lane's macros from the north edge down, pins facing the core
# Lane 0 stands on the west edge mirrored, lane 1 on the east edge, so that the pins on each macro's left edge face the lane's logic.
# The stack starts on a multiple of 2.16 um, where rows and M4 tracks meet, so that every macro pin lies on a track.
# Stacked macros stand a gap apart, because the lowest pins lie 0.048 um above the macro's edge, and a wire into
# one of them breaks the wide-metal spacing to the M4 obstruction of an abutting macro below.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set stack_top [expr {floor($core_ury / 2.16 + 1e-9) * 2.16}]
foreach lane {0 1} {
    set stack [lsort -command {apply {{a b} {expr {[macro_rank [$a getName]] - [macro_rank [$b getName]]}}}} [dict get $columns $lane]]
    set top $stack_top
    foreach inst [lreverse $stack] {
        set master [$inst getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set y [expr {$top - $height}]
        if {$lane == 0} {
            place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation MY -exact
        } else {
            set x [expr {$core_llx + floor(($core_urx - $core_llx - $width) / $site_width) * $site_width}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        }
        $inst setPlacementStatus FIRM
        set top [expr {$y - $::env(MACRO_STACK_GAP)}]
        puts "floorplan: [$inst getName] lane $lane at [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
    }
}

# Keep standard cells off a halo round each macro
set halo $::env(MACRO_HALO)
foreach inst $macros {
    set box [$inst getBBox]
    set pad [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $pad)}] [expr {max([$core yMin], [$box yMin] - $pad)}] \
        [expr {min([$core xMax], [$box xMax] + $pad)}] [expr {min([$core yMax], [$box yMax] + $pad)}]]
}

# Place taps and cut rows under the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Place every signal pin on the south edge, each lane's stream bits under its macros
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set lane_pins {0 {} 1 {}}
set middle_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(ld|st)_data\[([0-9]+)\]$} $name -> stream bit]} {
        dict lappend lane_pins [expr {$bit / 32}] $name
    } else {
        lappend middle_pins $name
    }
}
set third [expr {$die_width / 3.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" 0 $third] -pin_names [dict get $lane_pins 0]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {2 * $third}] $die_width] -pin_names [dict get $lane_pins 1]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $third [expr {2 * $third}]] -pin_names $middle_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2

# Keep the pins of release 2.0
# The regions above derived them for release 2.0, and every later grade puts each pin back where 2.0 had it.
place_pins_from_table $::env(PIN_TABLE)

# Build the power grid
source $::env(FLOW_DIR)/slice_grid.tcl

# Swap the flip-flops for scan flip-flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Save the floorplan
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
write_verilog $::env(RESULTS_DIR)/2_floorplan.v
