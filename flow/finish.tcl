source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTED_DB)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# FILL
# Plain fillers close every gap in the rows. Decap cells are left out, because their metal is not checked against
# wires that are already routed.
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
write_route_markers $out/drc.rpt
set violations [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations $violations"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# RESULTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/$design.odb
write_def $out/$design.def
set physical_only [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {FILLER*} $master] && ![string match {TAPCELL*} $master]} continue
    set master
}]]
write_verilog -remove_cells $physical_only $out/$design.v

# PARASITICS AND TIMING
# The wires are extracted before the constraints are read, so that the port budgets take the reference register
# that sign-off takes.
extract_wires $platform/rcx_patterns.rules
write_spef $out/$design.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
read_scenes {func shift capture}
read_spef $out/$design.spef
set summary $out/summary.rpt
file delete $summary
report_scenes extracted $summary
report_clock_skew > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/hold.rpt
report_design_area
