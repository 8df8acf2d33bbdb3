source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
set mode $::env(MODE)
set block [ord::get_db_block]
set failures 0

proc verdict {name faults detail} {
    if {$faults} {
        incr ::failures
        puts "CHECK $::mode $name FAIL $detail"
    } else {
        puts "CHECK $::mode $name PASS $detail"
    }
}

# CONSTRAINTS THAT MATCH NOTHING
tee -variable sdc_log [list read_constraints $mode]
set unmatched [regexp -all -line {not found|does nothing|is empty} $sdc_log]
verdict constraints $unmatched "$unmatched lines of the $mode constraints name no object or act on nothing"

# UNCONSTRAINED ENDPOINTS
# The spare flops have every input, the clock among them, on a tie-low cell until a change takes one, so their
# clock pins are unclocked on purpose. A warning that lists only those pins is not a gap.
tee -variable setup_log { check_setup -verbose }
set gaps 0
foreach warning [lrange [split [regsub -all -line {^Warning: } $setup_log \x01] \x01] 1 end] {
    set pins [lmap line [lrange [split [string trim $warning] \n] 1 end] { string trim $line }]
    set others [lsearch -all -inline -not -glob $pins spare_x*_flop/CLK]
    if {[llength $others] || ![llength $pins]} {
        incr gaps
    }
}
verdict timing $gaps "$gaps kinds of gap in the $mode constraints (unconstrained endpoints, missing delays or clocks)"

# DISABLED DATA CHECKS
# A flop whose data check the constraints disable must have its scan select held at 1 by the mode's case analysis,
# so that the data input is deselected in every cycle of the mode. A flop whose clock is held constant (the spare
# flops, on a tie-low cell) takes no edge, so no check of it is lost.
with_output_to_variable disabled_log { report_disabled_edges }
set deselected [regexp -all -line -inline {^(\S+) CLK D(?: when: \S+)? constraint$} $disabled_log]
set flops [lsort -unique [lmap {line flop} $deselected { set flop }]]
set unproven [lmap flop $flops {
    set select [get_pins -quiet $flop/SE]
    if {[llength $select] && [sta::pin_sim_logic_value $select] eq "1"} continue
    set clock [get_pins -quiet $flop/CLK]
    if {[llength $clock] && [sta::pin_sim_logic_value $clock] in {0 1}} continue
    set flop
}]
verdict deselected_data [llength $unproven] \
    "[llength $flops] flops with the data check disabled, [llength $unproven] without scan select at 1 [join [lrange $unproven 0 4] {, }]"

# LAYOUT
# The layout checks do not depend on the mode, so they run with the functional constraints only.
if {$mode eq "func"} {
    # MACROS
    # Each macro lies in the die on the manufacturing grid, overlaps no other, is fixed, and faces its channel: the
    # frame buffer mirrored with its pins to the east, the table unturned with its pins to the west.
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    set wanted [dict create $frame_buffer_master MY $table_master R0]
    set bad {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend bad "$name outside the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend bad "$name off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend bad "$name not fixed"
        }
        if {[dict exists $wanted $master] && [$inst getOrient] ne [dict get $wanted $master]} {
            lappend bad "$name turned [$inst getOrient]"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend bad "$name overlaps [$other getName]"
            }
        }
    }
    verdict macros [llength $bad] "[llength $macros] macros [join [lrange $bad 0 4] {, }]"

    # PLACEMENT
    tee -variable placement_log { catch { check_placement -verbose } }
    set illegal [regexp -all -line {check failed} $placement_log]
    verdict placement $illegal "$illegal kinds of placement fault"

    # SUPPLY PINS
    set open {}
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    verdict supply_pins [llength $open] "[llength $open] supply pins unconnected [join [lrange $open 0 4] {, }]"

    foreach net {VDD VSS} {
        set broken [catch { check_power_grid -net $net } why]
        verdict grid_$net $broken [expr {$broken ? $why : "every shape and instance reaches the grid"}]
    }
}

# TIMING AT PLACEMENT
estimate_parasitics -placement
set figures [list setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]]
puts "TIMING $mode [join [lmap {name value} $figures { format "%s %.1f" $name $value }]]"

if {$failures} {
    puts "CHECK $mode: $failures checks failed"
    exit 1
}
