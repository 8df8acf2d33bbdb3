Runs
====

Each row is a run that decided something. Slack is the worst at SS for setup
and at FF for hold, in ps, from the flow's own reports unless the row names
sign-off. Area is the placed instance count without fill and taps, or the
die where stated. Paths through the SRAM macros rest on typical-only views
and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - GHASH digit
     - Stage reached
     - Func WNS
     - Func TNS
     - Worst hold
     - Overflow
     - Router DRC
     - Area
   * - place-d32
     - 32
     - placement
     - +17.8
     - 0
     - -11.7 (shift)
     - not routed
     - not routed
     - 53,943 instances, 167.40 x 150.12 um
   * - route-d32
     - 32
     - GDS
     - +25.9
     - 0
     - -62.1 (func)
     - 6 gcell edges
     - 38
     - 167.40 x 150.12 um
   * - route-d16
     - 16
     - GDS
     - +48.7
     - 0
     - +10.1 (every mode)
     - 1 track on 1 gcell edge
     - 0
     - 162.00 x 150.12 um
   * - signoff-full1
     - 16
     - sign-off of route-d16
     - +53.6
     - 0
     - +9.7 (every mode)
     -
     - 0
     - 54,047 placed cells, 24,319 um2

   * - signoff-full3
     - 16
     - make signoff, SIGNOFF PASS
     - +64.2
     - 0
     - +9.9 (every mode)
     -
     - 0
     - 53,948 placed cells, 24,319 um2
   * - trial-new
     - 16
     - GDS, zeroize RTL, scenes first
     - +49.8
     - 0
     - +10.2 (every mode)
     -
     - 0
     - 5,714 hold cells
   * - trial-lead4
     - 16
     - GDS, pass_in leaves raised, BUFx16f branch driver
     - +75.5
     - 0
     - +10.0 (every mode)
     -
     - 0
     - 5,594 hold cells
   * - signoff-full4
     - 16
     - make signoff, every step but the record
     - +84.1 (sign-off)
     - 0
     - +8.1 (sign-off, every mode)
     -
     - 0
     - 53,122 placed cells, 5,157 hold cells, 24,319 um2
   * - signoff-full5
     - 16
     - sign-off of signoff-full4 with --record, SIGNOFF PASS
     - +84.1
     - 0
     - +8.1 (every mode)
     -
     - 0
     - as signoff-full4

   * - release-1.0
     - 16
     - make signoff from a clean checkout at 8c1c524, then --release; SIGNOFF PASS both
     - +84.1 (sign-off)
     - 0
     - +8.1 (sign-off, every mode)
     -
     - 0
     - as signoff-full4

   * - hooks
     - 16
     - full flow with the router's own commands behind hook procs
     - +76.2
     - 0
     - +10.2 (every mode)
     -
     - 0
     - final DEF and netlist equal to release 1.0's, byte for byte
   * - h1
     - 16
     - GDS; hold repaired once in the ECO stage with a 5 ps margin,
       constraints read after the parasitics, shift data checks disabled;
       sign-off slack and timing checks passed
     - +77.5 (sign-off)
     - 0
     - +8.2 (sign-off, every mode)
     -
     - 0
     - 2,527 hold cells
   * - h2
     - 16
     - GDS, h1 with both clock pins of each root multiplexer on one net
       (taken back)
     - +60.5
     - 0
     - +7.3 (every mode)
     -
     - 0
     - 2,517 hold cells
   * - h3
     - 16
     - GDS, h1 with the ``pass_out`` leaves lowered one level (taken back)
     - +79.7
     - 0
     - +8.4 (every mode)
     -
     - 0
     - 2,519 hold cells
   * - hb
     - 16
     - GDS, h1 with the table's own clock root (released layout)
     - +108.3
     - 0
     - +8.2 (every mode)
     -
     - 0
     - 2,736 hold cells
   * - hc
     - 16
     - GDS, hb with late ``pass_in`` leaves raised twice (taken back)
     - +104.6
     - 0
     - +8.8 (flow), -16.1 at FF in the hold-class sessions
     -
     - 0
     - 2,920 hold cells
   * - release-1.1a
     - 16
     - make signoff from a clean checkout at 040b198 (h1); every check and
       own step but the record
     - +77.5 (sign-off)
     - 0
     - +8.2 (sign-off, every mode)
     -
     - 0
     - 2,527 hold cells
   * - release-1.1b
     - 16
     - make signoff from a clean checkout at b66f4fe (hb); every check and
       own step but the record
     - +108.5 (sign-off)
     - 0
     - +7.7 (sign-off, every mode)
     -
     - 0
     - 2,736 hold cells

   * - release-1.1
     - 16
     - make signoff from a clean checkout at c62606b, then --release; SIGNOFF PASS both
     - +108.5 (sign-off)
     - 0
     - +7.7 (sign-off, every mode)
     -
     - 0
     - 50,703 placed cells, 2,736 hold cells, 24,319 um2
   * - change-1
     - 16
     - change stages on the release 1.1 database to GDS, first build
     - +24.2
     - 0
     - +8.2 (every mode)
     -
     - 0
     - 1,293 cells added, 209 removed
   * - change-2
     - 16
     - change-1 with port loads behind the port buffers
     - +7.3
     - 0
     - +6.8 (FF)
     -
     - 0
     - 1,192 cells added
   * - change-3
     - 16
     - change-2 with the compare split (RTL patch); sign-off without the
       bench
     - +109.0 (sign-off)
     - 0
     - +6.1 (sign-off, FF)
     -
     - 0
     - 1,199 cells added
   * - change-4
     - 16
     - change-3 with port budgets timed as in sign-off
     - +103.1
     - 0
     - +4.8 (FF)
     -
     - 0
     - 1,563 cells added, 620 hold cells
   * - change-5
     - 16
     - change-4 with hold repair on missed ends only (released layout)
     - +108.9 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     -
     - 0
     - 950 cells added, 7 hold cells, 51,444 placed cells
   * - release-1.2
     - 16
     - make signoff from a clean checkout at b646bca, both configurations and
       --release on the change; SIGNOFF PASS all three
     - +108.9 (sign-off)
     - 0
     - +5.7 (sign-off, every mode)
     -
     - 0
     - 51,444 placed cells, 2,743 hold cells, 24,319 um2
   * - spares-1
     - 16
     - spare field on the release 1.2 database, sign-off with --record;
       SIGNOFF PASS
     - +109.2 (sign-off)
     - 0
     - +5.8 (sign-off, every mode)
     -
     - 0
     - 660 spare cells added, 52,104 placed cells
   * - metal-1
     - 16
     - metal-only ECO on the spare base, sign-off with --record; every check
       but lvs and drc passed, which read a GDS streamed before the last edit
     - +109.0 (sign-off)
     - 0
     - +5.7 (sign-off, every mode)
     -
     - 0
     - 13 spares used, no cell added, 53 nets rerouted
   * - metal-2
     - 16
     - lvs and drc of the metal ECO on the GDS streamed again; both passed
     -
     -
     -
     -
     - 0
     -
   * - release-1.3
     - 16
     - make signoff from a clean checkout at c38eae8: releases 1.1 and 1.2
       rebuilt byte for byte, spare base and metal ECO signed off, --release
       on the metal ECO; SIGNOFF PASS all three
     - +109.0 (sign-off)
     - 0
     - +5.7 (sign-off, every mode)
     -
     - 0
     - 52,104 placed cells, 660 spares, 13 used
   * - baseline-1
     - 16
     - release 1.3's final layout timed at 0.8 ns by the flow's timer (no
       new layout)
     - +15.9 (at 0.8 ns)
     - 0
     -
     -
     -
     - 92 endpoints under +25 ps
   * - layout-1
     - 16
     - folded RTL, whole flow at 0.8 ns; pin order of 157 pins differed from
       release 1.3's; sign-off stopped after its timing groups passed
     - +31.7 (at 0.8 ns)
     - 0
     - +5.2 (FF)
     -
     - 0
     - 52,429 placed instances
   * - layout-2
     - 16
     - layout-1 with the line, AHB and test pins from release 1.3's site
       table; pin order equal to release 1.3's
     - +32.8 (at 0.8 ns)
     - 0
     - +7.0 (FF)
     -
     - 0
     - 52,329 placed instances
   * - grade-1250
     - 16
     - sign-off of layout-2 at 1.25 GHz with --record; SIGNOFF PASS
     - +43.1 (sign-off, at 0.8 ns)
     - 0
     - +5.0 (sign-off, FF)
     -
     - 0
     - 52,318 placed cells, 24,319 um2
   * - grade-1125
     - 16
     - sign-off of layout-2 at 1.125 GHz with --record; SIGNOFF PASS
     - +129.3 (sign-off, at 0.889 ns)
     - 0
     - +5.0 (sign-off, FF)
     -
     - 0
     - 52,318 placed cells, 24,319 um2
   * - release-2.0
     - 16
     - make signoff from a clean checkout at 2e3969d: both grades and
       --release on the 1.25 GHz configuration; SIGNOFF PASS all three
     - +43.1 (sign-off, at 0.8 ns)
     - 0
     - +5.0 (sign-off, every mode)
     -
     - 0
     - 52,318 placed cells, 2,913 hold cells, 660 spares
   * - measure-2.0
     - 16
     - bank power of the release 2.0 layout from sign-off's power table
       and activity (scripts/bank_power.py, power_banks_2_0.tsv)
     -
     -
     -
     -
     -
     - 9,373 flops, 16.47 mW
   * - tree-1
     - 16
     - trial: release 2.0 RTL, tree sized by load, to the tree (4 threads)
     - +39.1 (flow, after repair)
     - 0
     - -75.7 (flow, SS, before hold repair)
     -
     -
     - 52.31 mW after the tree (flow estimate)
   * - gate-1
     - 16
     - gated RTL, tree sized by load, whole flow at 0.8 ns (the release
       2.1 layout)
     - +49.3 (flow, SS)
     - 0
     - +5.8 (flow, FF)
     - 0
     - 0
     - 53,071 placed cells; 41.85 mW (flow estimate)
   * - gate-1250
     - 16
     - sign-off of gate-1 at 1.25 GHz with --record; all passed but the
       stale pending row of the power goal, then removed
     - +46.2 (sign-off, at 0.8 ns)
     - 0
     - +2.8 (sign-off, FF)
     -
     - 0
     - 41.45 mW, 24,319 um2
   * - gate-1125
     - 16
     - sign-off of gate-1 at 1.125 GHz with --record
     - +132.4 (sign-off, at 0.889 ns)
     - 0
     - +2.8 (sign-off, FF)
     -
     - 0
     - 37.74 mW, 24,319 um2
   * - release-2.1
     - 16
     - make signoff from a clean checkout at 1851bdd: both grades and
       --release on the 1.25 GHz configuration; SIGNOFF PASS all three
     - +46.2 (sign-off, at 0.8 ns)
     - 0
     - +2.8 (sign-off, FF)
     -
     - 0
     - 53,071 placed cells, 3,315 hold cells, 112 clock gates; 41.45 mW

   * - standard-2.2
     - 16
     - the standard slice from the shared flow (DESIGN=standard): final DEF
       byte-identical to release-2.1's; sign-off in both grades SIGNOFF
       PASS
     - +46.2 (sign-off)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - 53,071 placed cells
   * - narrow-1
     - 16
     - narrow slice, first floorplan, whole flow; spare field fails at
       placement (29.3 um)
     - +22.2 (flow, SS)
     - 0
     - +5.0 (flow, FF)
     - 0
     - 0
     - 136.89 x 177.66 um
   * - narrow-2
     - 16
     - spare module at the centre of a tile's rows; hold repair runs out of
       room at the bus rows
     - +14.4 (flow, SS)
     - 0
     - -153.4 (flow, shift SS)
     - 0
     - 0
     - 136.89 x 177.66 um
   * - narrow-3
     - 16
     - bus registers in ten rows; signed off in both grades (narrow-1250,
       narrow-1125), hand-off shift hold -4.3 ps
     - +25.1 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0
     - 0
     - 41.42 mW; 14.28 mV drop after the tree (flow)
   * - narrow-4
     - 16
     - trial: one delay cell on each scan input ahead of the hold repair
     - +15.4 (flow, SS)
     - 0
     - -1.6 (hand-off shift, FF)
     - 0
     - 0
     - not kept
   * - narrow-5
     - 16
     - four delay cells on each scan input; signed off in both grades
       (narrow5-1250, narrow5-1125, --record); the release layout
     - +25.6 (sign-off)
     - 0
     - +8.3 (sign-off, FF)
     - 0
     - 0
     - 53,410 placed cells; 41.42 mW
   * - release-2.2
     - 16
     - make signoff from a clean checkout: both slices, four configurations
       and --release on both 1.25 GHz configurations
     - +46.2 and +25.6 (sign-off)
     - 0
     - +2.8 and +8.3 (sign-off, FF)
     -
     - 0
     - both slices in 99 minutes; six verdicts SIGNOFF PASS
   * - repair-1
     - 16
     - both slices from the repaired netlist (line reset and CRC-8 repair)
     - +20.5 and +29.8 (flow, SS)
     - 0
     - +8.5 and +5.0 (flow, FF)
     - 0
     - 0
     - the narrow slice's spare field 25.03 um (limit 25)
   * - repair-2
     - 16
     - a spare module also in tiles with 15% rows on a macro point; signed
       off in both grades (repair-1250, repair-1125, repair-narrow-1250,
       repair-narrow-1125, --record); the release layouts
     - +23.0 and +31.1 (sign-off)
     - 0
     - +7.6 and +5.0 (sign-off, FF)
     - 0
     - 0
     - 53,217 and 52,752 placed cells; 41.44 and 41.02 mW
   * - release-2.3
     - 16
     - make signoff from a clean checkout: both slices, four configurations
       and --release on both 1.25 GHz configurations
     - +23.0 and +31.1 (sign-off)
     - 0
     - +7.6 and +5.0 (sign-off, FF)
     -
     - 0
     - both slices in 147 minutes; six verdicts SIGNOFF PASS; final DEFs
       equal to repair-2's
