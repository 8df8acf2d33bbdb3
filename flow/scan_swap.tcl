# SCAN FLOPS
# An SDFH flop keeps the data, clock and QN pins of the DFFHQN flop of the same drive and threshold voltage, so the
# new instance takes the old name and nets. Other flops, such as the shift clock divider's DFFASRHQN, stay as they
# are and out of the chains.
set scan_block [ord::get_db_block]
set scan_enable [$scan_block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

set swapped 0
set kept [dict create]
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> variant]} {
        if {[string match DFF* [$master getName]]} {
            dict incr kept [$master getName]
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDFH$variant]
    if {$twin eq "NULL"} {
        error "scan swap: no SDFH$variant for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$term getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $scan_block $twin $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $flop setOrient $orient
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    incr swapped
}

# SUPPLY PINS
global_connect

puts "scan swap: $swapped flops swapped for scan flops"
dict for {master count} $kept {
    puts "scan swap: $count $master left without scan"
}
