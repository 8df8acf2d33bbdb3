source [file join [file dirname [info script]] grade.tcl]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_line -period 6206.2 [get_ports clk_line]
create_clock -name clk_ahb -period 1333.34 [get_ports clk_ahb]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 186.19 [get_clocks clk_line]
set_clock_uncertainty -setup 40.0 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Functional mode: every root multiplexer selects its functional clock and scan flops take their data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl

# FRAME INPUT (clk_core)
set core_outside [at_mean_arrival clk_core]
set frame_inputs [get_ports frm_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 355.0 $frame_inputs
set_input_delay {*}$core_outside -min 0.0 $frame_inputs

# The requirements give frm_ready no budget, so we assume the 445 ps of pass_out.
set_output_delay {*}$core_outside -max 445.0 [get_ports frm_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports frm_ready]

# PASSING BUS (clk_core)
set_input_delay {*}$core_outside -max 480.0 [get_ports pass_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pass_in*]
set_output_delay {*}$core_outside -max 445.0 [get_ports pass_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pass_out*]

# AHB-LITE (clk_ahb)
set ahb_outside [at_mean_arrival clk_ahb]
set ahb_inputs [concat [get_ports ahb_* -filter "direction == input"] [get_ports rst_ahb_n]]
set_input_delay {*}$ahb_outside -max 600.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 600.0 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports ahb_* -filter "direction == output"]

# LINE OUTPUT (clk_line)
set line_outside [at_mean_arrival clk_line]
set_output_delay {*}$line_outside -max 2800.0 [get_ports tx_*]
set_output_delay {*}$line_outside -min 0.0 [get_ports tx_*]

# ASYNCHRONOUS RESETS
# rst_core_n and rst_line_n are asserted at any time and pass two-flop synchronizers. Each takes a zero input delay
# on its own clock so that its paths count as timed, and a bound of one core period replaces that timing, with no hold
# check.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_line [get_ports rst_line_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_line_n}]

# CLOCK DOMAIN CROSSINGS
# The three clocks are asynchronous. Every crossing goes through a synchronizer or a handshake that holds its data
# stable, so each path is bounded by the shorter period of its two clocks and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay 1333.34 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_line clk_ahb}]
set_false_path -hold -from [get_clocks {clk_line clk_ahb}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_ahb]

# TEST PORTS
# scan_in is held low outside test, so the scan data pin of each chain's first flop sees a constant.
set_case_analysis 0 [get_ports scan_in*]

# scan_out leaves the north edge beside the bus and takes the budget of pass_out, so that the last flop of each
# chain is timed like any other output register.
set_output_delay {*}$core_outside -max 445.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
