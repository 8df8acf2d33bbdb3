source [file join [file dirname [info script]] setup.tcl]

# The router's interpreter searches no library path of its own, so tcllib is taken from where tclsh finds it.
if {[catch {package require json}]} {
    lappend auto_path {*}[exec tclsh << {puts $auto_path}]
    package require json
}
package require json::write

read_db $::env(RELEASE_DB)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set channel [open $::env(CONES)]
set cones [json::json2dict [read $channel]]
close $channel

set created_nets {}
set touched_nets [dict create]
set added {}
set rewired {}
set removed {}

# NAMES, NETS AND PINS
# New nets and tie cells are numbered on from any that an earlier change left.
proc free_name {prefix kind} {
    while {[$::block find$kind $prefix[incr ::serial($prefix)]] ne "NULL"} {}
    return $prefix$::serial($prefix)
}

proc new_net {} {
    set name [free_name change_net_ Net]
    lappend ::created_nets $name
    return [odb::dbNet_create $::block $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "change netlist: no instance $name in the database"
    }
    return $inst
}

proc find_pin {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "change netlist: [$inst getName] has no pin $pin"
    }
    return $term
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "change netlist: [$inst getName] has no output"
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]
}

proc loads {net} {
    set terms [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    concat $terms [lmap port [$net getBTerms] { expr {[$port getIoType] eq "OUTPUT" ? $port : [continue]} }]
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# A constant pin gets a tie cell of its own, as elsewhere in the design.
proc tie_net {value master} {
    if {$master eq "null"} {
        error "change netlist: a constant $value of the new cones has no tie cell"
    }
    set name [free_name change_tie_ Inst]
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [new_net]
    [output_of $tie] connect $net
    lappend ::added [dict create name $name master $master kind tie clock "" clock_peer ""]
    return $net
}

# The net that a new-netlist net stands for, with a tie cell made for each use of a constant.
proc database_net {name} {
    if {![dict exists $::net_map $name]} {
        error "change netlist: net $name of the new cones has no database net"
    }
    set target [dict get $::net_map $name]
    if {[lindex $target 0] eq "constant"} {
        return [tie_net {*}[lrange $target 1 end]]
    }
    dict set ::touched_nets [$target getName] 1
    return $target
}

# CONE INPUTS
# Start points are found by instance, pin or port name, since gate and net names differ between the netlists. An
# input port is taken behind the buffers that serve it alone, so that the port keeps a single load.
set net_map [dict create]
foreach input [dict get $cones inputs] {
    set name [dict get $input net]
    switch [dict get $input kind] {
        register - macro {
            set term [find_pin [find_inst [dict get $input instance]] [dict get $input pin]]
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $term connect $net
            }
        }
        port {
            set port [$block findBTerm [dict get $input port]]
            if {$port eq "NULL"} {
                error "change netlist: no port [dict get $input port] in the database"
            }
            set net [$port getNet]
            while {[llength [loads $net]] == 1} {
                set load [lindex [loads $net] 0]
                if {[string match *dbBTerm $load] || ![is_buffer [$load getInst]]} break
                set next [[output_of [$load getInst]] getNet]
                if {$next eq "NULL"} break
                set net $next
            }
        }
        constant {
            dict set net_map $name [list constant [dict get $input value] [dict get $input master]]
            continue
        }
    }
    dict set net_map $name $net
}

# NETS INSIDE THE CONES
foreach cell [concat [dict get $cones gates] [dict get $cones registers]] {
    dict for {pin name} [dict get $cell pins] {
        if {![dict exists $net_map $name]} {
            dict set net_map $name [new_net]
        }
    }
}

# GATES AND REGISTERS
# Registers keep the synthesis master and name. Their clock pins stay open until they are hung on a clock leaf.
foreach cell [concat [dict get $cones gates] [dict get $cones registers]] {
    set name [string map {\[ \\[ \] \\]} [dict get $cell name]]
    if {[$block findInst $name] ne "NULL"} {
        error "change netlist: instance $name already exists"
    }
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "change netlist: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} [dict get $cell pins] {
        [find_pin $inst $pin] connect [database_net $net_name]
    }
    if {[dict exists $cell clock]} {
        lappend added [dict create name $name master [dict get $cell master] kind flop clock [dict get $cell clock] \
            clock_peer [dict get $cell clock_peer]]
    } else {
        lappend added [dict create name $name master [dict get $cell master] kind logic clock "" clock_peer ""]
    }
}

