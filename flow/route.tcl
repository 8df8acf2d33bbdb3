source [file join [file dirname [info script]] setup.tcl]

read_db $::env(CTS_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
read_scenes {func shift capture}
set_wire_rc -clock -layer $clock_wire_layer
set out $::env(STAGE_DIR)
set summary $out/summary.rpt
file delete $summary

# GLOBAL ROUTE
# Overflow is judged here, from the congestion report, before any detailed routing is spent on it. The macro clock
# branches keep to the upper layers that their lead was planned on.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [get_nets macro_clock_*] {
    route_on_layers [expr {[string match *_trunk [get_name $net]] ? $macro_branch_layers : $macro_pin_layers}] $net
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/congestion.rpt \
    -allow_congestion -verbose
estimate_parasitics -global_routing
report_scenes global_route $summary

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scenes repaired $summary

# ANTENNAS
# The platform's technology LEF has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $out/antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $out/antenna.rpt
estimate_parasitics -global_routing
report_scenes detailed_route $summary

# REPORTS
report_clock_skew > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/hold.rpt
report_design_area

# RESULTS
write_db $out/$design.odb
write_def $out/$design.def
