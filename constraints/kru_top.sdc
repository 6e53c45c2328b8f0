# Top constraints
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

proc ports_named {direction patterns {excluded {}}} {
    set ports [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}]
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $excluded} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $port
                break
            }
        }
    }
    return $found
}

# Core clock
# The 900 MHz grade runs the core at 1,111 ps and the control domain at twice that.
set clk_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]

# Divided control clock
# The divider's clock gate passes every other core pulse in the functional mode, and every pulse in the shift mode,
# where test_mode holds it open.
set divider_gate [get_pins {u_clock_divider*/GCLK}]
if {$mode eq "shift"} {
    create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 $divider_gate
} else {
    create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $divider_gate
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# Hold both low in the functional mode, so that it times no path through the scan muxes, reset bypasses and clock
# gates. The shift mode holds test_mode high and times scan_en as an input, so that its change between shift and
# capture reaches every scan enable within the shift clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "layout"} {
    # The layout mode leaves both free, so that hold repair after the clock tree also covers the shift paths of
    # the chains and the scan enable. Their setup belongs to the shift mode's 10 ns, and test_mode never changes
    # while the unit is clocked.
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -from [get_ports test_mode]
}

# Port loads and drivers
set_load 10 [all_outputs]
if {![info exists ::env(KRU_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets
# Each budget is the share of its clock's period that lies outside the unit, as in the 800 MHz grade: load in
# 54.4%, store out 50%, command in and return out 40%, AXI4-Lite 45% of the ctl_clk period, the rest 40%.
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]
set resets [get_ports {rst_n ctl_rst_n}]
set axi_inputs [ports_named in s_axil_*]
set axi_outputs [ports_named out s_axil_*]
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [ports_named in * {rst_n ctl_rst_n}]
    set_input_delay {*}$core_outside -min 0 [ports_named in * {rst_n ctl_rst_n}]
    set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [ports_named out *]
    set_output_delay {*}$core_outside -min 0 [ports_named out *]
} else {
    set control_period [expr {2 * $clk_period}]

    set stream_inputs [ports_named in {ld_* st_*}]
    set stream_outputs [ports_named out {ld_* st_*}]
    set_input_delay {*}$core_outside -max [expr {0.544 * $clk_period}] $stream_inputs
    set_input_delay {*}$core_outside -min 0 $stream_inputs
    set_output_delay {*}$core_outside -max [expr {0.50 * $clk_period}] $stream_outputs
    set_output_delay {*}$core_outside -min 0 $stream_outputs

    set command_inputs [ports_named in {cmd_* ret_*}]
    set command_outputs [ports_named out {cmd_* ret_*}]
    set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period}] $command_inputs
    set_input_delay {*}$core_outside -min 0 $command_inputs
    set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period}] $command_outputs
    set_output_delay {*}$core_outside -min 0 $command_outputs

    set_input_delay {*}$control_outside -max [expr {0.45 * $control_period}] $axi_inputs
    set_input_delay {*}$control_outside -min 0 $axi_inputs
    set_output_delay {*}$control_outside -max [expr {0.45 * $control_period}] $axi_outputs
    set_output_delay {*}$control_outside -min 0 $axi_outputs

    set other_inputs [ports_named in {scan_* test_mode}]
    set other_outputs [ports_named out {scan_* ctl_clk_en}]
    set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period}] $other_inputs
    set_input_delay {*}$core_outside -min 0 $other_inputs
    set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period}] $other_outputs
    set_output_delay {*}$core_outside -min 0 $other_outputs
}

# Asynchronous resets
# Both resets are asserted asynchronously and released through two-stage synchronizers. Their paths into the
# synchronizers' first stages and into the clear pins of the port gates, and on through the clear arcs to the gated
# ready and valid outputs and to the data pins of the second port gates and of the gates' clocked copies, get a bound
# of one clk period in place of a setup check, and no hold check. Any other path from a reset keeps the setup check
# of a synchronous input. The bound counts from the clock edge, and the input delay, as for every port, from the
# registers' mean clock arrival, so a path from the pin has the period less that arrival. The hold exception names
# the reset pins alone, because a timing view written with it ending at inner pins keeps hold arcs on the reset
# inputs that no path of the layout checks, and those ends are the only ones that a reset reaches.
set reset_ends [get_pins {u_core_reset.first_stage*/D u_control_reset.first_stage*/D u_core_reset.port_open*/D
                          u_control_reset.port_open*/D u_core_reset.port_clocked*/D u_control_reset.port_clocked*/D}]
foreach pin [all_registers -async_pins] {
    set name [get_full_name $pin]
    if {[string match u_core_reset.* $name] || [string match u_control_reset.* $name]} {
        lappend reset_ends $pin
    }
}
lappend reset_ends {*}[ports_named out {ld_ready st_valid cmd_ready ret_valid s_axil_*ready s_axil_*valid s_axil_*resp*}]
set_input_delay {*}$core_outside 0 $resets
set_max_delay 1111 -ignore_clock_latency -from $resets -to $reset_ends
set_false_path -hold -from $resets

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Slice instances
# The slices' timing views carry their own 5% on every clock-to-output and clock-path arc, so the instances take no
# second derate. In a flat session the slices' netlists are linked in place of the views, and a derate on the
# hierarchical instances would reach their own cells, so only leaf instances take it.
set slice_views {}
foreach slice [get_cells -quiet -filter "ref_name == kru_slice" u_slice*] {
    if {![get_property $slice is_hierarchical]} {
        lappend slice_views $slice
    }
}
if {[llength $slice_views] > 0} {
    set_timing_derate -early -cell_delay 1.0 $slice_views
    set_timing_derate -late -cell_delay 1.0 $slice_views
}
