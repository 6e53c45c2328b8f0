# Slice constraints
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
# The 900 MHz grade runs the core at 1,111 ps.
set clk_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $clk_period [get_ports clk]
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
# Outside the slice, inputs take 28% of the period and outputs 36%, the split of the 800 MHz grade's 350 and
# 450 ps. Both still cover the 300 and 220 ps that the band needs.
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set input_share 0.40
    set output_share 0.40
} else {
    set input_share 0.28
    set output_share 0.36
}
set_input_delay {*}$outside -max [expr {$input_share * $clk_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$output_share * $clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Ready and valid round trips through the band
# ld_valid and op_valid are ANDs of all eight slices' ready outputs, formed in the band in the same cycle. The
# longest trip, from a top-row slice down to the band and up to the far top-row slice, takes about 470 ps at SS
# outside the slices, and the skew between two slices about 50 ps, which leaves 551 ps for the launching and the
# capturing slice together: 182 ps for the ready output and 349 ps for the valid input.
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max [expr {0.65 * $clk_period}] [get_ports {ld_valid op_valid}]
    set_output_delay {*}$outside -max [expr {0.80 * $clk_period}] [get_ports {ld_ready op_ready}]
}

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has a typical view only, so it takes 10% of derate in place of 5%, on its setup and hold times too
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
