set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(CORNER)]
set top $::env(TOP)
set faults {}

# Runs a command with its messages kept, and returns the warnings and errors among them.
proc complaints {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    set found [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    if {$failed} {
        lappend found "Error: $message"
    }
    return $found
}

# FINAL NETLIST AT THE CORNER
foreach vt $::env(VTS) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
link_design $top
set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
puts "CHECK netlist $top at $corner: [dict size $ports] ports"

# TIMING MODEL
# A model must read without a complaint and carry each port of the netlist in its direction. Models of one cell
# from several files are taken as corners of each other and compared, so a session checks one model.
set file $::env(LIBERTY)
if {$file ne ""} {
    set name [file tail $file]
    set known [lmap lib [get_libs *] { get_name $lib }]
    set problems [complaints [list read_liberty $file]]
    set library ""
    foreach lib [get_libs *] {
        if {[get_name $lib] ni $known} {
            set library [get_name $lib]
        }
    }
    if {$library eq "" || [get_lib_cells -quiet [list $library/$top]] eq ""} {
        lappend problems "no cell $top"
    } else {
        set missing {}
        set turned {}
        dict for {port direction} $ports {
            set pin [get_lib_pins -quiet [list $library/$top/$port]]
            if {$pin eq ""} {
                lappend missing $port
            } elseif {[get_property $pin direction] ne $direction} {
                lappend turned $port
            }
        }
        if {[llength $missing]} {
            lappend problems "[llength $missing] ports missing: [lrange $missing 0 7]"
        }
        if {[llength $turned]} {
            lappend problems "[llength $turned] ports in the other direction: [lrange $turned 0 7]"
        }
        set clocks [lmap pin [get_lib_pins -quiet -filter "is_clock==1" [list $library/$top/*]] { get_name $pin }]
        if {![llength $clocks]} {
            lappend problems "no clock pin"
        }
    }
    if {[llength $problems]} {
        lappend faults {*}[lmap problem $problems { string cat "$name: " $problem }]
        puts "CHECK liberty $name: fail"
    } else {
        puts "CHECK liberty $name: pass, [dict size $ports] ports, clocks [lsort $clocks]"
    }
}

# CONSTRAINTS
# Each mode's file is read in a mode of its own, so that no clock or exception of another file is in force.
foreach file $::env(SDC_FILES) {
    set name [file tail $file]
    set_mode [file rootname $name]
    set problems [complaints [list read_sdc $file]]
    if {[llength $problems]} {
        lappend faults {*}[lmap problem $problems { string cat "$name: " $problem }]
        puts "CHECK sdc $name: fail, [llength $problems] complaints"
    } else {
        puts "CHECK sdc $name: pass, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
    }
}

foreach fault [lrange $faults 0 19] {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    puts "CHECK handoff views at $corner: [llength $faults] faults"
    exit 1
}
puts "CHECK handoff views at $corner: pass"
