source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]
source $::env(LAYOUT_HOOKS)

set_thread_count $threads
set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
# A view is a mode at one speed grade (func_1250, func_1125) or a test mode, which both grades share. The grade
# comes from GRADE, which constraints/grade.tcl reads.
set view $::env(VIEW)
set scene ${view}_[string tolower $corner]
set out $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
file mkdir $work

# LIBRARIES OF THE CORNER
# Only this corner's cells are loaded. With a second corner in the session, the fast view gets the slow
# clock-to-output. The macros have one view, which serves every corner.
set libraries [read_corner_libraries $corner]

read_db $::env(FINAL_DB)

# PARASITICS
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_wires $platform/rcx_patterns.rules
set spef $work/$design.spef
write_spef $spef
read_spef $spef

# The handed-off copy names the slice's cell, which differs from the top module's on the narrow slice.
set cell $::env(HANDOFF_CELL)
if {$::env(SPEF_OUT) ne ""} {
    set stream [open $spef]
    set text [read $stream]
    close $stream
    set stream [open $::env(SPEF_OUT) w]
    puts -nonewline $stream [regsub -line "^\\*DESIGN \"$design\"\$" $text "*DESIGN \"$cell\""]
    close $stream
}

# CONSTRAINTS WITHOUT INPUT DRIVERS
# The views are written from copies of the constraints that drop set_driving_cell. A driver on the clock ports
# adds its delay to every arc, and would show the chip more hold margin than the flat layout has.
foreach source [glob [file join $::env(CONSTRAINTS_DIR) *.sdc] [file join $::env(CONSTRAINTS_DIR) *.tcl]] {
    set stream [open $source]
    set lines [split [read $stream] \n]
    close $stream
    set stream [open [file join $work [file tail $source]] w]
    puts -nonewline $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $stream
}

# TIMING MODEL
# Each mode is written in a session of its own, because a mode read after others kept some of their settings.
# Behind func and shift, capture showed 40 ps less hold slack than alone. The scene is made before the constraints
# are read, because at_mean_arrival looks for register clock pins in the scenes that exist.
set ::clock_tree_built 1
set_mode $view
define_scene $scene -mode $view -liberty $libraries
read_sdc [file join $work $mode.sdc]
set_propagated_clock [all_clocks]
puts [format "%-10s setup_wns %8.1f hold_wns %8.1f" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
write_timing_model -scene $scene -library_name ${cell}_$scene -cell_name $cell $out/${cell}_$scene.lib

# OPERATING POINT
# The writer gives every view 0.70 V and 25 C. The corner's own supply and temperature are copied from its cell
# library, so that the chip can tell the views apart.
set stream [open [lindex [lsearch -all -inline -glob $libraries *_SEQ_*] 0]]
set cells [read $stream 20000]
close $stream
regexp {nom_voltage\s*:\s*([-\d.]+)} $cells -> voltage
regexp {nom_temperature\s*:\s*([-\d.]+)} $cells -> temperature
set model $out/${cell}_$scene.lib
set stream [open $model]
set text [read $stream]
close $stream
set text [regsub -line {^(\s*nom_voltage\s*:\s*)[-\d.]+} $text "\\1$voltage"]
set text [regsub -line {^(\s*nom_temperature\s*:\s*)[-\d.]+} $text "\\1$temperature"]
set text [regsub -line {^(\s*voltage_map\("VDD",\s*)[-\d.]+} $text "\\1$voltage"]
set stream [open $model w]
puts -nonewline $stream $text
close $stream
puts "$scene written at $voltage V and $temperature C"
