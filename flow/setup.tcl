source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

set_thread_count $threads

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L SLVT SL RVT R} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

foreach vt $::env(VTS) {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Repairs keep to the cells of synthesis, and add no clock gate or scan flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

proc read_constraints {mode} {
    read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
    source $::platform/setRC.tcl

    # M8 and M9 need a resistance before any drop analysis.
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc macros_of {master} {
    lsort [lmap cell [get_cells -filter "ref_name == $master" *] { get_full_name $cell }]
}

# Box around every placed instance of a master, in microns.
proc macro_span {master} {
    set boxes [lmap name [macros_of $master] { [[ord::get_db_block] findInst $name] getBBox }]
    lmap {pick side} {min xMin min yMin max xMax max yMax} {
        ord::dbu_to_microns [tcl::mathfunc::$pick {*}[lmap box $boxes { $box $side }]]
    }
}
