# Top floorplan

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the top's own area, with each flip-flop at its scan twin's size, and find the slices
set own_area 0.0
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "kru_slice"} {
        lappend slices $inst
        continue
    }
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $slices] != 8} {
    error "floorplan: expected eight slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Size the core: four columns of slices with channels, two rows over the logic band
set channel $::env(CHANNEL_WIDTH)
set margin $::env(CORE_MARGIN)
set row_height 0.270
set step_x 0.432
set step_y 2.16
set column_pitch [expr {ceil(($slice_width + $channel) / $step_x) * $step_x}]
if {$column_pitch - $slice_width > 12.0} {
    set column_pitch [expr {floor(($slice_width + 12.0) / $step_x) * $step_x}]
}
set row_pitch [expr {ceil(($slice_height + $channel) / $step_y) * $step_y}]
if {$row_pitch - $slice_height > 12.0} {
    set row_pitch [expr {floor(($slice_height + 12.0) / $step_y) * $step_y}]
}
set core_width [expr {3 * $column_pitch + ceil($slice_width / $step_x) * $step_x}]

# Keep the band of the 800 MHz grade, whose height followed from its own cells at 40%
set band_height $::env(BAND_HEIGHT)
set band_gap $step_y
set core_height [expr {$band_height + $band_gap + $row_pitch + ceil($slice_height / $step_y) * $step_y}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: own cells [format %.1f $own_area] um2, band [format %.2f $band_height] um at\
      [format %.1f [expr {100 * $own_area / $core_width / $band_height}]]%"
puts "floorplan: slice [format %.3f $slice_width] x [format %.3f $slice_height] um, pitch [format %.3f $column_pitch] x [format %.3f $row_pitch] um"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"

# Place slice s in column s & 3, in the bottom row for s < 4, pins facing the band
# The top row stands one step below the core's top rows, so that two rows of cells lie beyond its keep-out along the
# north edge, where the last buffers of the north outputs can stand near their pins.
set north_rows $step_y
foreach inst $slices {
    if {![regexp {^u_slice([0-7])$} [$inst getName] -> index]} {
        error "floorplan: unexpected slice instance [$inst getName]"
    }
    set x [expr {$margin + ($index & 3) * $column_pitch}]
    set y [expr {$margin + $band_height + $band_gap + ($index >= 4 ? $row_pitch - $north_rows : 0)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
puts "floorplan: channels [format %.3f [expr {$column_pitch - $slice_width}]] um between columns, [format %.3f [expr {$row_pitch - $north_rows - $slice_height}]] um between rows"

# Keep standard cells off the slices, and let only buffers into the channels
# The channels and the row gap take a soft blockage, which repair and the clock tree may fill with buffers and
# inverters. Global placement runs without the rows under it, so that the top's logic is placed in the band.
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set pad [expr {round($halo * $dbu)}]
foreach inst $slices {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $pad)}] [expr {max([$core yMin], [$box yMin] - $pad)}] \
        [expr {min([$core xMax], [$box xMax] + $pad)}] [expr {min([$core yMax], [$box yMax] + $pad)}]
}
set rows_bottom [expr {round(($margin + $band_height + $band_gap) * $dbu)}]
set channels [odb::dbBlockage_create $block [$core xMin] $rows_bottom [$core xMax] [$core yMax]]
$channels setSoft

# Place taps and cut rows under the slices
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Place the pins by interface: stream bits under their slice column, command and return west, control north
set band_top [expr {$margin + $band_height}]
set column_pins {0 {} 1 {} 2 {} 3 {}}
set stream_control {}
set west {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(ld|st)_data\[([0-9]+)\]$} $name -> stream bit]} {
        dict lappend column_pins [expr {($bit / 64) & 3}] $name
    } elseif {[regexp {^(ld|st)_} $name]} {
        lappend stream_control $name
    } elseif {[regexp {^(cmd|ret)_|^clk$|^rst_n$} $name]} {
        lappend west $name
    } else {
        lappend north $name
    }
}
foreach column {0 1 2 3} {
    set left [expr {$margin + $column * $column_pitch}]
    set right [expr {$left + $slice_width}]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left $right] -pin_names [dict get $column_pins $column]
}

# Place the stream handshakes under the middle channel
# ld_valid, ld_ready, st_valid and st_ready reach every bit of both streams across the whole band, so they sit at
# the band's middle, where the farthest bit is half the band away.
set middle_left [expr {$margin + $column_pitch + $slice_width}]
set middle_right [expr {$margin + 2 * $column_pitch}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $middle_left $middle_right] -pin_names $stream_control
set_io_pin_constraint -region [format "left:%.3f-%.3f" $margin $band_top] -pin_names $west
set_io_pin_constraint -region [format "top:%.3f-%.3f" $margin [expr {$die_width - $margin}]] -pin_names $north
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 2

# Keep the pins of release 2.0
# The regions above derived them for release 2.0, and every later grade puts each pin back where 2.0 had it.
place_pins_from_table $::env(PIN_TABLE)

# Build the power grid
source $::env(FLOW_DIR)/top_grid.tcl

# Swap the flip-flops for scan flip-flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Keep both ties of each revision bit through placement and repair
# The scan stitch removes ties that drive nothing, and the unloaded tie of each pair must stay for a metal change.
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match {*u_metal_revision_*} [$inst getName]] && [regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
puts "floorplan: $revision_ties revision tie cells kept"

# Save the floorplan
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
write_verilog $::env(RESULTS_DIR)/2_floorplan.v
