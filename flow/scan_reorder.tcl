set reorder_block [ord::get_db_block]
set scan_points [dict create]

proc scan_point {name} {
    if {[dict exists $::scan_points $name]} {
        return [dict get $::scan_points $name]
    }
    set inst [$::reorder_block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
    } else {
        set box [[lindex [[$::reorder_block findBTerm $name] getBPins] 0] getBBox]
    }
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set ::scan_points $name $point
    return $point
}

proc scan_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_leaf {name} {
    [[[$::reorder_block findInst $name] findITerm CLK] getNet] getName
}

# SCAN ELEMENTS AFTER A NET
# The search passes buffers, delay cells and inverters and stops at a scan data pin, a lockup latch or a scan_out
# port. Each find carries the number of inversions on the way.
proc scan_reach {net} {
    set found {}
    set pending [list $net 0]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current inversions]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach port [$current getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop [$inst getName] $inversions]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list lockup [$inst getName] $inversions]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] [expr {$inversions + [regexp {^(CK)?INV} $master]}]
                    }
                }
            }
        }
    }
    return $found
}

proc scan_trace {chain} {
    set net [[$::reorder_block findBTerm scan_in\[$chain\]] getNet]
    set elements {}
    while 1 {
        set next [scan_reach $net]
        if {[llength $next] != 1} {
            error "scan reorder: chain $chain reaches [llength $next] scan elements after [llength $elements]"
        }
        lassign [lindex $next 0] kind name inversions
        if {$inversions % 2} {
            error "scan reorder: chain $chain reaches $name through an odd number of inverters"
        }
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                error "scan reorder: chain $chain ends at $name"
            }
            return $elements
        }
        if {[lsearch -exact -index 1 $elements $name] >= 0} {
            error "scan reorder: chain $chain reaches $name twice"
        }
        lappend elements [list $kind $name]
        set output [[$::reorder_block findInst $name] findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            error "scan reorder: chain $chain stops at $name"
        }
    }
}

# Hops across leaf nets and scan data wiring in microns
proc scan_measure {chain elements} {
    set previous scan_in\[$chain\]
    set crossing 0
    set length 0
    foreach element $elements {
        lassign $element kind name
        if {$kind eq "flop"} {
            set length [expr {$length + [scan_distance [scan_point $previous] [scan_point $name]]}]
            if {![string match scan_in* $previous] && [scan_leaf $previous] ne [scan_leaf $name]} {
                incr crossing
            }
        }
        set previous $name
    }
    list $crossing [expr {double($length) / [$::reorder_block getDbUnitsPerMicron]}]
}

# Nearest neighbour walk through a dict of names and points
proc scan_walk {points start} {
    set order {}
    while {[dict size $points]} {
        set best ""
        dict for {name point} $points {
            set distance [scan_distance $start $point]
            if {$best eq "" || $distance < $nearest} {
                set best $name
                set nearest $distance
            }
        }
        lappend order $best
        set start [dict get $points $best]
        dict unset points $best
    }
    return $order
}

# Two-opt on a walk between fixed ends
proc scan_untangle {order points start end} {
    set count [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        set path [list $start {*}[lmap name $order { dict get $points $name }] $end]
        for {set first 0} {$first < $count - 1} {incr first} {
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                lassign [lrange $path $first $first+1] before head
                lassign [lrange $path $last+1 $last+2] tail after
                set old [expr {[scan_distance $before $head] + [scan_distance $tail $after]}]
                set new [expr {[scan_distance $before $tail] + [scan_distance $head $after]}]
                if {$new < $old - 1} {
                    set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
                    set path [list $start {*}[lmap name $order { dict get $points $name }] $end]
                    set improved 1
                }
            }
        }
    }
    return $order
}

proc scan_centre {names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [scan_point $name] name_x name_y
        set x [expr {$x + $name_x}]
        set y [expr {$y + $name_y}]
    }
    list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

# NEW ORDER OF A SEGMENT
# Flops of one leaf net follow each other, and the leaves follow a short path from the start of the segment. The
# last flop stays, because the lockup latch beside it takes its clock, and at the end of a chain it drives
# scan_out, which is timed in every mode and may not be the first stage of a synchronizer.
proc scan_arrange {flops start} {
    if {[llength $flops] < 3} {
        return $flops
    }
    set last [lindex $flops end]
    set leaves [dict create]
    foreach name [lrange $flops 0 end-1] {
        dict lappend leaves [scan_leaf $name] $name
    }
    set final {}
    if {[dict exists $leaves [scan_leaf $last]]} {
        set final [dict get $leaves [scan_leaf $last]]
        dict unset leaves [scan_leaf $last]
    }

    set centres [dict create]
    dict for {leaf names} $leaves {
        dict set centres $leaf [scan_centre $names]
    }
    set path [scan_untangle [scan_walk $centres $start] $centres $start [scan_centre [list {*}$final $last]]]

    set order {}
    foreach leaf [list {*}$path ""] {
        set names [expr {$leaf eq "" ? $final : [dict get $leaves $leaf]}]
        set points [dict create]
        foreach name $names {
            dict set points $name [scan_point $name]
        }
        set walk [scan_walk $points $start]
        if {[llength $walk]} {
            set start [scan_point [lindex $walk end]]
        }
        lappend order {*}$walk
    }
    lappend order $last
}

