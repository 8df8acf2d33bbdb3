set ::scan_block [ord::get_db_block]

proc scan_inputs {inst} {
    lmap term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set term
    }
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output_net {inst pin name} {
    set term [$inst findITerm $pin]
    if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $::scan_block $name]
    }
    $term getNet
}

# ROOT MULTIPLEXERS
# Each root multiplexer drives one tree, and the shift clock gate that feeds it gives the tree its group.
set root_net [dict create]
set root_group [dict create]
foreach inst [$::scan_block getInsts] {
    if {![regexp {^u_clk_ctrl\.u_mux_([a-z0-9]+)\.} [$inst getName] -> root]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![string match u_clk_ctrl.u_mux_$root.* [[$load getInst] getName]]} {
                    dict set root_net $root $net
                    break
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            if {[regexp {^u_clk_ctrl\.u_gate_shift([0-3])\.} [[$driver getInst] getName] -> group]} {
                dict set root_group $root $group
            }
        }
    }
}
foreach root {core0 core1 core2 core3 line ahb} {
    if {![dict exists $root_net $root] || ![dict exists $root_group $root]} {
        error "scan stitch: root multiplexer u_mux_$root not found with its output and shift clock"
    }
}
foreach group {0 1 2 3} {
    if {[dict get $root_group core$group] != $group} {
        error "scan stitch: u_mux_core$group takes the shift clock of group [dict get $root_group core$group]"
    }
}

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced through buffers and at most one clock gate to its root multiplexer.
set ::scan_source [dict create]
proc scan_clock_source {net} {
    set start [$net getName]
    if {[dict exists $::scan_source $start]} {
        return [dict get $::scan_source $start]
    }
    set gate ""
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan stitch: clock net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_clk_ctrl\.u_mux_([a-z0-9]+)\.} [$inst getName] -> root]} {
            break
        } elseif {[string match ICG* $master] && $gate eq ""} {
            set gate $inst
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[lindex [scan_inputs $inst] 0] getNet]
        } else {
            error "scan stitch: the clock of net $start passes [$inst getName] ($master)"
        }
    }
    dict set ::scan_source $start [list $root $gate]
    return [list $root $gate]
}

set scan_flops {}
set ::scan_domain [dict create]
set scan_gate [dict create]
foreach inst [$::scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        error "scan stitch: [$inst getName] is still a $master, so the scan swap has not run"
    }
    if {![string match SDFH* $master]} continue
    lassign [scan_clock_source [[$inst findITerm CLK] getNet]] root gate
    lappend scan_flops $inst
    dict set ::scan_domain [$inst getName] [expr {[string match core* $root] ? "core" : $root}]
    dict set scan_gate [$inst getName] $gate
}

# SYNCHRONIZER FIRST STAGES
# A flop that sees another clock domain or an asynchronous reset pin within four levels of logic counts as the first
# stage of a synchronizer, and no chain may end on it.
set ::scan_asynchronous_inputs {rst_core_n rst_line_n}
proc scan_first_stage {flop} {
    set domain [dict get $::scan_domain [$flop getName]]
    set nets [list [[$flop findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            foreach port [$net getBTerms] {
                if {[$port getName] in $::scan_asynchronous_inputs} {
                    return 1
                }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[dict exists $::scan_domain [$inst getName]]} {
                if {[dict get $::scan_domain [$inst getName]] ne $domain} {
                    return 1
                }
                continue
            }
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            foreach term [scan_inputs $inst] {
                lappend next [$term getNet]
            }
        }
        set nets $next
    }
    return 0
}

# CHAIN PLAN
# The flops go to the planner with their placed centre in microns. Core flops may join any group, while the line and
# AHB flops keep the group of their root's shift clock.
set scan_folder $::env(STAGE_DIR)
set flop_file [file join $scan_folder scan_flops.tsv]
set units [$::scan_block getDbUnitsPerMicron]
set stream [open $flop_file w]
puts $stream "# instance\tx\ty\ttree\tgroup\tfirst_stage"
foreach inst $scan_flops {
    set name [$inst getName]
    set domain [dict get $::scan_domain $name]
    set group [expr {$domain eq "core" ? -1 : [dict get $root_group $domain]}]
    lassign [scan_centre $inst] x y
    puts $stream [join [list $name [expr {double($x) / $units}] [expr {double($y) / $units}] $domain $group \
        [scan_first_stage $inst]] "\t"]
}
close $stream

set plan_file [file join $scan_folder scan_chains.tsv]
set planner [file join [file dirname [info script]] scan_chains.py]
puts [exec python3 $planner $flop_file $plan_file]

set chains [dict create]
set scan_group [dict create]
set stream [open $plan_file]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line "\t"] chain group kind name tree
    dict lappend chains $chain [list $kind $name]
    dict set scan_group $name $group
}
close $stream

