source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] change_sites.tcl]

read_db $::env(PLACED_DB)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    format %.3f [expr {double($value) / $::units}]
}

# NEW FLOPS
set records [exec python3 [file join [file dirname [info script]] change_records.py] cells $::env(CHANGE_LIST) 2>@ stderr]
set new_flops [dict create]
set peers [dict create]
foreach line [split $records "\n"] {
    lassign [split $line "\t"] entry name master kind domain peer
    if {$entry eq "added" && $kind eq "flop"} {
        dict set new_flops $name $domain
        dict set peers $name $peer
    }
}

# SCAN FLOPS
# As in the scan step of the flow, each new flop becomes the SDFH flop of its drive and threshold voltage under its
# own name. The place step left room for the wider scan flop.
foreach name [dict keys $new_flops] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change scan: new flop $name is not in the database"
    }
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> variant]} {
        error "change scan: new flop $name is a [[$inst getMaster] getName], not a DFFHQN flop"
    }
    if {[[$inst findITerm CLK] getNet] ne "NULL"} {
        error "change scan: new flop $name has its clock pin connected already"
    }
    set twin [[ord::get_db] findMaster SDFH$variant]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$term getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
}
puts "change scan: [dict size $new_flops] new flops swapped for scan flops"

# CLOCK TREES
# Each root multiplexer drives one tree. A leaf is a net driven by a buffer of a tree, without a clock gate above
# it, that clocks scan flops already.
set root_of_net [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_clk_ctrl\.u_mux_([a-z0-9]+)\.} [$inst getName] -> root]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL"} {
            dict set root_of_net [$net getName] $root
        }
    }
}

# The root of a clock net, through buffers and, where asked, clock gates
proc root_of {net {through_gates 0}} {
    while {![dict exists $::root_of_net [$net getName]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    dict get $::root_of_net [$net getName]
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set tree [root_of $net]
    if {$tree eq ""} continue
    set sinks [lmap term [$net getITerms] { if {[$term isInputSignal]} { centre [$term getInst] } else continue }]
    dict set leaves [$net getName] [list $tree $sinks]
}

# DOMAINS FROM REGISTERS OF THE START
# A flop whose clock net in the new netlist names no functional clock takes the domain of a start register on the
# same net.
dict for {name domain} $new_flops {
    if {$domain ne "peer"} continue
    set peer [$block findInst [dict get $peers $name]]
    if {$peer eq "NULL" || [$peer findITerm CLK] eq "NULL" || [[$peer findITerm CLK] getNet] eq "NULL"} {
        error "change scan: [dict get $peers $name], the register on the clock of $name, is not a clocked cell of the\
            database"
    }
    set root [root_of [[$peer findITerm CLK] getNet] 1]
    if {$root eq ""} {
        error "change scan: the clock of [dict get $peers $name] reaches no root multiplexer"
    }
    dict set new_flops $name [expr {[string match core* $root] ? "core" : $root}]
}
set domain_count [dict create]
dict for {name domain} $new_flops {
    dict incr domain_count $domain
}
puts "change scan: new flops by domain: $domain_count"

set leaf_load [dict create]
dict for {name leaf} $leaves {
    dict set leaf_load $name [llength [lindex $leaf 1]]
}
puts "change scan: [dict size $leaves] clock leaves on trees\
    [lsort -unique [lmap {name leaf} $leaves { lindex $leaf 0 }]]"

# CHAIN AND CLOCK PLAN
# The planner takes the places of the chain elements, the scan inputs, the new flops and the sinks of every leaf,
# and gives each new flop and lockup latch its place in a chain and its clock leaf. The leaves near the change are
# mostly full, so a leaf may take a few sinks beyond the tree builder's clusters, as long as its slew stays within
# the tree's aim.
set leaf_fanout_limit [expr {$cts_cluster_size + 4}]
set chain_order $::env(CHAIN_ORDER)
set places [open $out/3_scan_places.tsv w]
puts $places "# kind\tinstance\tx\ty\tdomain"
set stream [open $chain_order]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign [split $line "\t"] chain group kind name tree
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change scan: $name of $chain_order is not in the database"
    }
    lassign [centre $inst] x y
    puts $places [join [list $kind $name [microns $x] [microns $y] -] "\t"]
}
close $stream
foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    set box [$port getBBox]
    puts $places [join [list port [$port getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] -] "\t"]
}
dict for {name domain} $new_flops {
    lassign [centre [$block findInst $name]] x y
    puts $places [join [list new $name [microns $x] [microns $y] $domain] "\t"]
}
dict for {name leaf} $leaves {
    lassign $leaf tree sinks
    foreach sink $sinks {
        puts $places [join [list sink $name [microns [lindex $sink 0]] [microns [lindex $sink 1]] $tree] "\t"]
    }
}
close $places

