# SPEED GRADE
# One layout is signed off in two grades of the core clock: 1125 (1.125 GHz) and 1250 (1.25 GHz). GRADE comes from
# the environment: the flow's makefile exports the grade that the layout is built for, and each sign-off
# configuration sets it in its functional mode. The core period and what derives from it are set here once: the
# setup uncertainty of 3% of the period, and the bound of the asynchronous reset and core crossing paths, which is
# one core period. The port delays, the other clocks and the test modes are the same in both grades.
if {![info exists ::env(GRADE)]} {
    error "constraints: GRADE is not set (1125 or 1250)"
}
switch -- $::env(GRADE) {
    1125 {
        set core_period 888.89
        set core_setup_uncertainty 26.67
    }
    1250 {
        set core_period 800.0
        set core_setup_uncertainty 24.0
    }
    default {
        error "constraints: GRADE $::env(GRADE) is not a speed grade of the block (1125 or 1250)"
    }
}
