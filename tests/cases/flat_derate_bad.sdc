# Top constraints with a derate of 1.0 on one slice instance, which a flat session links as a hierarchy
source [file join [file dirname [info script]] .. .. constraints kru_top.sdc]
set_timing_derate -early -cell_delay 1.0 [get_cells u_slice0]
set_timing_derate -late -cell_delay 1.0 [get_cells u_slice0]