# CORE CLOCKS
# Every core flop moves to the root of its group. A clock gate stays with the group that holds most of its flops
# and is cloned for each other group.
set gated [dict create]
set moved 0
foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict get $::scan_domain $name] ne "core"} continue
    set group [dict get $scan_group $name]
    set gate [dict get $scan_gate $name]
    if {$gate ne ""} {
        dict lappend gated $gate $group $inst
        continue
    }
    set clock [$inst findITerm CLK]
    set root [dict get $root_net core$group]
    if {[$clock getNet] ne $root} {
        $clock disconnect
        $clock connect $root
        incr moved
    }
}

set clones 0
dict for {gate members} $gated {
    set count [dict create]
    foreach {group inst} $members {
        dict incr count $group
    }
    set home [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect [dict get $root_net core$home]

    dict for {group flops} $count {
        if {$group == $home} continue
        set name [$gate getName]_group$group
        set clone [odb::dbInst_create $::scan_block [$gate getMaster] $name]
        foreach pin {ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm CLK] connect [dict get $root_net core$group]
        set gated_clock [odb::dbNet_create $::scan_block ${name}_clock]
        [$clone findITerm GCLK] connect $gated_clock

        set xs {}
        set ys {}
        foreach {flop_group inst} $members {
            if {$flop_group != $group} continue
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $gated_clock
            lassign [scan_centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
        $clone setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $clone setPlacementStatus PLACED
        incr clones
    }
}

# STITCHING
# Chain n runs from scan_in[n] to scan_out[n]. A lockup latch takes the clock of the flop before it, so that it holds
# that flop's bit through the high phase while the next tree's edge arrives.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
dict for {chain elements} $chains {
    set net [[$::scan_block findBTerm scan_in\[$chain\]] getNet]
    set previous ""
    foreach element $elements {
        lassign $element kind name
        if {$kind eq "flop"} {
            set inst [$::scan_block findInst $name]
            set pin [$inst findITerm SI]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $net
            set net [scan_output_net $inst QN ${name}_scan]
            set previous $inst
        } else {
            set latch [odb::dbInst_create $::scan_block $lockup_master $name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [scan_output_net $latch Q ${name}_q]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
    }

    # scan_out is tied low in the RTL. The tie cell gives way to the last flop, behind the port buffer if there is one.
    set port [$::scan_block findBTerm scan_out\[$chain\]]
    set driver [[$port getNet] getFirstOutput]
    set target $port
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set target [lindex [scan_inputs [$driver getInst]] 0]
        set driver [[$target getNet] getFirstOutput]
    }
    set tie_net [$target getNet]
    $target disconnect
    $target connect $net
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]
        && [$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $tie_net
    } elseif {[$tie_net getITermCount] == 0 && [$tie_net getBTermCount] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

# SUPPLY PINS
global_connect

puts "scan stitch: [dict size $chains] chains, $moved flops moved to the root of their group,\
    $clones clock gates cloned, $lockups lockup latches"
