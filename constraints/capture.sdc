# CLOCKS
create_clock -name clk_core -period 5000.0 [get_ports clk_core]
create_clock -name clk_line -period 5000.0 [get_ports clk_line]
create_clock -name clk_ahb -period 5000.0 [get_ports clk_ahb]

set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Capture mode: every root multiplexer selects its functional clock and scan flops take their data input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl

# FUNCTIONAL PORTS
# The tester drives inputs and strobes outputs a fifth of the period from each edge.
set core_outside [at_mean_arrival clk_core]
set core_inputs [concat [get_ports frm_* -filter "direction == input"] [get_ports pass_in*]]
set_input_delay {*}$core_outside -max 1000.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 1000.0 [get_ports {frm_ready pass_out*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {frm_ready pass_out*}]

set ahb_outside [at_mean_arrival clk_ahb]
set ahb_inputs [concat [get_ports ahb_* -filter "direction == input"] [get_ports rst_ahb_n]]
set_input_delay {*}$ahb_outside -max 1000.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000.0 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports ahb_* -filter "direction == output"]

set line_outside [at_mean_arrival clk_line]
set_output_delay {*}$line_outside -max 1000.0 [get_ports tx_*]
set_output_delay {*}$line_outside -min 0.0 [get_ports tx_*]

# ASYNCHRONOUS RESETS
# rst_core_n and rst_line_n are asserted at any time and pass two-flop synchronizers. Each takes a zero input delay
# on its own clock so that its paths count as timed, and a bound of one period replaces that timing, with no hold
# check.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_line [get_ports rst_line_n]
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_line_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_line_n}]

# CLOCK DOMAIN CROSSINGS
# The tester pulses the three clocks independently, and every crossing goes through a synchronizer or a handshake,
# so each path is bounded by one period and hold is not checked.
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_line clk_ahb}]
set_false_path -hold -from [get_clocks {clk_line clk_ahb}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_ahb]

# TEST PORTS
# scan_in reaches only scan data pins, which scan flops ignore while scan_en is 0, so the tester holds it low.
set_case_analysis 0 [get_ports scan_in*]

# scan_out is strobed like the functional outputs.
set_output_delay {*}$core_outside -max 1000.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
