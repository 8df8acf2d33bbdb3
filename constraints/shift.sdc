# TEST CLOCK
create_clock -name clk_test -period 1250.0 [get_ports clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_test]

# SHIFT CLOCKS
# Each shift clock is defined at the output of its clock gate, after the phase flop, because a generated clock on
# the flop itself stops the tree builder. Group g rises g test periods after group 0.
foreach group {0 1 2 3} {
    set first [expr {2 * $group + 1}]
    create_generated_clock -name clk_shift$group -source [get_ports clk_core] -master_clock clk_test \
        -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] \
        [get_pins u_clk_ctrl.u_gate_shift$group.g_cell.u_icg/GCLK]
}
set_clock_uncertainty -setup 150.0 [get_clocks clk_shift*]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Shift mode: every root multiplexer selects the shift clock of its group and scan flops take their scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops the line and AHB clocks while it shifts. Their flops take a shift clock through the root
# multiplexers.
set_case_analysis 0 [get_ports {clk_line clk_ahb}]

# The core root multiplexers are built with a consensus term that still reads the test clock when the shift clock
# is selected. Logically the output is the shift clock alone, so the test clock is stopped there.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_test] \
    [get_pins -of_objects [get_cells u_clk_ctrl.u_mux_core*] -filter "direction == output"]

# SCAN FLOP DATA INPUTS
# scan_en holds the select pin of every scan flop at 1, so each flop loads its scan input and its data input is
# deselected. The cell's data checks under !SE follow the case, but it also has a data check with no condition,
# which no case turns off, and which would time functional paths between the trees that share a shift clock. That
# check is disabled here. The flow's checks prove the case at the select pin of every flop named.
set_disable_timing -from CLK -to D [get_cells -filter "ref_name =~ SDFH*" *]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chain c of group g enters at scan_in[8g+c] and leaves at scan_out[8g+c], timed against its own group's clock.
foreach group {0 1 2 3} {
    set outside [at_mean_arrival clk_shift$group]
    set scan_inputs {}
    set scan_outputs {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set bit [expr {8 * $group + $chain}]
        lappend scan_inputs [get_ports scan_in\[$bit\]]
        lappend scan_outputs [get_ports scan_out\[$bit\]]
    }
    set_input_delay {*}$outside -max 1250.0 $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max 1250.0 $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# FUNCTIONAL PORTS
# The tester holds every functional input steady while it shifts, with the resets released, and scan flops ignore
# their data input then.
set_case_analysis 0 [get_ports frm_* -filter "direction == input"]
set_case_analysis 0 [get_ports pass_in*]
set_case_analysis 0 [get_ports ahb_* -filter "direction == input"]
set_case_analysis 1 [get_ports {rst_core_n rst_line_n rst_ahb_n}]

# Functional outputs carry chain contents while the tester shifts, and it strobes only scan_out. They keep a
# delay against the test clock so that none is left without one, but their paths are not timed.
set functional_outputs [get_ports {frm_ready pass_out* ahb_* tx_*} -filter "direction == output"]
set_output_delay 0.0 -clock clk_test $functional_outputs
set_false_path -to $functional_outputs
