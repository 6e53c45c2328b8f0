# Top constraints with the slice instances derated even where they are hierarchical
source [file join [file dirname [info script]] .. .. constraints kru_top.sdc]
set_timing_derate -early -cell_delay 1.0 [get_cells -filter "ref_name == kru_slice" u_slice*]
set_timing_derate -late -cell_delay 1.0 [get_cells -filter "ref_name == kru_slice" u_slice*]