# CHAINS AS STITCHED
set plan_file [file join [file dirname $::env(PLACE_DB)] scan_chains.tsv]
set chains [dict create]
set chain_group [dict create]
set element_tree [dict create]
set stream [open $plan_file]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength [split $line "\t"]] != 5} {
        error "scan reorder: unread line in $plan_file: $line"
    }
    lassign [split $line "\t"] chain group kind name tree
    dict lappend chains $chain [list $kind $name]
    dict set chain_group $chain $group
    dict set element_tree $name $tree
}
close $stream
if {[$reorder_block findBTerm scan_in\[[dict size $chains]\]] ne "NULL"} {
    error "scan reorder: $plan_file holds [dict size $chains] chains, the block has more scan inputs"
}

dict for {chain planned} $chains {
    set traced [scan_trace $chain]
    if {$traced ne $planned} {
        set index 0
        while {[lindex $traced $index] eq [lindex $planned $index]} {
            incr index
        }
        error "scan reorder: chain $chain as traced holds [lindex $traced $index 1] at $index, where\
            $plan_file holds [lindex $planned $index 1]"
    }
}

# REORDER AND REWIRE
# Lockup latches and the scan ports split each chain into segments, and no flop leaves its segment. Every scan data
# pin then connects straight to the output net of the flop before it.
set reordered [dict create]
set loose {}
set rewired 0
dict for {chain planned} $chains {
    set segments {}
    set segment {}
    set start scan_in\[$chain\]
    set previous ""
    foreach element [list {*}$planned {port end}] {
        lassign $element kind name
        if {$kind eq "flop"} {
            if {$previous ne "" && [dict get $element_tree $previous] ne [dict get $element_tree $name]} {
                error "scan reorder: chain $chain passes from the tree of $previous to that of $name without a\
                    lockup latch"
            }
            lappend segment $name
            set previous $name
            continue
        }
        if {![llength $segment]} {
            error "scan reorder: chain $chain holds no flop before $name"
        }
        lappend segments $start $segment
        set start $name
        set segment {}
        set previous ""
    }

    set order {}
    foreach {start segment} $segments {
        set arranged [scan_arrange $segment [scan_point $start]]
        if {[lsort $arranged] ne [lsort $segment]} {
            error "scan reorder: the new order of chain $chain after $start holds other flops"
        }
        set net [[[$reorder_block findInst [lindex $segment 0]] findITerm SI] getNet]
        foreach name $arranged {
            set inst [$reorder_block findInst $name]
            set pin [$inst findITerm SI]
            if {[$pin getNet] ne $net} {
                lappend loose [[$pin getNet] getName]
                $pin disconnect
                $pin connect $net
                incr rewired
            }
            set net [[$inst findITerm QN] getNet]
        }
        if {![string match scan_in* $start]} {
            lappend order [list lockup $start]
        }
        lappend order {*}[lmap name $arranged { list flop $name }]
    }
    dict set reordered $chain $order
}

# DEAD SCAN BUFFERS
# A buffer or inverter left without loads drove only a scan data pin, so it goes with its net.
set removed 0
foreach name [lsort -unique $loose] {
    set net [$reorder_block findNet $name]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        set driver [$net getFirstOutput]
        if {[llength $loads] || $driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
        set input [lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
        set next [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
}

# CHECK AND REPORT
set report [open [file join $::env(STAGE_DIR) scan_reorder.rpt] w]
puts $report [format "%-6s %6s %12s %12s %12s %12s" chain flops leaf_hops_old leaf_hops_new wire_old_um \
    wire_new_um]
set totals {0 0 0.0 0.0}
dict for {chain order} $reordered {
    set traced [scan_trace $chain]
    if {$traced ne $order} {
        error "scan reorder: chain $chain as rewired does not follow the new order"
    }
    if {[lsort [dict get $chains $chain]] ne [lsort $traced]} {
        error "scan reorder: chain $chain holds other elements after rewiring"
    }
    set figures [list {*}[scan_measure $chain [dict get $chains $chain]] {*}[scan_measure $chain $order]]
    lassign $figures cross_before length_before cross_after length_after
    set flops [llength [lsearch -all -index 0 $order flop]]
    puts $report [format "%-6s %6d %12d %12d %12.1f %12.1f" $chain $flops $cross_before $cross_after $length_before \
        $length_after]
    set totals [lmap total $totals figure [list $cross_before $cross_after $length_before $length_after] {
        expr {$total + $figure}
    }]
}
lassign $totals cross_before cross_after length_before length_after
puts $report [format "%-6s %6s %12d %12d %12.1f %12.1f" total "" $cross_before $cross_after $length_before $length_after]
close $report

set stream [open [file join $::env(STAGE_DIR) scan_chains.tsv] w]
puts $stream "# chain\tgroup\tkind\tinstance\ttree"
dict for {chain order} $reordered {
    foreach element $order {
        lassign $element kind name
        puts $stream [join [list $chain [dict get $chain_group $chain] $kind $name [dict get $element_tree $name]] "\t"]
    }
}
close $stream

puts [format "scan reorder: %d scan data pins rewired, %d buffers removed, hops between leaf nets %d before and %d\
    after, scan data wiring %.0f um before and %.0f um after" $rewired $removed $cross_before $cross_after \
    $length_before $length_after]