# The planned clocks of the new flops are tried on estimated wires at both corners. A leaf whose slew goes past the
# tree's aim is taken out of the choice, and the plan is made again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]
read_scenes_on_wires {func} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

proc leaf_slew {leaf} {
    set slew 0.0
    foreach term [[$::block findNet $leaf] getITerms] {
        if {[$term isInputSignal]} {
            set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return $slew
}

proc read_table {file} {
    set rows {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {![string match #* $line] && [string trim $line] ne ""} {
            lappend rows [split $line "\t"]
        }
    }
    close $stream
    return $rows
}

set closed_leaves {}
for {set round 1} {1} {incr round} {
    set stream [open $out/3_closed_leaves.txt w]
    puts $stream [join $closed_leaves "\n"]
    close $stream
    puts [exec python3 [file join [file dirname [info script]] change_chains.py] $chain_order \
        $out/3_scan_places.tsv $cts_cluster_size $leaf_fanout_limit $out/3_closed_leaves.txt $out/scan_chains.tsv \
        $out/3_scan_clocks.tsv 2>@ stderr]
    set clocks [dict create]
    foreach row [read_table $out/3_scan_clocks.tsv] {
        dict set clocks {*}$row
    }
    dict for {name leaf} $clocks {
        if {[dict exists $new_flops $name]} {
            [[$block findInst $name] findITerm CLK] connect [$block findNet $leaf]
        }
    }
    estimate_parasitics -placement
    set slow {}
    foreach leaf [lsort -unique [dict values $clocks]] {
        if {[leaf_slew $leaf] > $cts_max_slew} {
            lappend slow $leaf
        }
    }
    if {![llength $slow]} break
    if {$round == 5} {
        error "change scan: after $round plans, leaves [join $slow {, }] are still over the slew aim"
    }
    puts "change scan: plan $round puts [join $slow {, }] over the slew aim"
    lappend closed_leaves {*}$slow
    dict for {name domain} $new_flops {
        [[$block findInst $name] findITerm CLK] disconnect
    }
}

set chains [dict create]
foreach row [read_table $out/scan_chains.tsv] {
    lassign $row chain group kind name tree
    dict lappend chains $chain [list $kind $name $tree]
}

# LOCKUP LATCHES
# A new lockup latch stands beside the flop before it.
change_index_sites
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set new_lockups {}
dict for {chain elements} $chains {
    set previous ""
    foreach element $elements {
        lassign $element kind name tree
        if {$kind eq "lockup" && [$block findInst $name] eq "NULL"} {
            set latch [odb::dbInst_create $block $lockup_master $name]
            lassign [centre [$block findInst $previous]] x y
            change_take_site $latch [$lockup_master getWidth] $x $y
            lappend new_lockups $name
        }
        set previous $name
    }
}

# CLOCKS OF THE LOCKUP LATCHES
set changed_leaves [dict create]
dict for {name leaf} $clocks {
    if {$name in $new_lockups} {
        [[$block findInst $name] findITerm CLK] connect [$block findNet $leaf]
    }
    dict lappend changed_leaves $leaf $name
}

# STITCHING
# A run of new elements between two elements of the start takes over the scan data net of the element after it,
# which still comes from the element before it, and that element then takes the output of the run.
proc scan_output {inst pin} {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $::block [$inst getName]_scan]
    }
    $term getNet
}

set stitched 0
dict for {chain elements} $chains {
    set run {}
    foreach element $elements {
        lassign $element kind name tree
        set inst [$block findInst $name]
        set input [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
        if {[dict exists $new_flops $name] || $name in $new_lockups} {
            lappend run $inst
            continue
        }
        if {![llength $run]} continue
        set net [$input getNet]
        foreach member $run {
            set member_input [$member findITerm [expr {[string match SDF* [[$member getMaster] getName]] ? "SI" : "D"}]]
            $member_input connect $net
            set net [scan_output $member [expr {[string match SDF* [[$member getMaster] getName]] ? "QN" : "Q"}]]
            incr stitched
        }
        $input disconnect
        $input connect $net
        set run {}
    }
    if {[llength $run]} {
        error "change scan: chain $chain ends on new elements"
    }
}
puts "change scan: $stitched new elements stitched, [llength $new_lockups] new lockup latches"

# SCAN ENABLE
# Each new flop takes the net of the scan enable tree whose nearest SE pin is nearest to it, among nets that drive
# fewer SE pins than the most loaded net of the tree.
set enable_nets [dict create]
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set pins {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SE"} {
            lappend pins [centre $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $pins]} {
        dict set enable_nets [$net getName] $pins
    }
}
set enable_limit [tcl::mathfunc::max {*}[lmap {name pins} $enable_nets { llength $pins }]]
set changed_enables [dict create]
dict for {name domain} $new_flops {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set best ""
    dict for {net pins} $enable_nets {
        if {[llength $pins] >= $enable_limit} continue
        foreach pin $pins {
            set distance [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best $net
                set nearest $distance
            }
        }
    }
    [$inst findITerm SE] connect [$block findNet $best]
    dict lappend enable_nets $best [list $x $y]
    dict incr changed_enables $best
}
puts "change scan: [dict size $changed_enables] scan enable nets take the new flops, none beyond $enable_limit pins"

# SUPPLY PINS AND LEGALITY
global_connect
set start_places [change_locations]
foreach name $new_lockups {
    dict unset start_places $name
}
change_hold_start [dict create {*}[concat {*}[lmap name $new_lockups { list $name 1 }]]]
detailed_placement
change_release_start
check_placement -verbose
set moved [change_moved_cells $start_places]
if {[llength $moved]} {
    error "change scan: [llength $moved] cells moved in legalization, such as [lindex $moved 0]"
}
set stream [open $out/3_fillers_removed.txt w]
puts $stream [join $change_fillers_removed "\n"]
close $stream

# LEAF LOADS
estimate_parasitics -placement
set report [open $out/3_leaf_loads.rpt w]
puts $report [format "%-40s %-6s %6s %6s %10s %10s %s" leaf tree before after slew_ps limit_ps new_sinks]
set over 0
dict for {leaf names} $changed_leaves {
    set slew [leaf_slew $leaf]
    set after [llength [lmap term [[$block findNet $leaf] getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
    if {$slew > $cts_max_slew || $after > $leaf_fanout_limit} {
        incr over
    }
    puts $report [format "%-40s %-6s %6d %6d %10.1f %10.1f %s" $leaf [lindex [dict get $leaves $leaf] 0] \
        [dict get $leaf_load $leaf] $after $slew $cts_max_slew [join $names " "]]
}
close $report
puts "change scan: [dict size $changed_leaves] clock leaves take new sinks, $over over their limits"
if {$over} {
    error "change scan: $over clock leaves over their fanout or slew limit, see $out/3_leaf_loads.rpt"
}

# RESULTS
write_db $out/3_scan.odb
write_def $out/3_scan.def
