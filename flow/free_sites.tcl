# FREE SITES
# A site is free where only a filler cell or nothing stands on it. Rows are indexed by their lower edge, each with
# its pieces, the spans taken by other cells and the fillers on it. A new cell takes the free span nearest its
# target, and the fillers on that span are removed and listed. Cells named in the argument are passed over.
proc index_free_sites {{passed {}}} {
    set block [ord::get_db_block]
    set skipped [dict create]
    foreach name $passed {
        dict set skipped $name 1
    }
    set ::site_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::site_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
            [$row getOrient]]
    }
    set ::site_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::site_taken [dict create]
    set ::site_fill [dict create]
    if {![info exists ::site_fillers_removed]} {
        set ::site_fillers_removed {}
    }
    set row_edges [lsort -integer [dict keys $::site_rows]]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [dict exists $skipped [$inst getName]]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] in $::fill_cells} {
            dict lappend ::site_fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        } else {
            take_span $row_edges [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        take_span $row_edges [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc take_span {row_edges x_min y_min x_max y_max} {
    if {$y_max - $y_min <= $::site_row_height} {
        dict lappend ::site_taken $y_min [list $x_min $x_max]
        return
    }
    foreach edge $row_edges {
        if {$edge + $::site_row_height > $y_min && $edge < $y_max} {
            dict lappend ::site_taken $edge [list $x_min $x_max]
        }
    }
}

# Free spans of one row on its site grid: {x_min x_max site_width row_origin orient}
proc free_spans {edge} {
    set taken [lsort -integer -index 0 [expr {[dict exists $::site_taken $edge] ? [dict get $::site_taken $edge] : {}}]]
    set spans {}
    foreach piece [dict get $::site_rows $edge] {
        lassign $piece piece_min piece_max site orient
        set from $piece_min
        foreach span [list {*}$taken [list $piece_max $piece_max]] {
            lassign $span taken_min taken_max
            if {$taken_max <= $from} continue
            set to [expr {min(max($taken_min, $from), $piece_max)}]
            set first [expr {$piece_min + (($from - $piece_min + $site - 1) / $site) * $site}]
            set last [expr {$piece_min + (($to - $piece_min) / $site) * $site}]
            if {$last > $first} {
                lappend spans [list $first $last $site $piece_min $orient]
            }
            set from $taken_max
            if {$from >= $piece_max} break
        }
    }
    return $spans
}

# Puts a cell on the free span of the given width nearest the target (database units), removes the fillers there
# and returns the distance moved from the target.
proc take_free_site {inst width target_x target_y} {
    set height [[$inst getMaster] getHeight]
    if {$height != $::site_row_height} {
        error "free sites: [$inst getName] is $height high, not one row"
    }
    set best {}
    set edges [lsort -integer -command [list apply {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}
    }} [expr {$target_y - $height / 2}]] [dict keys $::site_rows]]
    foreach edge $edges {
        set rise [expr {abs($edge + $height / 2 - $target_y)}]
        if {[llength $best] && $rise >= [lindex $best 0]} break
        foreach span [free_spans $edge] {
            lassign $span span_min span_max site origin orient
            if {$span_max - $span_min < $width} continue
            set x [expr {min(max($target_x - $width / 2, $span_min), $span_max - $width)}]
            set x [expr {$origin + (($x - $origin) / $site) * $site}]
            if {$x < $span_min} {
                incr x $site
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + $rise}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $x $edge $orient]
            }
        }
    }
    if {![llength $best]} {
        error "free sites: no free span of $width for [$inst getName]"
    }
    lassign $best cost x edge orient

    dict lappend ::site_taken $edge [list $x [expr {$x + $width}]]
    set kept {}
    foreach filler [expr {[dict exists $::site_fill $edge] ? [dict get $::site_fill $edge] : {}}] {
        lassign $filler filler_min filler_max name
        if {$filler_max > $x && $filler_min < $x + $width} {
            odb::dbInst_destroy [[ord::get_db_block] findInst $name]
            lappend ::site_fillers_removed $name
        } else {
            lappend kept $filler
        }
    }
    dict set ::site_fill $edge $kept

    $inst setOrient $orient
    $inst setLocation $x $edge
    $inst setPlacementStatus PLACED
    return $cost
}
