# Slice constraints with faults
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 311.08 -clock clk [all_inputs -no_clocks]
set_false_path -from [get_ports no_such_port]
