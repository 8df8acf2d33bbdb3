source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage $::env(POWER_STAGE)
set out $::env(POWER_DIR)

# LIBRARIES
# Power is taken at the typical corner. The macros' views have their power cleared, because each macro counts at
# the fixed figure of its grade, which is added to the report afterwards.
foreach vt $::env(VTS) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach lib $::env(POWER_MACRO_LIBERTY) {
    read_liberty $lib
}

read_db $::env(POWER_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# Functional mode only. Behind a built tree the clocks are propagated, so that the tree's buffers count as the
# clock network.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc [file join $::env(CONSTRAINTS_DIR) func.sdc]
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt

# POWER BY GROUP
report_power -digits 6 > $out/groups.txt

# POWER BY INSTANCE
# A clock flag marks every cell that drives a clock in functional mode, which sorts the tree apart from logic.
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tclock\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set drives_clock 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            set drives_clock 1
        }
    }
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $drives_clock \
        {*}[sta::instance_power $inst $scene]] \t]
}
close $table
