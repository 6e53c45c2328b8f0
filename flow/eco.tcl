# Metal-only change on the routed base

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set change_file $::env(ECO_CHANGE)
file mkdir $results/final

# Find an instance by the name that the change file gives, with or without escaped brackets
proc change_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}
proc change_iterm {inst_name pin} {
    set iterm [[change_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    return $iterm
}

# Read the edits, and resolve every base net before any of them moves
set edits {}
set net_layers {}
set base_nets {}
set line_number 0
set handle [open $change_file]
while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        connect {
            if {[llength $words] != 4} { error "eco: line $line_number: connect INSTANCE PIN NET" }
            change_iterm [lindex $words 1] [lindex $words 2]
        }
        unload {
            if {[llength $words] != 3} { error "eco: line $line_number: unload INSTANCE PIN" }
            change_iterm [lindex $words 1] [lindex $words 2]
        }
        load {
            if {[llength $words] != 3} { error "eco: line $line_number: load INSTANCE/PIN INSTANCE/PIN" }
        }
        layers {
            if {[llength $words] != 3} { error "eco: line $line_number: layers NET FIRST-LAST" }
            dict set net_layers [lindex $words 1] [lindex $words 2]
            continue
        }
        default {
            error "eco: line $line_number: unknown edit [lindex $words 0]"
        }
    }
    foreach word [lrange $words 1 end] {
        if {[string index $word 0] eq "=" || [lindex $words 0] eq "load"} {
            set reference [string trimleft $word =]
            set slash [string last / $reference]
            set net [[change_iterm [string range $reference 0 $slash-1] [string range $reference $slash+1 end]] getNet]
            if {$net eq "NULL"} {
                error "eco: line $line_number: $reference has no net in the base"
            }
            dict set base_nets $reference $net
        }
    }
    lappend edits [list $line_number $words]
}
close $handle
puts "eco: [llength $edits] edits from $change_file"

# Free the cells and nets of the change from dont_touch while their pins move
proc net_of {name} {
    if {[string index $name 0] eq "="} {
        return [dict get $::base_nets [string range $name 1 end]]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        puts "eco: new net $name"
    }
    return $net
}
set touched {}
set changed_insts {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
        $net setDoNotTouch 0
    }
}
set lost_pins {}
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    dict set ::changed_insts [$inst getName] $inst
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::lost_pins [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        touch $net
        $iterm connect $net
    }
}

# Apply the edits inside an incremental session of the global router
global_route -start_incremental
foreach edit $edits {
    lassign $edit line_number words
    switch [lindex $words 0] {
        connect {
            lassign $words kind inst_name pin net_name
            move_pin [change_iterm $inst_name $pin] [net_of $net_name]
        }
        unload {
            lassign $words kind inst_name pin
            move_pin [change_iterm $inst_name $pin] NULL
        }
        load {
            lassign $words kind from to
            set from_net [dict get $base_nets $from]
            set to_net [dict get $base_nets $to]
            set moved 0
            foreach iterm [$from_net getITerms] {
                if {[$iterm isInputSignal]} {
                    move_pin $iterm $to_net
                    incr moved
                }
            }
            if {$moved == 0} {
                error "eco: line $line_number: the net on $from has no load"
            }
            puts "eco: moved $moved loads from [$from_net getName] to [$to_net getName]"
        }
    }
}

# Drop the nets that are left without a load, and the old wires of the touched nets that lost a pin
# A net that only gains pins keeps its wires, and the router goes on from them.
set routed_nets {}
set removed_nets {}
dict for {name net} $touched {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $iterm disconnect
            $driver setDoNotTouch $held
        }
        puts "eco: removed net $name, which has no load left"
        odb::dbNet_destroy $net
        lappend removed_nets $name
        continue
    }
    if {[$net getWire] ne "NULL" && [dict exists $lost_pins $name]} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed_nets $name
}

# Hold the touched nets to the stage's layers, and the nets that the change file names to their own
dict for {name range} $net_layers {
    if {[lsearch -exact $routed_nets $name] < 0} {
        error "eco: net $name with its own layers is not a net of the change"
    }
}
set ::eco_nets $routed_nets
set ::eco_layers $::env(ECO_LAYERS)
set ::eco_net_layers $net_layers
if {![info exists ::env(ECO_ROUTING_TCL)]} {
    error "eco: no ECO_ROUTING_TCL hook to hold the touched nets to their layers"
}
run_hook ECO_ROUTING_TCL
global_route -end_incremental
puts "eco: [llength $routed_nets] nets to route on $::env(ECO_LAYERS), [dict size $changed_insts] instances with moved pins"

# Keep the used spares from repair, as the rest of the spares are, flip-flops aside
dict for {name inst} $changed_insts {
    if {([string match spare_* $name] && ![string match SDFH* [[$inst getMaster] getName]]) || [string match *u_metal_revision_* $name]} {
        $inst setDoNotTouch 1
    }
}

# Route the touched nets in detail, and check the wiring
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 64
run_hook POST_ECO_ROUTE_TCL

# Save the changed design before extraction, which drops the router's patches
foreach {file_name names} [list eco_nets.txt $routed_nets eco_removed_nets.txt $removed_nets] {
    set handle [open $results/$file_name w]
    puts $handle [join [lsort $names] \n]
    close $handle
}
write_db $results/final/final.odb
write_def $results/final/final.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL* */DECAP*}] $results/final/final.v
write_sdc $results/final/final.sdc

# Extract and report the changed design's timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final/final.spef
read_spef $results/final/final.spef
foreach scene {slow fast} {
    puts "report: clock tree at the $scene corner"
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Report the worst paths through each net of the change that a path crosses
# A net of tie cells carries no timed path, so a net without one is named and passed over.
foreach name $routed_nets {
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [find_timing_paths -path_delay max -through $net]]} {
        puts "eco: no timed path through $name"
        continue
    }
    report_checks -path_delay max -through $net -fields {slew capacitance fanout}
    report_checks -path_delay min -through $net -fields {slew capacitance fanout}
}
puts "figure: worst setup slack [format %.2f [sta::worst_slack -max]] ps"
puts "figure: total negative setup slack [format %.2f [sta::total_negative_slack -max]] ps"
puts "figure: worst hold slack [format %.2f [sta::worst_slack -min]] ps"
