# RUN
set design alcor_dstx
set threads $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# SLICE
# The outline, macro field, bumps and pin sites of the slice that DESIGN names: standard (162.00 x 150.12 um) or
# narrow (136.89 x 177.66 um, for slice columns at most 137 um wide).
source [file join [file dirname [info script]] slice_$::env(DESIGN).tcl]

# MACROS
# Frame buffer, band 0: FB0 flush with the west edge, FB1 east of it beyond a channel for FB0's pins. Both are
# mirrored so that their pins face east, and both are centred in height so that full-height rows lie above and
# below them.
set frame_buffer_master fakeram_256x128
set frame_buffer_channel 10.0

# Association table, band 2: three columns of three macros, pins facing west. Each column's pins face an 8 um
# channel, or the rows of band 1 for the first column. The field ends the width of band 3 short of the east edge,
# and the slice sets its height. Macros of a column stand three rows apart, because the clock pin sits in the top
# corner of each macro and abutting macros left wires at one pin too close to the next macro.
set table_master fakeram7_256x34
set table_channel 8.0
set table_gap 0.81

# Macros keep rows this far away. Row pieces narrower or lower than the row limit get no tap, so they are dropped
# and the channels between macros stay free of cells.
set macro_halo 1.0
set row_limit 14.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
# Horizontal pins sit on M6, because FB0 blocks M4 along the west edge. The passing bus uses M5, and the other
# pins on the north edge use M7 so that they can share the x of a bus pin.
set side_pin_layer M6
set bus_pin_layer M5
set top_pin_layer M7
set side_track_offset 0.016
set side_track_pitch 0.064
set bus_track_offset 0.012
set bus_track_pitch 0.048
set top_track_offset 0.016
set top_track_pitch 0.064

# Pins keep this far, centre to strap edge, from the straps of their layer, which run out to the die edge, and
# this many tracks from each other, so that the router can reach neighbours from the layer below.
set pin_clearance 0.2
set pin_spacing 3

# POWER GRID
# M5 straps stand at half the platform's pitch. At 5.4 um the rails, their via stacks and M5 itself gave 7 of the
# 18.6 mV that VSS dropped at the north-east corner, and the last strap stood 4.9 um short of the east edge. M6
# straps are as in the platform. M7 straps only carry the supply from M6 up to the M8 and M9 mesh, which holds
# nothing else. Straps just under 0.5 um keep the 0.04 um spacing of narrow wires.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.288
set m7_spacing 0.096
set m7_pitch 10.8
set m7_offset 1.2
set mesh_width 0.48
set mesh_spacing 0.04
set mesh_pitch 1.04
set mesh_offset 0.02

# pdngen's default cut pitches break the via spacing rules above M6.
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# M8 and M9 have no resistance in the platform's layer values. These are the extraction rules' figures.
set m8_resistance 8.44656e-3
set m9_resistance 8.89465e-3

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# Clock wires are estimated with M5's resistance, where the tree is routed, rather than the platform's average.
# Behind the bank clock gates many branches are small, so the tree builder sizes each buffer by its load from four
# sizes, and large clusters keep the tree shallow. Slew and skew are aimed at the slow corner, below the 60 ps
# clock-pin slew and the 30 ps from the mean that sign-off allows port registers.
set clock_wire_layer M5
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_slew 50
set cts_max_skew 20
set cts_cluster_size 32
set cts_cluster_diameter 50

# Clock leaves whose sinks are at least this share of pass_in registers are raised one level.
set pass_in_registers {u_pass_bus.u_north.q*}
set pass_in_leaf_share 0.5

# The root multiplexers are placed this far below the clk_core pin, so that the four core trees start together
# and the macro branches leave the clock as early as they can.
set root_mux_drop 3.0

# MACRO CLOCK BRANCHES
# Each SRAM clock pin hangs on its root multiplexer through a branch of two strong buffers on the upper layers,
# which clocks it ahead of the flops that drive it. The lead is reported against these aims.
set macro_clock_pin clk
set macro_branch_driver BUFx16f_ASAP7_75t_L
set macro_branch_buffer BUFx12f_ASAP7_75t_L
set macro_branch_layers M6-M7
set macro_pin_layers M5-M7
set macro_lead_slow 80
set macro_lead_fast 45

# TABLE CLOCK ROOT
# The table's root buffer stands in the rows west of the field, this far from its west face and half-way up its
# height. The flops hang this many buffers further down. The tree builder balances the rest of group 2 to them,
# and with one buffer it left group 2 late against group 1 by 28 ps at SS.
set table_root_buffer BUFx16f_ASAP7_75t_L
set table_root_offset 4.0
set table_flop_stages 2

# TIMING REPAIR
# Hold is repaired once, on the routed and extracted layout. Its margin covers the most that the flow's timer was
# seen to be kinder than sign-off at an endpoint near hold (4.1 ps, derived in the plan).
set setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
# Share of each layer's tracks that global routing keeps back for the detailed router.
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set route_congestion_iterations 100

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
