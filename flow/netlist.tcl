# Writes the gate netlist of a stage's database, without taps, fill and decaps.
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(STAGE_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
