source [file join [file dirname [info script]] setup.tcl]

# Routes the listed nets with every other wire held where it is. The router moves neighbours of the nets it
# routes, and neither a fixed wire type nor dont_touch stops it, so in this session every other net becomes a
# special net with its shapes as special wires. Only the listed nets' wiring is taken from the result.
# The design comes from the DEF, since the router stops on such a database read from its own format.
read_def $::env(LAYOUT_DEF)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

set stream [open $::env(ROUTE_NETS)]
set routed [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
    dict set routed $name 1
}
close $stream

# Listed nets that keep their wires and only get new branches
set extended [dict create]
if {[info exists ::env(EXTEND_NETS)]} {
    set stream [open $::env(EXTEND_NETS)]
    foreach name [split [string trim [read $stream]] "\n"] {
        dict set extended $name 1
    }
    close $stream
}

# HELD WIRES
set held 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $routed [$net getName]]} {
        if {$wire ne "NULL" && ![dict exists $extended [$net getName]]} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    $net setSpecial
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                set via_box [$via getBBox]
            } else {
                set via [$shape getVia]
                set via_box [$via getBBox]
            }
            set box [$shape getBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] \
                [expr {[$box yMin] - [$via_box yMin]}] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "held route: $held nets held, [dict size $routed] to route"

# ROUTE
# New wires keep to the route layers. The whole stack stays open to the router, because it lays anew a net with
# wire above its top layer, and an extended net keeps its upper wires that way.
if {[info exists ::env(NET_LAYERS)]} {
    foreach name [dict keys $routed] {
        route_on_layers $::env(NET_LAYERS) [get_nets $name]
    }
}
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 1] -verbose 1

# RESULT
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "held route: $name has no wire"
    }
}
write_def $out/held_route.def
