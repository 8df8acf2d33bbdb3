source [file join [file dirname [info script]] setup.tcl]

read_db $::env(START_DB)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set changed [dict create]
set cut [dict create]

# EDIT COMMANDS
# Names are those of the netlist, and a name with brackets is looked up as the database escapes it too.
proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal edit: no cell $name"
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal edit: $inst_name/$pin is not connected"
    }
    return [[$iterm getNet] getName]
}

proc threshold_bit {bit} {
    set prefix "u_cmd_core.cfg_pn_threshold\[$bit\]"
    set matches [lmap inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        $inst getName
    }]
    if {[llength $matches] != 1} {
        error "metal edit: threshold bit $bit matches [llength $matches] cells"
    }
    pin_net [lindex $matches 0] QN
}

# The spares and their tie nets are dont_touch, which holds off the edit too: it is lifted for the move alone.
proc move_pin {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [find_net $net_name]
    set old [$iterm getNet]
    set kept [lmap object [list $inst $old $net] {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        set object
    }]
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] 1
        dict set ::cut [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] 1
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

# A spare is taken only while each input is on its own module's tie net and its output is open.
proc use_spare {inst_name output net_name inputs} {
    set inst [find_inst $inst_name]
    regsub {_[a-z0-9]+$} $inst_name {} module
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} {
                error "metal edit: $inst_name is in use, [$mterm getName] drives [$net getName]"
            }
        } elseif {$net eq "NULL" || [$net getName] ni [list ${module}_high ${module}_low]} {
            error "metal edit: $inst_name is in use, [$mterm getName] is off its tie net"
        }
    }
    foreach {pin net_name_in} $inputs {
        move_pin $inst_name $pin $net_name_in
    }
    move_pin $inst_name $output $net_name
    lappend ::spares_used $inst_name
}

# EDIT
set spares_used {}
source $::env(NETLIST_EDIT)
puts "metal edit: [llength $spares_used] spares used, [dict size $changed] nets changed"

# A net that only gains loads keeps its wires, and the router adds the branches, so that the upper layers that
# it crosses keep their shapes. A net that lost a pin is routed anew, since its wire still runs to that pin.
set extended {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        error "metal edit: $name has fewer than two pins"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $cut $name]} {
        odb::dbWire_destroy $wire
    } else {
        lappend extended $name
    }
}

# RESULTS
set stream [open $out/metal_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] "\n"]
close $stream
set stream [open $out/metal_extended.txt w]
puts $stream [join [lsort $extended] "\n"]
close $stream
set stream [open $out/spares_used.txt w]
puts $stream [join $spares_used "\n"]
close $stream
write_db $out/1_edit.odb
write_def $out/1_edit.def
