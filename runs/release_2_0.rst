Release 2.0: the 1.25 GHz speed grade (runs baseline-1 to release-2.0)
=======================================================================

Release 2.0 builds the block again from the folded RTL with ``clk_core`` at
0.8 ns, and signs off the one layout in both grades. This record gives the
baseline of release 1.3 at 0.8 ns, the two layouts that the flow made, and
the sign-off of the second in each grade. Paths through the SRAM macros rest
on typical-only views and are estimates.

Baseline (baseline-1)
---------------------

The release 1.3 final layout, from a clean checkout of c38eae8 built by its
own ``make signoff``, timed by the flow's timer with its parasitics at SS in
the 1.25 GHz functional mode (``make setup-classes SETUP_DB=... SETUP_SPEF=...``):

::

    setup classes: grade 1250, func ss, 92 endpoints under 25 ps, WNS 15.9 ps, TNS 0.0 ps
    setup classes: grade 1250, func ss, 373 endpoints under 50 ps, WNS 15.9 ps, TNS 0.0 ps
    setup classes: grade 1125, func ss, 151 endpoints under 120 ps, WNS 102.2 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Class
     - Under 0
     - Under +25 ps
     - Under +50 ps
     - Worst
   * - bus inputs (``pass_in`` to the north registers)
     - 0
     - 87
     - 221
     - +15.9 ps, ``pass_in[304]``
   * - AES round
     - 0
     - 5
     - 116
     - +21.1 ps, ``round_key[6]`` to ``state[15]``
   * - crossings' launch registers (max-delay paths)
     - 0
     - 0
     - 4
     - +31.7 ps, a TX FIFO pointer synchronizer to ``scan_out[31]``
   * - counters
     - 0
     - 0
     - 12
     - +31.9 ps
   * - other register to register
     - 0
     - 0
     - 18
     - +39.6 ps, ``desc_length`` to ``rd_line``
   * - bus outputs
     - 0
     - 0
     - 2
     - +45.3 ps, ``pass_out[435]``
   * - frame and AHB inputs, GHASH digit step, RS remainder, rate loop,
       table read into the key schedule
     - 0
     - 0
     - 0
     - over +50 ps

Nothing missed at 0.8 ns. The worst bus input has four hold cells (178 ps)
and a capture leaf 58 ps earlier than the register that the port budget
counts from, which is the case that the review's G5 worked.

First layout (layout-1)
-----------------------

The whole flow from the folded RTL at 0.8 ns, with the spare field placed
after legalization: synthesis 45,140 cells and placement 51,742 instances.
At placement, with ideal clocks and no repair, the worst setup was -46.9 ps
on the AES round (``state[61]`` to ``state[34]``, four endpoints under 0).
After the tree it was -130.2 ps before repair and +33.6 ps after it, +32.5
ps on global routes, and the final layout read +31.7 ps at SS and +5.2 ps
hold at FF in the flow's own timing. Chains came out at 292 to 293 flops (0.3%), SLVT
3.9%, and the spare field within 23.2 um of every site. The sign-off run on
it passed every timing group (func setup +90.5 ps on its worst group at SS)
before it was stopped.

The pin order differed from release 1.3's on the east and north edges: the
157 line, AHB and test pins are placed by the pin placer, whose choice
follows the netlist, and the folded netlist moved them. The pins that the
floorplan places by rule (bus, clock, reset, scan and frame pins) were
unchanged. These 157 pins are now placed from ``flow/pin_sites.tsv``, which
``scripts/pin_sites.py`` wrote from release 1.3's hand-off pin order.

Second layout (layout-2)
------------------------

With the site table, the pin order files of the new floorplan equal release
1.3's at all four edges and for both neighbours (compared line by line with
the hand-off files of the release 1.3 run, the line that names the source
DEF aside). Two builds of this layout, in two build folders, gave
byte-identical final DEFs at 8 threads.

At placement the worst setup was +12.1 ps with ideal clocks; after the tree
-98.2 ps before repair and +38.9 ps after it, and +25.4 ps on global routes.

::

    final          func_ss   setup_wns     32.8 setup_tns        0.0 hold_wns     22.4 hold_tns        0.0
    final          func_ff   setup_wns    157.0 setup_tns        0.0 hold_wns      7.0 hold_tns        0.0
    chains: lengths 292 to 293 (0.3% spread), 2 lockup latches
    PASS  slvt/share                         5.9% SLVT of 52318 cell instances (LVT 49210, SLVT 3108), at most 28%
    PASS  spares/share                       660 spare cells in 52329 placed instances, 1.26%, band 1 to 1.5%

