Release 1.1
===========

Release 1.1 is commit c62606b. We cloned it into an empty folder, with no
build folder, ran ``make signoff`` there, and then
``signoff run signoff/alcor_dstx.toml --release`` on its result. Both passed.
Report lines are in release_1_1.txt.

.. list-table::
   :header-rows: 1

   * - Step
     - Duration (8 threads)
     - Result
   * - ``make signoff``: flow from synthesis to GDS and picture
     - 6 min
     - done
   * - ``make signoff``: sign-off command
     - 32 min
     - SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, levels and
       faults not applicable
   * - ``make signoff``: own steps (floorplan, SLVT, pass bus, chains on the
       placed and final layouts, scan simulation, four-state reset
       simulation, key residue, IR at both phases and activities, hand-off
       and its checks)
     - 6 min
     - every step passed
   * - ``signoff run ... --release``
     - 27 min
     - SIGNOFF PASS, 29 checks passed, nothing open

The whole ``make signoff`` took 44 minutes. Its layout equals that of runs
hb and release-1.1b byte for byte. Before the release commit, the sign-off
of release-1.1b passed every check but the record of release 1.0's figures,
and a run with ``--record`` on it renewed runs/signoff.csv (SIGNOFF PASS, 28
checks passed, the record not applicable). The sign-off command now takes
32 minutes against 21 for release 1.0, most of it in the constraint audit of
shift, which reads the 9,239 disabled data checks.

Layout scripts on OpenROAD's commands
-------------------------------------

The router's own commands and options (trials, repair on routed wires, route
mending, per-net layers, the marker check, tap rows by height, three tree
options, extraction with faults and the per-mode SDC writer) moved behind
procs in tools/layout_hooks.tcl. We found them by comparing ``info commands``
and each command's usage in OpenROAD and in the router, and then searched
every layout script and constraint file for the commands and for each option
of every OpenROAD command they call; after the move only ``-filter`` of a
nested ``get_pins`` was left, a false match of the search. We rebuilt once
from synthesis before any other change (run hooks). The final DEF and netlist
were equal to release 1.0's byte for byte, so instances, wire length and
every slack were unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run hooks
   * - final DEF, netlist (MD5)
     - b1c0276159ac, 1359bb101fb8
     - b1c0276159ac, 1359bb101fb8
   * - flow's final summary, func SS setup, FF hold
     - +76.2, +10.2 ps
     - +76.2, +10.2 ps

Hold cells, timing and power
----------------------------

