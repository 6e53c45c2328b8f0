# Top constraints with the scan enable held low in the shift mode, as in the slices' functional timing views
source [file join [file dirname [info script]] .. .. constraints kru_top.sdc]
set_case_analysis 0 [get_ports scan_en]
