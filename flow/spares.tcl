source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] change_sites.tcl]

read_db $::env(START_DB)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MODULE
# Function, master and the tie level of its inputs. The flop's clock is tied low, so it stays outside every tree
# and chain.
set module {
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
set vt_suffix _ASAP7_75t_L
set pitch [expr {20 * $units}]
set lattice_origin [expr {10 * $units}]

# LATTICE
# A point gets a module where a row runs under it, so none stands over a macro or in a channel without rows.
proc row_under {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set die [$block getDieArea]
set points {}
for {set row 0} {$lattice_origin + $row * $pitch < [$die yMax]} {incr row} {
    for {set column 0} {$lattice_origin + $column * $pitch < [$die xMax]} {incr column} {
        set x [expr {$lattice_origin + $column * $pitch}]
        set y [expr {$lattice_origin + $row * $pitch}]
        if {[row_under $x $y]} {
            lappend points [list $column $row $x $y]
        }
    }
}
puts "spares: [llength $points] lattice points with rows"

# PLACEMENT
# Each cell takes the free span nearest its point, widest first, and the fillers there go. Signal wires on M1, V1
# and M2 count as taken too: the ECOs route with every other wire held, and a spare under such a wire would have
# no way into its pins. A wire's end also needs two sites of room from the flop's own M2.
change_index_sites
set row_height $::change_row_height
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set covered 0
set wire_margin [expr {round(0.108 * $units)}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
            continue
        }
        set box [$shape getBox]
        for {set edge [expr {([$box yMin] / $row_height) * $row_height}]} {$edge < [$box yMax]} {incr edge $row_height} {
            dict lappend ::change_taken $edge [list [expr {[$box xMin] - $wire_margin}] [expr {[$box xMax] + $wire_margin}]]
        }
        incr covered
    }
}
puts "spares: $covered wire shapes on M1, V1 and M2 kept clear"
set masters [dict create]
foreach {function master level} $module {
    dict set masters $function [[ord::get_db] findMaster $master$vt_suffix]
}
set order [lsort -decreasing -integer -index 1 [lmap {function master} $masters { list $function [$master getWidth] }]]
set spare_names {}
set farthest 0
foreach point $points {
    lassign $point column row x y
    set prefix spare_x${column}_y${row}
    foreach entry $order {
        lassign $entry function width
        set inst [odb::dbInst_create $block [dict get $masters $function] ${prefix}_$function]
        set farthest [expr {max($farthest, [change_take_site $inst $width $x $y])}]
        lappend spare_names ${prefix}_$function
    }
}
puts "spares: [llength $spare_names] cells, farthest [format %.2f [expr {double($farthest) / $units}]] um from its point"
puts "spares: [llength $::change_fillers_removed] fillers removed"

# TIES
# Every input of a spare is tied to its own module's tie cell of the given level, and outputs stay open. The nets
# are named apart from the tie cells, since a netlist cannot hold a net and a cell of one name.
array set tie_net {hi high lo low}
set tie_nets {}
foreach point $points {
    lassign $point column row
    set prefix spare_x${column}_y${row}
    foreach level {hi lo} pin {H L} {
        set net [odb::dbNet_create $block ${prefix}_$tie_net($level)]
        [[$block findInst ${prefix}_tie$level] findITerm $pin] connect $net
        set tie($level) $net
        lappend tie_nets [$net getName]
    }
    foreach {function master level} $module {
        if {$level eq ""} continue
        foreach iterm [[$block findInst ${prefix}_$function] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect $tie($level)
        }
    }
}
global_connect

# FILL
filler_placement -prefix SPARE_FILL_ $fill_cells
check_placement -verbose

# KEPT IN LATER STAGES
foreach name $spare_names {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $tie_nets {
    [$block findNet $name] setDoNotTouch 1
}

# RESULTS
# The tie nets are routed next with every other wire held.
set stream [open $out/spare_nets.txt w]
puts $stream [join $tie_nets "\n"]
close $stream
set stream [open $out/spare_cells.txt w]
puts $stream [join $spare_names "\n"]
close $stream
write_db $out/1_spares.odb
write_def $out/1_spares.def
