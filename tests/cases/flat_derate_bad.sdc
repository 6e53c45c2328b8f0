# Top constraints with every cell of one slice at a derate of 1.0
source [file join [file dirname [info script]] .. .. constraints kru_top.sdc]
set_timing_derate -early -cell_delay 1.0 [get_cells -hierarchical u_slice0/*]
set_timing_derate -late -cell_delay 1.0 [get_cells -hierarchical u_slice0/*]
