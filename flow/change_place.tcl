source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] change_sites.tcl]

read_db $::env(CHANGE_DB)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CHANGE LIST
set records [exec python3 [file join [file dirname [info script]] change_records.py] cells $::env(CHANGE_LIST) 2>@ stderr]
set new_cells [dict create]
set flop_domains [dict create]
foreach line [split $records "\n"] {
    lassign [split $line "\t"] entry name master kind domain peer
    if {$entry ne "added"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change place: $name of the change list is not in the database"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "change place: $name is a [[$inst getMaster] getName], the change list says $master"
    }
    dict set new_cells $name [list $inst $kind]
    if {$kind eq "flop"} {
        dict set flop_domains $name [list $domain $peer]
    }
}
puts "change place: [dict size $new_cells] new cells"

# SLICE OF THE CORE FLOPS
# Shift group 2 takes every new flop of the AHB tree, so the new core flops are held west of the group-1 cut, beside
# the scheduler that reads them, where they hang on group-1 leaves and the chain lengths stay within 5%.
set trees [dict create]
set stream [open $::env(CHAIN_ORDER)]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign [split $line "\t"] chain group kind instance tree
    dict set trees $instance $tree
}
close $stream
set slice_x [dict create core1 {} core2 {}]
dict for {instance tree} $trees {
    if {$tree ni {core1 core2}} continue
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} continue
    dict lappend slice_x $tree [lindex [$inst getLocation] 0]
}

# The cut leaves the fewest flops of either tree on the wrong side, as the chain planner takes it, and the flops
# aim a row's height west of it.
set marks [lsort -integer -index 0 [concat [lmap x [dict get $slice_x core1] { list $x 0 }] \
    [lmap x [dict get $slice_x core2] { list $x 1 }]]]
set wrong [llength [dict get $slice_x core1]]
set best [list $wrong [lindex $marks 0 0]]
for {set index 0} {$index < [llength $marks] - 1} {incr index} {
    lassign [lindex $marks $index] x side
    incr wrong [expr {$side ? 1 : -1}]
    if {$wrong < [lindex $best 0]} {
        set best [list $wrong [expr {($x + [lindex $marks [expr {$index + 1}] 0]) / 2}]]
    }
}
set core_limit [expr {[lindex $best 1] - round($row_height * $units)}]
set core_flops {}
dict for {name entry} $flop_domains {
    lassign $entry domain peer
    if {$domain eq "peer"} {
        if {![dict exists $trees $peer]} {
            error "change place: the register $peer that gives $name its clock is on no chain"
        }
        set domain [expr {[string match core* [dict get $trees $peer]] ? "core" : [dict get $trees $peer]}]
    }
    if {$domain eq "core"} {
        lappend core_flops $name
    }
}
puts [format "change place: %d new core flops held west of x = %.2f um" [llength $core_flops] \
    [expr {double($core_limit) / $units}]]

set start_places [change_locations]
foreach name [dict keys $new_cells] {
    dict unset start_places $name
}

# TARGETS
# Each new cell aims at the mean of the pins that it connects to. Pins of other new cells count once these have a
# target, so the passes repeat until cells that see only new cells settle. Nets with many pins say little about
# where a cell belongs and are left out.
set widest_net 40
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set neighbours [dict create]
dict for {name entry} $new_cells {
    set inst [lindex $entry 0]
    set points {}
    set partners {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] + [$net getBTermCount] > $widest_net} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name eq $name} continue
            if {[dict exists $new_cells $other_name]} {
                lappend partners $other_name
            } elseif {[$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
                lappend points [cell_centre $other_inst]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set neighbours $name [list $points $partners]
}

set targets [dict create]
for {set pass 0} {$pass < 200} {incr pass} {
    set shift 0
    dict for {name entry} $neighbours {
        lassign $entry points partners
        foreach partner $partners {
            if {[dict exists $targets $partner]} {
                lappend points [dict get $targets $partner]
            }
        }
        if {![llength $points]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
        if {$name in $core_flops} {
            set x [expr {min($x, $core_limit)}]
        }
        if {[dict exists $targets $name]} {
            lassign [dict get $targets $name] old_x old_y
            set shift [expr {max($shift, abs($x - $old_x) + abs($y - $old_y))}]
        } else {
            set shift [expr {max($shift, $units)}]
        }
        dict set targets $name [list $x $y]
    }
    if {$shift < $units / 10} break
}
set lost [lmap name [dict keys $new_cells] { if {[dict exists $targets $name]} continue; set name }]
if {[llength $lost]} {
    error "change place: [llength $lost] new cells connect to no placed cell, such as [lindex $lost 0]"
}
puts "change place: targets settled after [expr {$pass + 1}] passes"

# PLACEMENT
# A new flop becomes a scan flop of the same place in the scan step, so it takes the width of its scan twin now.
change_index_sites
set report [open $out/2_place.rpt w]
puts $report [format "%-60s %-24s %9s %9s %9s %9s %8s" instance master target_x target_y x y distance]
set order {}
foreach kind {flop logic} {
    foreach name [lsort [dict keys $new_cells]] {
        if {[lindex [dict get $new_cells $name] 1] eq $kind} {
            lappend order $name
        }
    }
}
set total 0.0
foreach name $order {
    lassign [dict get $new_cells $name] inst kind
    set master [$inst getMaster]
    set width [$master getWidth]
    if {$kind eq "flop"} {
        set twin [[ord::get_db] findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
        if {$twin eq "NULL"} {
            error "change place: flop $name ([$master getName]) has no scan twin"
        }
        set width [expr {max($width, [$twin getWidth])}]
    }
    lassign [dict get $targets $name] target_x target_y
    set distance [expr {double([change_take_site $inst $width $target_x $target_y]) / $units}]
    set total [expr {$total + $distance}]
    lassign [$inst getLocation] x y
    puts $report [format "%-60s %-24s %9.3f %9.3f %9.3f %9.3f %8.3f" $name [$master getName] \
        [expr {double($target_x) / $units}] [expr {double($target_y) / $units}] [expr {double($x) / $units}] \
        [expr {double($y) / $units}] $distance]
}
close $report

set stream [open $out/2_fillers_removed.txt w]
puts $stream [join $change_fillers_removed "\n"]
close $stream
puts [format "change place: %d new cells placed, %.1f um from their targets on average, %d fillers removed" \
    [dict size $new_cells] [expr {$total / [dict size $new_cells]}] [llength $change_fillers_removed]]

# LEGALIZATION
change_hold_start $new_cells
detailed_placement
change_release_start
check_placement -verbose

# START CELLS KEPT
set moved [change_moved_cells $start_places]
set missing [lmap name [dict keys $start_places] { if {[$block findInst $name] ne "NULL"} continue; set name }]
set unlisted [lmap name $missing { if {$name in $change_fillers_removed} continue; set name }]
if {[llength $moved] || [llength $unlisted]} {
    error "change place: [llength $moved] start cells moved, such as [lindex $moved 0], and [llength $unlisted]\
        removed that are no fillers"
}
puts "change place: no start cell moved, [llength $missing] fillers removed"

# RESULTS
write_db $out/2_place.odb
