source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_constraints func

# OUTLINE
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

proc master_size {master} {
    set found [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$found getWidth]] [ord::dbu_to_microns [$found getHeight]]
}

set frame_buffers [macros_of $frame_buffer_master]
if {[llength $frame_buffers] != 2} {
    error "expected two $frame_buffer_master macros, found [llength $frame_buffers]"
}
lassign [master_size $frame_buffer_master] frame_buffer_width frame_buffer_height
set frame_buffer_y [on_grid [expr {($die_height - $frame_buffer_height) / 2}] 0.048]
set x 0.0
foreach name $frame_buffers {
    place_macro -macro_name $name -location [list $x $frame_buffer_y] -orientation MY
    set x [on_grid [expr {$x + $frame_buffer_width + $frame_buffer_channel}] $site_width]
}

set tables [macros_of $table_master]
if {[llength $tables] != 9} {
    error "expected nine $table_master macros, found [llength $tables]"
}
lassign [master_size $table_master] table_width table_height
set table_field_x [expr {$die_width - $line_band_width - 3 * $table_width - 2 * $table_channel}]
switch -- $table_field_align {
    south { set table_field_y 0.0 }
    centre { set table_field_y [on_grid [expr {($die_height - 3 * $table_height - 2 * $table_gap) / 2}] 0.048] }
    default { error "table_field_align must be south or centre, not $table_field_align" }
}
set index 0
foreach name $tables {
    set column [expr {$index / 3}]
    set x [on_grid [expr {$table_field_x + $column * ($table_width + $table_channel)}] $site_width]
    set y [expr {$table_field_y + ($index % 3) * ($table_height + $table_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr index
}

foreach name [concat $frame_buffers $tables] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
place_taps $tap_master $tap_distance $macro_halo $row_limit

# POWER GRID
source [file join [file dirname [info script]] power_grid.tcl]

# PINS
# Pins are placed after the grid, so that they can keep clear of the straps that run out to the die edge.
source [file join [file dirname [info script]] pins.tcl]

# RESULTS
set out $::env(STAGE_DIR)
write_db $out/$design.odb
write_def $out/$design.def
report_design_area
