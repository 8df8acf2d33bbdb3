# SPARE FIELD
# Sourced by the placement stage after legalization, so that the clock trees, the repairs and the router see the
# field. Modules of spare cells stand on a 20 um lattice, and a later metal-only change takes them. Every input is
# tied to its own module's tie cell, outputs stay open, and the cells and tie nets are dont_touch and FIRM, so that
# no later stage moves, resizes or buffers them. The field's own check is flow/spare_field.py.
source [file join [file dirname [info script]] free_sites.tcl]

set spare_block [ord::get_db_block]
set spare_units [$spare_block getDbUnitsPerMicron]

# MODULE
# Function, master and the tie level of its inputs. The flop's clock is tied low, so it stays outside every tree
# and chain.
set spare_module {
    inv   INVx1   lo
    buf   BUFx2   lo
    delay HB4xp67 lo
    nand2 NAND2x1 hi
    nor2  NOR2x1  lo
    and2  AND2x2  hi
    ao22  AO22x1  lo
    aoi22 AOI22x1 hi
    oai22 OAI22x1 lo
    and4a AND4x1  hi
    and4b AND4x1  hi
    xor2  XOR2x1  lo
    flop  SDFHx1  lo
    tiehi TIEHIx1 {}
    tielo TIELOx1 {}
}
set spare_vt_suffix _ASAP7_75t_L
set spare_pitch [expr {20 * $spare_units}]
set spare_origin [expr {10 * $spare_units}]

# LATTICE
# A point gets a module where a row runs under it, so none stands over a macro or in a channel without rows.
proc spare_row_under {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Where a macro covers the point but rows cover at least 15% of its tile, as beside the narrow slice's frame buffers
# and table field, the module stands at the centre of those rows instead. The field check wants a module in every
# tile with a quarter of rows; on the narrow slice the two tiles below the table field hold 19% rows, and without a
# module of their own their sites lie about 25 um from the nearest spare.
set spare_row_share 0.15

proc spare_row_centre {x y} {
    set half [expr {$::spare_pitch / 2}]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set x0 [expr {max([$box xMin], $x - $half)}]
        set x1 [expr {min([$box xMax], $x + $half)}]
        set y0 [expr {max([$box yMin], $y - $half)}]
        set y1 [expr {min([$box yMax], $y + $half)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set piece [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set area [expr {$area + $piece}]
        set sum_x [expr {$sum_x + $piece * ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + $piece * ($y0 + $y1) / 2}]
    }
    if {$area < $::spare_row_share * $::spare_pitch * $::spare_pitch} {
        return {}
    }
    list [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]
}

set spare_die [$spare_block getDieArea]
set spare_points {}
for {set row 0} {$spare_origin + $row * $spare_pitch < [$spare_die yMax]} {incr row} {
    for {set column 0} {$spare_origin + $column * $spare_pitch < [$spare_die xMax]} {incr column} {
        set x [expr {$spare_origin + $column * $spare_pitch}]
        set y [expr {$spare_origin + $row * $spare_pitch}]
        if {[spare_row_under $x $y]} {
            lappend spare_points [list $column $row $x $y]
        } elseif {[set centre [spare_row_centre $x $y]] ne ""} {
            lappend spare_points [list $column $row {*}$centre]
        }
    }
}
puts "spares: [llength $spare_points] lattice points with rows"

# PLACEMENT
# Each cell takes the free span nearest its point, widest first.
index_free_sites
set spare_masters [dict create]
foreach {function master level} $spare_module {
    dict set spare_masters $function [[ord::get_db] findMaster $master$spare_vt_suffix]
}
set spare_order [lsort -decreasing -integer -index 1 \
    [lmap {function master} $spare_masters { list $function [$master getWidth] }]]
set spare_names {}
set spare_farthest 0
foreach point $spare_points {
    lassign $point column row x y
    set prefix spare_x${column}_y${row}
    foreach entry $spare_order {
        lassign $entry function width
        set inst [odb::dbInst_create $spare_block [dict get $spare_masters $function] ${prefix}_$function]
        set spare_farthest [expr {max($spare_farthest, [take_free_site $inst $width $x $y])}]
        lappend spare_names ${prefix}_$function
    }
}
puts "spares: [llength $spare_names] cells, farthest [format %.2f [expr {double($spare_farthest) / $spare_units}]] um\
    from its point"

# TIES
# Every input of a spare is tied to its own module's tie cell of the given level, and outputs stay open. The nets
# are named apart from the tie cells, since a netlist cannot hold a net and a cell of one name.
array set spare_tie_net {hi high lo low}
set spare_tie_nets {}
foreach point $spare_points {
    lassign $point column row
    set prefix spare_x${column}_y${row}
    foreach level {hi lo} pin {H L} {
        set net [odb::dbNet_create $spare_block ${prefix}_$spare_tie_net($level)]
        [[$spare_block findInst ${prefix}_tie$level] findITerm $pin] connect $net
        set spare_tie($level) $net
        lappend spare_tie_nets [$net getName]
    }
    foreach {function master level} $spare_module {
        if {$level eq ""} continue
        foreach iterm [[$spare_block findInst ${prefix}_$function] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect $spare_tie($level)
        }
    }
}
global_connect

# KEPT IN LATER STAGES
foreach name $spare_names {
    set inst [$spare_block findInst $name]
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
}
foreach name $spare_tie_nets {
    [$spare_block findNet $name] setDoNotTouch 1
}
