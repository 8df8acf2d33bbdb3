# PORT BUDGETS OF A SCENE
# Sign-off reads one mode at one corner and counts each port delay from the register nearest that corner's mean
# clock arrival, early for hold and late for setup, with no credit for a clock path shared with the other end.
# The router's timer differs in three ways. at_mean_arrival ranks the registers over every scene of the session.
# An output's reference pin is timed as a capturing clock pin, late for hold, with the shared path credited. An
# input on a generated clock gets no credit for the path up to the clock's source pin, which sign-off credits. At
# FF that read up to 32 ps less hold than sign-off at the outputs, and 43 ps less at the scan inputs in shift.
# While a scene's constraints are read, every port delay with a reference pin therefore takes the register nearest
# the scene's own mean. A hold delay becomes a plain delay on the clock, offset by that register's early arrival
# beyond the start of the clock, which for a generated clock is its source pin. A setup delay keeps the reference
# pin, because a plain delay there would also move the bound of set_max_delay -ignore_clock_latency.
# The offsets are fixed when the constraints are read, so the parasitics must be loaded by then.
set scene_references [dict create]

proc scene_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

# Clock pin of the register nearest the mean, and its early arrival after the start of the clock.
proc scene_reference {clock scene} {
    if {[dict exists $::scene_references $scene $clock]} {
        return [dict get $::scene_references $scene $clock]
    }
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set arrival [scene_arrival $pin $clock $scene]
        if {[llength $arrival]} {
            lappend sinks [list [get_full_name $pin] $pin {*}$arrival]
        }
    }
    if {![llength $sinks]} {
        error "port budgets: $clock reaches no register in $scene"
    }
    set middles [lmap sink $sinks { expr {([lindex $sink 2] + [lindex $sink 3]) / 2} }]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set ranked [lmap sink [lsort -index 0 $sinks] {
        list [expr {abs(([lindex $sink 2] + [lindex $sink 3]) / 2 - $mean)}] {*}[lrange $sink 1 end]
    }]
    lassign [lindex [lsort -real -index 0 $ranked] 0] - pin early

    set object [lindex [get_clocks $clock] 0]
    set start [sta::time_sta_ui [lindex [$object waveform] 0]]
    if {[$object is_generated]} {
        set start [lindex [scene_arrival [lindex [$object sources] 0] $clock $scene] 0]
    }
    set reference [list $pin [expr {$early - $start}]]
    dict set ::scene_references $scene $clock $reference
    return $reference
}

proc scene_port_delay {command scene args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [real_$command {*}$args]
    }
    set args [lreplace $args $at [expr {$at + 1}]]
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    lassign [scene_reference $clock $scene] pin early
    set sides [lsearch -all -inline -regexp $args {^-(min|max)$}]
    if {![llength $sides]} {
        set sides {-min -max}
    }
    set args [lsearch -all -inline -not -regexp $args {^-(min|max)$}]
    set options [lrange $args 0 end-2]
    lassign [lrange $args end-1 end] delay ports
    foreach side $sides {
        if {$side eq "-max"} {
            real_$command {*}$options $side -reference_pin $pin $delay $ports
        } elseif {$command eq "set_input_delay"} {
            real_set_input_delay {*}$options $side [expr {$delay + $early}] $ports
        } else {
            real_set_output_delay {*}$options $side [expr {$delay - $early}] $ports
        }
    }
}

proc read_scene_constraints {scene script} {
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::real_$command
        interp alias {} ::$command {} scene_port_delay $command $scene
    }
    try {
        uplevel 1 $script
    } finally {
        foreach command {set_input_delay set_output_delay} {
            interp alias {} ::$command {}
            rename ::real_$command ::$command
        }
    }
}

# SCENES ON WIRES
# The change's stages and the report sessions make every scene first, set the wire values once and then load the
# parasitics, because a scene made after the parasitics is timed without wires, and new wire values drop estimated
# ones. The constraints come last, with the port budgets above. The release's stages keep read_scenes, so that
# release 1.1 rebuilds as it was.
proc read_scenes_on_wires {modes parasitics} {
    foreach corner {FF SS} {
        foreach mode $modes {
            set scene ${mode}_[string tolower $corner]
            set_mode $scene
            define_scene $scene -mode $scene -liberty $::corner_libraries($corner)
        }
    }
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    uplevel 1 $parasitics
    foreach corner {FF SS} {
        foreach mode $modes {
            set scene ${mode}_[string tolower $corner]
            set_mode $scene
            read_scene_constraints $scene [list read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]]
            if {[info exists ::clock_tree_built] && $::clock_tree_built} {
                set_propagated_clock [all_clocks]
            }
        }
    }
    set_mode [lindex $modes 0]_ss
}
