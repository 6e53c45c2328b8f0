# Top constraints without the scan enable's input delay, so that its paths into the slices start unclocked
source [file join [file dirname [info script]] .. .. constraints kru_top.sdc]
unset_input_delay -clock clk [get_ports scan_en]
