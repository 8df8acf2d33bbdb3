source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

read_db $::env(IR_DB)
foreach lib $::env(IR_LIBERTY) {
    read_liberty $lib
}
set block [ord::get_db_block]

# LAYER RESISTANCE
# The platform gives M8 and M9 none, and the solver stops without them. Liberty must be read first, because
# set_layer_rc takes its units.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ACTIVITY
# With a dump, cells take the power that its activity gives, and the power file overrides only the instances it
# names. Without one, the power file must name every instance whose cell has a Liberty view.
if {$::env(IR_VCD) ne ""} {
    read_sdc $::env(IR_SDC)
    read_spef $::env(IR_SPEF)
    read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
    report_activity_annotation
}

# INSTANCE POWER
set power [dict create]
set stream [open $::env(IR_POWER)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name watts
    dict set power $name $watts
}
close $stream

set given 0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
        dict unset power $name
        incr given
    } elseif {$::env(IR_VCD) eq "" && [get_lib_cells -quiet */[[$inst getMaster] getName]] ne ""} {
        lappend missing $name
    }
}
puts "IR_POWER given $given missing [llength $missing] unknown [dict size $power]"
foreach name [lrange $missing 0 9] {
    puts "IR_POWER missing $name"
}
foreach name [lrange [dict keys $power] 0 9] {
    puts "IR_POWER unknown $name"
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach {phase net sources} $::env(IR_SOURCES) {
    analyze_power_grid -net $net -vsrc $sources -voltage_file [file join $::env(IR_OUT) $phase.$net.csv]
}
