source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]

set_thread_count $threads
set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
set scene ${mode}_[string tolower $corner]

# LIBRARIES OF THE CORNER
# One corner is loaded per session, because a second corner's latencies leak into the generated clocks.
set libraries [read_corner_libraries $corner]

# DATABASE, PARASITICS AND MODE
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
set_mode $mode
define_scene $scene -mode $mode -liberty $libraries
read_scene_constraints $scene [list read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $::env(HOLD_DATA).part w]

proc record {args} {
    puts $::out [join $args \t]
}

proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

# Odb escapes brackets in names, the timer does not.
proc plain {name} {
    string map {\\ {}} $name
}

proc signal_inputs {inst} {
    lmap term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set term
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

# Buffers, delay cells and inverters have exactly one signal input.
proc is_repeater {inst} {
    expr {![is_register $inst] && [llength [signal_inputs $inst]] == 1}
}

# Driver of a net behind repeaters: an instance, a port, or empty for an undriven net.
proc source_of {net} {
    for {set level 0} {$level < 100} {incr level} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list inst $inst]
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    error "hold classes: no driver found behind [$net getName]"
}

record session $mode [string tolower $corner] $design
record aim lead_ff $macro_lead_fast lead_ss $macro_lead_slow

# CLOCK ROOTS
# Each root multiplexer drives one tree and takes the shift clock of one group. A register's tree is found by
# walking its clock net back through buffers and clock gates to a multiplexer, or to a port for the divider.
set root_group [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_clk_ctrl\.u_mux_([a-z0-9]+)\.} [$inst getName] -> root]} continue
    foreach term [signal_inputs $inst] {
        lassign [source_of [$term getNet]] kind driver
        if {$kind eq "inst" && [regexp {^u_clk_ctrl\.u_gate_shift([0-3])\.} [$driver getName] -> group]} {
            dict set root_group $root $group
        }
    }
}
foreach root {core0 core1 core2 core3 line ahb} {
    if {![dict exists $root_group $root]} {
        error "hold classes: root multiplexer u_mux_$root not found with its shift clock"
    }
}

set root_of_net [dict create]
proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::root_of_net $start]} {
        return [dict get $::root_of_net $start]
    }
    set root ""
    for {set level 0} {$level < 100 && $root eq ""} {incr level} {
        lassign [source_of $net] kind driver
        if {$kind eq "port"} {
            set root $driver
        } elseif {$kind eq ""} {
            set root undriven
        } elseif {[regexp {^u_clk_ctrl\.u_mux_([a-z0-9]+)\.} [$driver getName] -> mux]} {
            set root $mux
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set root [plain [$driver getName]]
        }
    }
    dict set ::root_of_net $start $root
    return $root
}

proc clock_term {inst} {
    foreach name {CLK clk} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} {
            return $term
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set term [clock_term $inst]
    set root none
    if {$term ne "" && [$term getNet] ne "NULL"} {
        set root [clock_root [$term getNet]]
    }
    set group [expr {[dict exists $root_group $root] ? [dict get $root_group $root] : "-"}]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    record $kind [plain [$inst getName]] [[$inst getMaster] getName] $root $group
}

# HOLD CELLS AND THEIR ENDPOINTS
# Hold repair names its cells hold*. Each is followed forward through combinational cells to the register, macro
# and port pins that it feeds.
proc endpoints_of {net level} {
    if {$level > 30} {
        error "hold classes: more than 30 levels of logic behind [$net getName]"
    }
    set found [lmap port [$net getBTerms] { $port getName }]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_register $inst]} {
            lappend found "[$inst getName]/[[$term getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[endpoints_of [$output getNet] [expr {$level + 1}]]
            }
        }
    }
    return $found
}

set hold_cell_count 0
set endpoints {}
set other_delay [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match hold* $name]} {
        if {$master in $hold_cells} {
            set prefix unnamed
            regexp {^[A-Za-z]+} $name prefix
            dict incr other_delay $prefix
        }
        continue
    }
    set output [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
    set reached [lsort -unique [endpoints_of [$output getNet] 0]]
    if {![llength $reached]} {
        error "hold classes: hold cell $name reaches no register, macro or port"
    }
    record cell [plain $name] $master {*}[lmap pin $reached { plain $pin }]
    lappend endpoints {*}$reached
    incr hold_cell_count
}
if {!$hold_cell_count} {
    error "hold classes: no hold cells (hold*) in $::env(FINAL_DB)"
}
dict for {prefix count} $other_delay {
    record delay_cell $prefix $count
}
set endpoints [lsort -unique $endpoints]

