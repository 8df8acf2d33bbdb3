proc port_names {args} {
    lmap port [get_ports $args] { get_name $port }
}

# Every pin placed by hand moves onto a track, which would give one message each.
suppress_message PPL 70

# STRAPS AT THE EDGES
# Straps of the grid run out to the die edge. A pin next to one breaks the end-of-line rules of its layer, so every
# pin keeps pin_clearance from the straps of its own layer, and pin_spacing tracks from the pins beside it.
proc strap_spans {layer vertical} {
    set spans {}
    foreach name {VDD VSS} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                set across [expr {[$box xMax] - [$box xMin]}]
                set along [expr {[$box yMax] - [$box yMin]}]
                if {$vertical && $along > $across} {
                    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
                } elseif {!$vertical && $across > $along} {
                    lappend spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
                }
            }
        }
    }
    lsort -unique -real -index 0 $spans
}

set block [ord::get_db_block]
set pin_tracks [dict create \
    $bus_pin_layer [list $bus_track_offset $bus_track_pitch 1 $die_width] \
    $top_pin_layer [list $top_track_offset $top_track_pitch 1 $die_width] \
    $side_pin_layer [list $side_track_offset $side_track_pitch 0 $die_height]]
set straps [dict create]
dict for {layer track} $pin_tracks {
    dict set straps $layer [strap_spans $layer [lindex $track 2]]
}
set taken [dict create]

proc track_free {edge layer at} {
    lassign [dict get $::pin_tracks $layer] offset pitch vertical length
    if {$at < $::pin_clearance || $at > $length - $::pin_clearance} {
        return 0
    }
    foreach span [dict get $::straps $layer] {
        lassign $span low high
        if {$at > $low - $::pin_clearance && $at < $high + $::pin_clearance} {
            return 0
        }
    }
    if {[dict exists $::taken $edge,$layer]} {
        foreach other [dict get $::taken $edge,$layer] {
            if {abs($at - $other) < ($::pin_spacing - 0.5) * $pitch} {
                return 0
            }
        }
    }
    return 1
}

# The free track nearest to a wanted place on an edge; the pin takes it.
proc pin_track {edge layer want} {
    lassign [dict get $::pin_tracks $layer] offset pitch
    set nearest [expr {round(($want - $offset) / $pitch)}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
            set at [expr {$offset + $index * $pitch}]
            if {[track_free $edge $layer $at]} {
                dict lappend ::taken $edge,$layer $at
                return $at
            }
        }
    }
    error "pins: no free $layer track near $want on the $edge edge"
}

# PASSING BUS
# The bus spreads over the whole north edge on M5, and pass_out[i] leaves the south edge at the x of pass_in[i],
# so that stacked slices join in straight wires. Both edges see the same straps, so one track serves both pins.
set bus_width [llength [get_ports pass_in*]]
set bus_step [expr {$die_width / $bus_width}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
    set x [pin_track north $bus_pin_layer [expr {($bit + 0.5) * $bus_step}]]
    place_pin -pin_name pass_in\[$bit\] -layer $bus_pin_layer -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name pass_out\[$bit\] -layer $bus_pin_layer -location [list $x 0.0] -force_to_die_boundary
}

# CORE CLOCK AND RESET
set centre [pin_track north $top_pin_layer [expr {$die_width / 2}]]
place_pin -pin_name clk_core -layer $top_pin_layer -location [list $centre $die_height] -force_to_die_boundary
set x [pin_track north $top_pin_layer [expr {$centre + 10 * $top_track_pitch}]]
place_pin -pin_name rst_core_n -layer $top_pin_layer -location [list $x $die_height] -force_to_die_boundary

# SCAN PORTS
# Chains of group g start and end above slice g. The slices are cut after placement, and quarters of the width
# stand in for them here.
set scan_step [expr {10 * $top_track_pitch}]
for {set group 0} {$group < 4} {incr group} {
    set x [expr {($group + 0.5) * $die_width / 4 - 8 * $scan_step}]
    for {set chain 0} {$chain < 8} {incr chain} {
        set bit [expr {8 * $group + $chain}]
        set at [pin_track north $top_pin_layer $x]
        place_pin -pin_name scan_in\[$bit\] -layer $top_pin_layer -location [list $at $die_height] -force_to_die_boundary
        set x [expr {$x + $scan_step}]
        set at [pin_track north $top_pin_layer $x]
        place_pin -pin_name scan_out\[$bit\] -layer $top_pin_layer -location [list $at $die_height] -force_to_die_boundary
        set x [expr {$x + $scan_step}]
    }
}

# FRAME INPUT
# The frame input pins sit on M6 over FB0, spread over the height of the frame buffer, and their wires cross both
# macros towards the rows of band 0.
set frame_ports [lsort -dictionary [port_names frm_*]]
lassign [macro_span $frame_buffer_master] - buffer_low - buffer_high
set frame_step [expr {($buffer_high - $buffer_low) / [llength $frame_ports]}]
set y [expr {$buffer_low + $frame_step / 2}]
foreach name $frame_ports {
    set at [pin_track west $side_pin_layer $y]
    place_pin -pin_name $name -layer $side_pin_layer -location [list 0.0 $at] -force_to_die_boundary
    set y [expr {$y + $frame_step}]
}

# LINE, AHB AND TEST PINS
# The slice's site on the line card fixes these, in the slice's site table. The standard slice keeps the places
# that the pin placer gave them in release 1.3, so that the neighbours see the same pin order at every edge. The
# narrow slice's table gives wanted places, and each pin takes the free track nearest to its place.
set sites [open [file join [file dirname [info script]] $pin_sites]]
set placed 0
foreach line [split [read $sites] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] name side layer at
    if {!$pin_sites_exact} {
        set at [pin_track $side $layer $at]
    }
    switch -- $side {
        north { set location [list $at $die_height] }
        south { set location [list $at 0.0] }
        east { set location [list $die_width $at] }
        west { set location [list 0.0 $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
}
close $sites
set unplaced [lmap port [get_ports *] {
    if {[[$block findBTerm [get_name $port]] getFirstPinPlacementStatus] ne "NONE"} continue
    get_name $port
}]
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
puts "pins: $placed placed from the site table"
