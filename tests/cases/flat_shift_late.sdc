# Top constraints with the shift-mode scan enable arriving 8.5 ns into the 10 ns shift cycle
source [file join [file dirname [info script]] .. .. constraints kru_top.sdc]
set_input_delay {*}$core_outside -max 8500 [get_ports scan_en]
