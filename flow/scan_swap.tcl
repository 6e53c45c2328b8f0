# Scan flip-flop swap

# Replace each flip-flop by its scan twin of the same size and threshold, with the scan enable on SE
# The scan input is left open here and joined by the chain stitch after the first global placement.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}
# Leave out the flip-flops named in SCAN_EXCLUDE, the stages of the reset synchronizers
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} $name {SDFH\1} twin]} continue
    if {[llength [lmap pattern $excluded {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} {
        incr kept
        continue
    }
    set master [$database findMaster $twin]
    if {$master eq "NULL"} {
        error "scan swap: no scan twin $twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops swapped for scan flip-flops, $kept left out"
