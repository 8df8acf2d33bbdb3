source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
read_constraints func
set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

# SCAN FLOPS
# The scan step swaps every flop for its scan twin here, before the cells are spread.
if {[file exists $flow_dir/scan_swap.tcl]} {
    source $flow_dir/scan_swap.tcl
}

# CLOCK ROOTS
# The root multiplexers and shift clock gates stay as synthesized, because the constraints name their pins.
set_dont_touch [get_cells {u_clk_ctrl.u_mux_* u_clk_ctrl.u_gate_shift*}]

# PORT BUFFERS
buffer_ports -inputs -outputs

# PASSING BUS REGISTERS
# The register behind each pass_in pin and the one before each pass_out pin are held in the first rows inside
# their edge. Where the table field reaches the south edge, its macros take the middle of that strip.
proc edge_registers {name boxes registers} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    }
    set group [odb::dbGroup_create $region $name]
    foreach cell $registers {
        $group addInst [$::block findInst [get_full_name $cell]]
    }
    puts "$name: [llength $registers] registers"
}

set registers [all_registers -cells]
set north [lmap cell [get_fanout -from [get_ports pass_in*] -endpoints_only -only_cells] {
    if {$cell ni $registers} continue
    set cell
}]
set south [lmap cell [get_fanin -to [get_ports pass_out*] -startpoints_only -only_cells] {
    if {$cell ni $registers} continue
    set cell
}]

set strip [expr {$bus_rows * $row_height}]
edge_registers pass_north [list [list 0 [expr {$die_height - $strip}] $die_width $die_height]] $north

lassign [macro_span $table_master] field_west field_south field_east
set field_west [expr {$field_west - $macro_halo}]
set field_east [expr {$field_east + $macro_halo}]
if {$field_south - $macro_halo < $strip} {
    edge_registers pass_south [list [list 0 0 $field_west $strip] [list $field_east 0 $die_width $strip]] $south
} else {
    edge_registers pass_south [list [list 0 0 $die_width $strip]] $south
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The scan step stitches the chains by location after the first placement, which is then redone from there.
if {[file exists $flow_dir/scan_stitch.tcl]} {
    source $flow_dir/scan_stitch.tcl
    global_placement -timing_driven -incremental -density $place_density
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# SPARE FIELD
source $flow_dir/spares.tcl
check_placement -verbose

# REPORTS
set out $::env(STAGE_DIR)
estimate_parasitics -placement
set summary [open $out/summary.rpt w]
puts $summary "instances [llength [$block getInsts]]"
foreach report {report_design_area {report_worst_slack -max} report_tns {report_worst_slack -min} {report_tns -min}} {
    tee -variable text $report
    puts -nonewline $summary $text
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/hold.rpt

# RESULTS
write_db $out/$design.odb
write_def $out/$design.def
