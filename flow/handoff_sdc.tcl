source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FINAL_DB)
set out $::env(HANDOFF_DIR)

# RESOLVED CONSTRAINTS
# The constraints of one mode are read behind the final tree with both corners loaded, as at sign-off, so that
# each port budget is written against the register clock pin that at_mean_arrival picks there. The scenes are made
# and the wires loaded before the constraints, because at_mean_arrival looks for register clock pins in the scenes
# that exist, and a scene made after the parasitics is timed without wires.
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
set mode $::env(MODE)
# A view is a mode at one speed grade (func_1250, func_1125) or a test mode, which both grades share. The grade
# comes from GRADE, which constraints/grade.tcl reads.
set view $::env(VIEW)
set_mode $view
define_scene ${view}_ss -mode $view -liberty $corner_libraries(SS)
define_scene ${view}_ff -mode $view -liberty $corner_libraries(FF)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
read_spef $::env(FINAL_SPEF)
read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
set file $out/$::env(HANDOFF_CELL)_$view.sdc
write_mode_sdc $view $file

# The writer names the slow library in every set_driving_cell. That option is taken out, so that the file reads
# at any corner and the driver comes from the libraries loaded there. current_design names the slice's cell,
# which differs from the top module's on the narrow slice.
set stream [open $file]
set text [read $stream]
close $stream
set text [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
set text [regsub -line "^current_design $design\$" $text "current_design $::env(HANDOFF_CELL)"]
set stream [open $file w]
puts -nonewline $stream $text
close $stream