# ENDPOINTS
# An output port is rewired at the input of its port buffer, which stays in place.
set sweep {}
foreach endpoint [dict get $cones endpoints] {
    if {[dict get $endpoint status] ne "changed"} continue
    switch [dict get $endpoint kind] {
        register - macro {
            set term [find_pin [find_inst [dict get $endpoint instance]] [dict get $endpoint pin]]
        }
        port {
            set term [$block findBTerm [dict get $endpoint port]]
            set driver [driver [$term getNet]]
            if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [loads [$term getNet]]] == 1} {
                set term [find_pin [$driver getInst] A]
            }
        }
    }
    if {[string match *dbBTerm $term]} {
        set instance ""
        set pin [$term getName]
    } else {
        set instance [[$term getInst] getName]
        set pin [[$term getMTerm] getName]
    }
    set old [$term getNet]
    set new [database_net [dict get $endpoint net]]
    if {$old ne "NULL"} {
        $term disconnect
        dict set touched_nets [$old getName] 1
        lappend sweep $old
    }
    $term connect $new
    lappend rewired [dict create instance $instance pin $pin old_net [expr {$old eq "NULL" ? "" : [$old getName]}] \
        new_net [$new getName]]
}

# DEAD GATES
# A gate whose outputs reach no load is removed, and the drivers of its inputs are looked at in turn. Flops,
# latches, clock gates, macros, physical cells and clock tree cells stay whatever they drive.
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return 0
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$term isOutputSignal] && [llength [loads $net]] > 0} {
            return 0
        }
    }
    return 1
}

set destroyed_nets {}
while {[llength $sweep] > 0} {
    set net [lindex $sweep 0]
    set sweep [lrange $sweep 1 end]
    if {[lsearch -exact $destroyed_nets $net] >= 0} continue
    if {[llength [loads $net]] > 0} continue
    set source [driver $net]
    if {$source ne "NULL"} {
        set inst [$source getInst]
        if {![removable $inst]} continue
        set inst_nets {}
        foreach term [$inst getITerms] {
            set inst_net [$term getNet]
            if {$inst_net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
            dict set touched_nets [$inst_net getName] 1
            lappend inst_nets $inst_net
        }
        lassign [$inst getLocation] x y
        lappend removed [dict create name [$inst getName] master [[$inst getMaster] getName] \
            x [ord::dbu_to_microns $x] y [ord::dbu_to_microns $y]]
        odb::dbInst_destroy $inst
        lappend sweep {*}$inst_nets
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        lappend destroyed_nets $net
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

# SUPPLY PINS
global_connect

# CHECKS
# A new net without a driver means a gate of a cone is missing, so the database is not written.
set unloaded 0
foreach name $created_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[driver $net] eq "NULL"} {
        error "change netlist: new net $name has no driver"
    }
    if {[llength [loads $net]] == 0} {
        incr unloaded
    }
}
foreach entry $rewired {
    if {[$block findNet [dict get $entry new_net]] eq "NULL"} {
        error "change netlist: [dict get $entry instance] [dict get $entry pin] lost its new net"
    }
}

# RESULTS
# The database keeps the new flops' clock pins open. The netlist for the equivalence check puts each of them on
# the clock net of a flop that shares its clock in the new netlist, since the check needs every register clocked.
write_db $out/1_cones.odb

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/1_cones.v

foreach cell [dict get $cones registers] {
    set peer [dict get $cell clock_peer]
    if {$peer eq "" || $peer eq "null"} {
        error "change netlist: [dict get $cell name] has no flop of its clock to take the clock from"
    }
    set pin [dict get $cell clock_pin]
    set clock [[find_pin [find_inst $peer] $pin] getNet]
    [find_pin [find_inst [string map {\[ \\[ \] \\]} [dict get $cell name]]] $pin] connect $clock
}
write_verilog -remove_cells $physical $out/1_cones_clocked.v

proc json_list {entries} {
    json::write array {*}[lmap entry $entries {
        json::write object {*}[concat {*}[lmap {key value} $entry {
            list $key [expr {[string is double -strict $value] ? $value : [json::write string $value]}]
        }]]
    }]
}

set report [open $out/1_cones.json w]
puts $report [json::write object \
    added [json_list $added] \
    removed [json_list $removed] \
    rewired [json_list $rewired] \
    nets_created [json::write array {*}[lmap name $created_nets { json::write string $name }]] \
    nets_touched [json::write array {*}[lmap name [lsort [dict keys $touched_nets]] { json::write string $name }]]]
close $report

set flops [llength [lsearch -all -exact [lmap entry $added { dict get $entry kind }] flop]]
puts "change netlist: [expr {[llength $added] - $flops}] cells and $flops flops added, [llength $removed] dead cells\
    removed, [llength $rewired] endpoints rewired, [llength $created_nets] nets created,\
    [llength [dict keys $touched_nets]] nets touched, $unloaded new nets without load"
