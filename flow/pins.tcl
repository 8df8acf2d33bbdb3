proc port_names {args} {
    lmap port [get_ports $args] { get_name $port }
}

# Every pin placed by hand moves onto a track, which would give one message each.
suppress_message PPL 70

# PASSING BUS
# The bus spreads over the whole north edge on M5, and pass_out[i] leaves the south edge at the x of pass_in[i],
# so that stacked slices join in straight wires.
set bus_width [llength [get_ports pass_in*]]
set bus_step [expr {floor($die_width / $bus_width / $bus_track_pitch) * $bus_track_pitch}]
set bus_start [expr {$bus_track_offset + $bus_track_pitch * round(($die_width - $bus_step * ($bus_width - 1)) / 2 / $bus_track_pitch)}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
    set x [expr {$bus_start + $bit * $bus_step}]
    place_pin -pin_name pass_in\[$bit\] -layer $bus_pin_layer -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name pass_out\[$bit\] -layer $bus_pin_layer -location [list $x 0.0] -force_to_die_boundary
}

# CORE CLOCK AND RESET
set centre [expr {$top_track_offset + $top_track_pitch * round($die_width / 2 / $top_track_pitch)}]
place_pin -pin_name clk_core -layer $top_pin_layer -location [list $centre $die_height] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $top_pin_layer -location [list [expr {$centre + 10 * $top_track_pitch}] $die_height] \
    -force_to_die_boundary

# SCAN PORTS
# Chains of group g start and end above slice g. The slices are cut after placement, and quarters of the width
# stand in for them here.
set scan_step [expr {10 * $top_track_pitch}]
for {set group 0} {$group < 4} {incr group} {
    set middle [expr {($group + 0.5) * $die_width / 4}]
    set x [expr {$top_track_offset + $top_track_pitch * round(($middle - 8 * $scan_step) / $top_track_pitch)}]
    for {set chain 0} {$chain < 8} {incr chain} {
        set bit [expr {8 * $group + $chain}]
        place_pin -pin_name scan_in\[$bit\] -layer $top_pin_layer -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $scan_step}]
        place_pin -pin_name scan_out\[$bit\] -layer $top_pin_layer -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $scan_step}]
    }
}

# FRAME INPUT
# The frame input pins sit on M6 over FB0, spread over the height of the frame buffer, and their wires cross both
# macros towards the rows of band 0.
set frame_ports [lsort -dictionary [port_names frm_*]]
lassign [macro_span $frame_buffer_master] - buffer_low - buffer_high
set frame_step [expr {floor(($buffer_high - $buffer_low) / [llength $frame_ports] / $side_track_pitch) * $side_track_pitch}]
set y [expr {$side_track_offset + $side_track_pitch * round(($buffer_low + $buffer_high - $frame_step * [llength $frame_ports]) / 2 / $side_track_pitch)}]
foreach name $frame_ports {
    place_pin -pin_name $name -layer $side_pin_layer -location [list 0.0 $y] -force_to_die_boundary
    set y [expr {$y + $frame_step}]
}

# SIDES
# Line output on the east edge, and the AHB slave above the table field, where its register file lies.
set_io_pin_constraint -pin_names [port_names tx_* clk_line rst_line_n] -region right:*
lassign [macro_span $table_master] field_west - field_east
set_io_pin_constraint -pin_names [port_names ahb_* clk_ahb rst_ahb_n] -region top:$field_west-$field_east
set_io_pin_constraint -pin_names [port_names test_mode scan_en] -region top:*
place_pins -hor_layers $side_pin_layer -ver_layers $top_pin_layer