Records: place_d32.rst, route_d32.rst, route_d16.rst, signoff_full1.rst,
signoff_full3.rst, key_residue.rst, hold_classes.rst, flow_modes.rst and
signoff_full4.rst (signoff-full4 and signoff-full5), release_1_0.rst,
hold_margin.rst (the flow's timer against sign-off, and the shift data
checks), r12_table_root.rst, release_1_1.rst, port_timing.rst (the flow's
port budgets against sign-off) and change_1_2.rst (the functional change of
release 1.2, change-1 to change-5), spares_1_3.rst (the spare field of
release 1.3, spares-1), metal_1_3.rst (its metal-only ECO, metal-1 and
metal-2), release_2_0.rst (the 1.25 GHz speed grade, baseline-1 to
release-2.0), release_2_1.rst (the power recovery at 1.25 GHz,
measure-2.0 to release-2.1) and release_2_2.rst (the narrow slice,
standard-2.2 to release-2.2, with the bench's added tests) and
release_2_3.rst (the line reset and CRC-8 repair, repair-1 to
release-2.3), with
gating_checks.rst (the reset, key-residue
and gate enable checks, and how each failed on a bad input). A second full run
(signoff-full2, report lines in signoff_full2.txt) failed only on two pending
rows with nothing under them. The trial runs are full flows from synthesis to
GDS in a separate build folder, judged by the flow's own extracted timing and
by make hold-classes. The layout pictures are alcor_dstx.png (the standard
slice), alcor_dstx_narrow.png (the narrow slice) and slices.png (both side
by side, by make picture-pair), all of release 2.3's layouts, and the
hand-off excerpts with the drop maps are handoff_excerpts.txt and
handoff_ir_*.png for the standard slice at 1.25 GHz and
handoff_narrow_excerpts.txt and handoff_narrow_ir_*.png for the narrow one,
also of release 2.3.