By class at 0.8 ns (flow's timer, SS), nothing is under +25 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Under +60 ps
     - Worst
   * - AES round
     - 108
     - +32.8 ps, ``round_key[21]`` to ``state[26]``
   * - counters
     - 4
     - +40.7 ps
   * - bus inputs
     - 45
     - +44.6 ps, ``pass_in[83]``
   * - RS remainder
     - 11
     - +44.7 ps
   * - bus outputs
     - 22
     - +47.1 ps, ``pass_out[436]``
   * - other register to register
     - 3
     - +52.8 ps
   * - the other classes
     - 0
     - over +60 ps

No class needed a fix, so no attempt of the fix plan was made: the bus
registers kept the leaves that the tree builder gave them, the flow's setup
repair took 5.9% SLVT, and no RTL was retimed.

Sign-off at 1.25 GHz (grade-1250)
---------------------------------

``signoff run signoff/alcor_dstx_1250.toml --record``: SIGNOFF PASS, 28
checks passed, 41 minutes on 8 jobs (report lines in release_2_0.txt).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +43.1
     - +121.2
     - +166.1
     - +21.1
     - +6.1
     - +5.0
   * - shift
     - +1,088.3
     - +1,128.4
     - +1,149.4
     - +21.1
     - +11.2
     - +6.4
   * - capture
     - +2,259.1
     - +2,284.2
     - +2,299.5
     - +21.1
     - +6.1
     - +5.0

- The worst setup path at SS is the AES round, ``round_key[21]`` to
  ``state[26]``. At TT and FF it is a bus input (``pass_in[119]``), and the
  worst output is ``scan_out[22]`` at +73.9 ps, which takes the bus's
  output budget.
- The worst hold is ``pass_in[197]`` at FF, +5.0 ps in func and capture.
- Port skew of ``clk_core`` at SS is 33.2 ps against 40 ps; the mean core
  clock arrival at the registers is 278 ps at SS, 211 ps at TT and 173 ps
  at FF.
- Power at the workload, with the core at 0.8 ns: 53.49 mW, of which 18.67
  mW in the macros and 89 uW leakage. Sign-off's drop 15.50 mV (2.21%)
  against 2.4%, worst at the core clock root and the north bus registers.
- Our IR check at 1.25 times the workload (66.86 mW): 17.85 mV (2.55%) at
  the signed-off bump phase and 17.38 mV swapped, against 3%; at shift
  activity 6.20 mV. The map binds along the north edge, over the bus
  registers and the clock root, as in release 1.3, and stays within both
  limits, so the grid was not strengthened.

Sign-off at 1.125 GHz (grade-1125)
----------------------------------

``signoff run signoff/alcor_dstx.toml --record`` on the same layout, with
the constraints of GRADE 1125, the bench's core at 0.889 ns and the macros
at 1.2 and 3.0 mW: SIGNOFF PASS, 28 checks passed, 40 minutes on 8 jobs.

- Func setup +129.3, +207.5 and +252.3 ps at SS, TT and FF, on the same
  paths as at 1.25 GHz; shift, capture and every hold figure are those of
  grade-1250, since those modes and clocks are the same.
- Port skew of ``clk_core`` 33.2 ps against 44.4 ps at this grade.
- Power at the workload with the core at 0.889 ns: 48.61 mW, of which 16.81
  mW in the macros. Sign-off's drop 14.09 mV (2.01%).
- Our IR check at 1.25 times the workload (60.76 mW): 16.17 mV (2.31%),
  and 5.72 mV at shift activity.
- Bench, coverage (99.3% of lines, 99.0% of branches), mutants (90% and
  90%, the same five survivors) and gate-level runs (24 of 24) pass with
  the core at 0.889 ns as they do at 0.8 ns.

Release 1.3 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-1.3)
     - Release 2.0 at 1.25 GHz (grade-1250)
   * - Func setup at SS, TT, FF
     - +109.0, +192.3, +239.4 ps at 0.889 ns
     - +43.1, +121.2, +166.1 ps at 0.8 ns
   * - Shift and capture setup at SS
     - +743.4, +2,246.9 ps
     - +1,088.3, +2,259.1 ps
   * - Hold at SS, TT, FF
     - +19.8, +11.5, +5.7 ps
     - +21.1, +6.1, +5.0 ps
   * - Synthesized cells; placed instances
     - 45,124; 52,104
     - 45,129; 52,318
   * - Hold cells
     - 2,743
     - 2,913
   * - Cell area
     - 7,623.5 um2
     - 7,580.1 um2
   * - SLVT share
     - 2.8%
     - 5.9%
   * - Power at the workload; leakage
     - 48.64 mW; 76.4 uW
     - 53.49 mW; 88.9 uW
   * - Sign-off drop
     - 13.81 mV
     - 15.50 mV
   * - Chains; lockup latches
     - 288 to 302 flops (4.9%); 5
     - 292 to 293 flops (0.3%); 2

Hand-off
--------

``make handoff`` on the same layout wrote every view of both grades, and
``handoff-check`` passed them all (excerpts in handoff_excerpts.txt): 2,867
arcs alike at SS, TT and FF in each functional and capture view, 1,480 in
shift, hold at FF +3.8 ps in func and capture and +7.0 ps in shift against
the handed-off constraints, and the four IR reports with their maps. The
hand-off's hold at FF is 1.2 ps under sign-off's, because the handed-off
constraints fix the port budgets' reference register.

Release run (release-2.0)
-------------------------

``make signoff`` from a clean checkout of commit 2e3969d with an empty build
folder and the lock folder beside it, on 8 threads: every step passed in 137
minutes. The final DEF was byte-identical to that of layout-2, and the
sign-off figures equal those of grade-1250 and grade-1125 (the record check
passed, 17 of 17 figures).

::

    picture            passed                8 min
    signoff-run-1250   passed               36 min
    signoff-run-1125   passed               44 min
    handoff            passed                4 min
    release            passed               43 min
    signoff-run-1250: SIGNOFF PASS alcor_dstx_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-run-1125: SIGNOFF PASS alcor_dstx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release: SIGNOFF PASS alcor_dstx_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every step passed

The own steps (floorplan, SLVT share, passing bus, spare field, chains on
the placed and final layouts, scan shift simulation, reset simulation, key
residue, IR in both grades, setup classes and the hand-off checks) passed
with the figures above.
