set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

# LIBRARIES
# Slow corner, LVT first so that flops and clock cells come from it, then SLVT for late paths. The macros'
# typical views come last because the first library sets the units.
set libs {}
foreach vt $::env(VTS) {
    lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach macro $::env(MACROS) {
    lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L SLVT SL RVT R} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan step swaps every other flop for an SDFH or SDFL flop. Only
# the shift clock divider, which stays out of the chains, may take the flop with an asynchronous clear. The small
# xp cells are barred as in the platform, for pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*}
set_thread_count $::env(THREADS)

# DESIGN
set parameters {}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates and root multiplexers stay whole under their own instance names, for the constraints and the tree.
# The gate wrapper is elaborated once for each LOAD, under names that begin with its own.
set_keep_hierarchy -ports {dstx_clock_gate* dstx_clock_mux}
set_keep_hierarchy -all -across

link_design
foreach cell [get_cells -hierarchical -filter "ref_name =~ dstx_clock_gate* || ref_name == dstx_clock_mux"] {
    set_dont_touch $cell
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages and the reference guide the equivalence check of the netlist against the RTL.
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$::env(TOP).v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_reference $out/reference.v