# A scan data pin is traced back to the register or port that drives it. Any other pin gets the startpoints of its
# whole fan-in, over every arc, so that the result does not depend on the mode. Tie cells that repair added are
# constants, not startpoints.
proc startpoint_names {pins} {
    lsort -unique [lmap point [get_fanin -to $pins -startpoints_only -trace_arcs all] {
        set name [get_full_name $point]
        if {[string first / $name] < 0} {
            set name
        } elseif {[string match TIE* [get_property [get_cells [file dirname $name]] ref_name]]} {
            continue
        } else {
            file dirname $name
        }
    }]
}

foreach endpoint $endpoints {
    if {[string first / $endpoint] < 0} {
        record end [plain $endpoint] port - - {*}[startpoint_names [get_ports $endpoint]]
        continue
    }
    set inst [$block findInst [file dirname $endpoint]]
    set pin [file tail $endpoint]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
        lassign [source_of [[$inst findITerm SI] getNet]] kind driver
        set driver [expr {$kind eq "inst" ? [plain [$driver getName]] : $driver}]
        record end [plain $endpoint] scan [plain [$inst getName]] $master $driver
    } else {
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "data"}]
        record end [plain $endpoint] $kind [plain [$inst getName]] $master {*}[startpoint_names [get_pins $endpoint]]
    }
}

# MACRO DRIVERS
# The startpoints behind every input of each macro, its clock aside.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain [$inst getName]]
    set clock [clock_term $inst]
    set inputs [lmap term [signal_inputs $inst] {
        if {$term eq $clock} continue
        get_pins "[$inst getName]/[[$term getMTerm] getName]"
    }]
    record drivers $name {*}[startpoint_names $inputs]
}

# CLOCK ARRIVALS
# Early and late latency of the rising edge at every register and macro clock pin, with the clock's edge time
# taken off so that the staggered shift clocks compare.
set edge_time [dict create]
foreach clock [all_clocks] {
    dict set edge_time [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach {- clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        set offset [dict get $edge_time $clock]
        record arrival [file dirname [get_full_name $pin]] $clock [format %.2f [expr {$early - $offset}]] \
            [format %.2f [expr {$late - $offset}]]
    }
}

# HOLD PATH OF EACH ENDPOINT
# Startpoint as an instance or a port, with the launching and capturing clocks.
proc path_ends {path} {
    set start [get_full_name [$path startpoint]]
    set source [$path source_clk]
    set target [$path target_clk]
    list [expr {[string first / $start] >= 0 ? [file dirname $start] : $start}] \
        [expr {$source eq "NULL" ? "-" : [get_name $source]}] [expr {$target eq "NULL" ? "-" : [get_name $target]}]
}

set targets [concat [get_pins [lsearch -all -inline $endpoints */*]] \
    [get_ports [lsearch -all -inline -not $endpoints */*]]]
foreach path [find_timing_paths -to $targets -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path is_unconstrained]} continue
    lassign [path_ends $path] launcher source target
    record hold [get_full_name [$path pin]] [ps [$path slack]] $launcher $source $target
}

# WORST PATHS
set worst [lrange [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
set rank 0
foreach path $worst {
    lassign [path_ends $path] launcher source target
    record path [incr rank] $launcher [get_full_name [$path pin]] [ps [$path slack]] $source $target \
        [ps [$path target_clk_delay]] [ps [$path crpr]]
}

# CLOCK SKEW
with_output_to_variable text { report_clock_skew -hold -scenes $scene -digits 2 }
foreach section [lrange [split [regsub -all -line {^Clock } $text \x01] \x01] 1 end] {
    set clock [lindex [split [string trim $section] \n] 0]
    if {![regexp -line {^\s*([-0-9.]+) source latency (\S+)} $section -> source_latency source_pin]
        || ![regexp -line {^\s*([-0-9.]+) target latency (\S+)} $section -> target_latency target_pin]
        || ![regexp -line {^\s*([-0-9.]+) hold skew} $section -> skew]} {
        error "hold classes: unread skew report of $clock"
    }
    record skew $clock $skew $source_latency $source_pin [expr {-$target_latency}] $target_pin
}

record summary hold_wns [format %.2f [worst_slack -min]] hold_tns [format %.2f [total_negative_slack -min]] \
    hold_cells $hold_cell_count endpoints [llength $endpoints]
record end_of_session
close $out
file rename -force $::env(HOLD_DATA).part $::env(HOLD_DATA)
puts [format "hold classes: %s, %d hold cells, %d endpoints, hold WNS %.1f ps" $scene $hold_cell_count \
    [llength $endpoints] [worst_slack -min]]