The causes and the trials are in hold_classes.rst, the margin in
hold_margin.rst and the table's clock root in r12_table_root.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - hold cells
     - 5,157
     - 2,736
   * - placed instances (sign-off's count), without hold cells
     - 53,111, 47,954
     - 50,703, 47,967
   * - cell area
     - 7,558.2 um2
     - 7,449.8 um2
   * - power at the workload, TT; leakage
     - 48.43 mW; 72.2 uW
     - 48.36 mW; 74.7 uW
   * - setup at SS: func, shift, capture
     - +84.1, +291.5, +2,272.4 ps
     - +108.5, +745.2, +2,264.7 ps
   * - func setup at TT, FF
     - +205.7, +250.8 ps
     - +192.6, +239.3 ps
   * - hold at SS, TT, FF (every mode)
     - +27.3, +15.4, +8.1 ps
     - +21.5, +11.9, +7.7 ps
   * - table macro lead at FF, least driver; means
     - 20.8 ps; 24.1 to 48.2 ps
     - 47.5 ps; 56.7 to 78.0 ps
   * - sign-off drop at the workload
     - 14.70 mV, 2.10% of 0.7 V, 2.33% of 0.63 V
     - 13.67 mV, 1.95% of 0.7 V, 2.17% of 0.63 V
   * - own drop at 1.25 times the workload, worst rail and phase
     - 16.51 mV, 2.36% of 0.7 V, 2.62% of 0.63 V
     - 15.86 mV, 2.27% of 0.7 V, 2.52% of 0.63 V
   * - own drop at shift activity, worst
     - 5.68 mV, 0.81% of 0.7 V, 0.90% of 0.63 V
     - 5.67 mV, 0.81% of 0.7 V, 0.90% of 0.63 V
   * - SLVT share
     - 2.2%
     - 2.8%
   * - clock skew figure, port skew
     - 75.9 ps, 66.5 ps
     - 102.8 ps, 68.4 ps

Leakage rose by 2.5 uW with the SLVT share, although the cells and their
area fell. The clock skew figure is set by the macros' deliberate lead over
their drivers, which is now larger for the table.

Clock lead of each macro over its drivers at FF in func, on the final layout
(``make hold-classes``), the least over the drivers and their mean, in ps.
Capture gives the same figures.

.. list-table::
   :header-rows: 1

   * - Macro
     - Without the table root (h1), least / mean
     - Release 1.1, least / mean
   * - ``g_macro[0]``
     - 27.4 / 30.4
     - 60.2 / 63.4
   * - ``g_macro[1]``
     - 32.6 / 36.2
     - 66.2 / 67.7
   * - ``g_macro[2]``
     - 45.3 / 48.2
     - 76.9 / 78.0
   * - ``g_macro[3]``
     - 24.5 / 28.1
     - 56.3 / 59.7
   * - ``g_macro[4]``
     - 29.0 / 32.7
     - 54.4 / 64.8
   * - ``g_macro[5]``
     - 42.9 / 45.1
     - 68.5 / 72.1
   * - ``g_macro[6]``
     - 20.8 / 24.1
     - 52.6 / 56.7
   * - ``g_macro[7]``
     - 25.8 / 29.2
     - 47.5 / 60.5
   * - ``g_macro[8]``
     - 38.9 / 42.7
     - 70.7 / 71.9
   * - ``frame buffer u_line_even``
     - 76.3 / 77.6
     - 68.3 / 69.9
   * - ``frame buffer u_line_odd``
     - 77.5 / 78.9
     - 69.7 / 71.3

Worst paths
-----------

The two worst endpoints of each check in sign-off's timing tables (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - func setup at SS
     - +108.5, +109.1
     - ``pass_in[304]`` and ``pass_in[423]`` to their ``u_pass_bus.u_north``
       registers
   * - shift setup at SS
     - +745.2, +746.0
     - ``u_assoc_table.macro_wdata[182]`` and ``[179]`` to ``wd_in[12]`` and
       ``wd_in[9]`` of table macro 5
   * - capture setup at SS
     - +2,264.7, +2,276.3
     - ``u_pass_bus.u_north.q[470]`` and ``q[570]`` to the lockup latches of
       chains 21 and 31
   * - hold at FF, every mode
     - +7.7, +8.0
     - ``u_framer.u_gcm.mask[122]`` to the scan input of
       ``u_framer.u_build.cipher[48]``; ``u_assoc_table.macro_wdata[18]`` to
       the scan input of ``macro_wdata[13]``
   * - hold at SS, every mode
     - +21.5, +24.4
     - the same first path; ``u_key_load.key[127]`` to the scan input of
       ``key[114]``
   * - hold at a table macro input at FF
     - +23.0, +27.9
     - ``u_assoc_table.macro_ce[7]`` to ``ce_in`` of macro 7;
       ``macro_wdata[145]`` to ``wd_in[9]`` of macro 4

In release 1.0 hold at FF bound at a table macro input (+8.1 ps). Func setup
at SS now binds on ``pass_in`` paths, where the raised leaves clock the
registers early.

Checks seen to fail
-------------------

- The flow check that proves ``SE`` at 1 on every flop whose data check the
  shift constraints disable failed on all 9,239 flops with ``scan_en``
  cased to 0 (hold_margin.rst).
- The hand-off IR check failed on a report whose '% SS' figure was set to
  the 0.7 V percentage: ``FAULT ir_functional.rpt line 7: 16.45 mV is not
  2.35% of 0.63 V``.

Left open: the hold-cell aim of half of release 1.0 (2,736 against 2,578),
five surviving mutants (signoff_full4.rst), and the limits listed in the
README.
