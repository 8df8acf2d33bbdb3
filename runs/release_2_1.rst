Release 2.1: power recovery at 1.25 GHz (runs measure-2.0 to release-2.1)
=========================================================================

Release 2.1 gates the clocks of the register banks that load rarely and
builds the clock tree again for the gates, so that the 1.25 GHz grade draws
at most 48.6 mW at the workload (the goal on ``power_mw`` in the 1.25 GHz
limits). This record gives the measurement on the release 2.0 layout, the
layouts that the flow made, and the sign-off of the release layout in both
grades. Power figures are at TT with the macros counted at 1.333 and
3.333 mW; "flow" figures come from ``make power-estimate`` (the bench's
workload on the stage's netlist, the timer at TT), which read 53.98 mW on
the release 2.0 final layout against sign-off's 53.49 mW.

Measurement (measure-2.0)
-------------------------

``scripts/bank_power.py`` on the release 2.0 final layout, sign-off's
per-instance power and the workload's pin activity of run grade-1250
(``runs/power_banks_2_0.tsv``): 9,373 functional flops in 311 banks draw
16.47 mW, 1.47 uW a flop, and the tree's 425 buffers 7.45 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Power
     - Load rate
   * - Passing bus registers (ungated)
     - 1,152
     - 4.55 mW
     - every cycle
   * - Line path encoder, scrambler, RS encoder, rate loop, gearbox, line
       output (ungated)
     - 761
     - 1.29 mW
     - on the rate loop's decision
   * - 52 banks of 16 flops or more with a load enable (the candidates)
     - 5,964
     - 8.76 mW
     - mostly under 0.03; AES round about 0.2, GHASH about 0.24
   * - Other flops
     - 1,496
     - 1.87 mW
     - every cycle, or small

The load rate comes from the duty of the bank's hold-multiplexer select
where one select serves the bank; queues with an enable per entry load once a
frame per entry. With n x (1 - e) x 1.3 uW per bank less 2.2 uW per gate,
the candidates save about 7.3 mW of flop clock power, and the leaf buffers
behind closed gates about 2 mW more (plan, Power recovery at 1.25 GHz).

Tree sizing alone (tree-1)
--------------------------

The release 2.0 RTL with the tree builder choosing BUFx4f, BUFx6f, BUFx8 and
BUFx12f by load in place of BUFx12f everywhere, taken to the tree (4
threads, a trial build, not kept):

.. list-table::
   :header-rows: 1

   * - Flow, after the tree
     - Release 2.0
     - tree-1
   * - Clock tree buffers
     - 431 (all BUFx12f and BUFx16f)
     - 491 (69 BUFx12f, 132 BUFx8, 234 BUFx6f, 30 BUFx4f, 20 BUFx16f)
   * - Clock network power
     - 7.60 mW
     - 6.51 mW
   * - Total power
     - 53.40 mW
     - 52.31 mW
   * - Setup at SS after repair; hold at SS before hold repair
     - +38.9 ps; -49.1 ps, TNS -14.1 ns
     - +39.1 ps; -75.7 ps, TNS -29.6 ns

Sizing by load saves about 1.1 mW but leaves more skew between branches, so
hold at SS needs about twice the repair. The sizes stay for the gated tree,
where most branches are small.

Gated layout (gate-1, the release layout)
-----------------------------------------

The gated RTL (71 bank gates; the scan stitch clones 40 of them for the
other groups of their flops, so the layout has 111 bank gates, 6 test gates
and 829 tree buffers) and the tree sized by load, the whole flow at 0.8 ns
on 8 threads.

.. list-table::
   :header-rows: 1

   * - Flow (mW)
     - Release 2.0 after the tree
     - gate-1 after the tree
     - Release 2.0 final
     - gate-1 final
   * - Flops and latches
     - 16.59
     - 8.17
     - 16.53
     - 8.11
   * - Clock tree buffers
     - 7.60 (431)
     - 3.84 (829)
     - 7.65 (431)
     - 3.85 (829)
   * - Clock gates
     - 0.00 (6)
     - 0.07 (112)
     - 0.00 (6)
     - 0.07 (112)
   * - Hold and delay cells
     - 0 (44)
     - 0 (44)
     - 1.47 (3,585)
     - 1.20 (3,501)
   * - Other logic
     - 10.55
     - 10.40
     - 9.67
     - 9.97
   * - Macros
     - 18.66
     - 18.66
     - 18.66
     - 18.66
   * - Total
     - 53.40
     - 41.14
     - 53.98
     - 41.85

Flow timing of gate-1 at the final stage (release 2.0's in brackets): func
setup +49.3 ps at SS (+32.8), +159.2 ps at FF (+157.0); hold +17.5 ps at SS
(+22.4), +5.8 ps at FF (+7.0); shift setup +396.7 ps at SS (+1,087.0),
capture +2,154.1 ps (+2,205.0). The tree's hold at SS before repair was -80.5
ps (TNS -33.9 ns, against -14.1 ns), and the repair left 3,315 hold cells,
402 more than release 2.0's 2,913. In the flow's estimate the delay cells
of the layout (hold cells and port buffers, 3,501 against 3,585) draw
1.20 mW against 1.47 mW; which of them switch less was not traced. SLVT 3.9% of 53,071 instances. Every gated bank's enable
met setup in the flow's timing. The power goal was met at the first gated
attempt, so no second attempt was made.

Sign-off at 1.25 GHz (gate-1250)
--------------------------------

``signoff run signoff/alcor_dstx_1250.toml --record`` on gate-1 (layout
inputs of commit 2c41142): 27 checks passed, record written; the run's
verdict was FAIL on one item only, the pending row of the power goal, under
which nothing failed any more ("remove the row"). The row was removed and
the pending list is empty. About 50 minutes on 8 jobs; the audit of the
shift constraints at SS took about 35 of them, against about 10 in release
2.0, with the 112 clock gates in the shift clocks' paths.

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
     - +46.2
     - +125.7
     - +165.8
     - +20.1
     - +11.6
     - +2.8
   * - shift
     - +423.4
     - +601.9
     - +697.0
     - +20.1
     - +11.6
     - +7.0
   * - capture
     - +2,218.7
     - +2,254.6
     - +2,274.8
     - +20.1
     - +11.6
     - +2.8

- The worst setup path at SS is now a bus input, ``pass_in[146]`` to its
  north register (+46.2 ps); the AES round, whose banks are gated, is no
  longer the worst. In shift the worst setup is a gate enable,
  ``u_ghash.steps_left[1]`` to the GCM mask gate's ENA (+423.4 ps at SS):
  the enables are timed against the shift clocks too.
- The worst hold is ``pass_in[432]`` at FF, +2.8 ps in func and capture,
  under the 5 ps that the flow aims at (the flow read +5.8 ps on the same
  layout). In shift it is the scan hop ``u_key_load.key[56]`` to
  ``key[55]``, +7.0 ps at FF.
- Port skew of ``clk_core`` 29.8 ps at SS against 40 ps; the mean core clock
  arrival at the registers is 327 ps at SS, 244 ps at TT and 198 ps at FF.
  The clock slew is at most 31.3 ps at a register pin.
- Power at the workload with the core at 0.8 ns: 41.45 mW against the 48.6
  mW goal, of which 18.67 mW in the macros, 8.04 mW sequential, 10.89 mW
  combinational, 3.85 mW in the clock network and 87 uW leakage. Sign-off's
  drop 12.77 mV (1.82%) against 2.4%.
- Our IR check at 1.25 times the workload (51.82 mW): 14.64 mV (2.09%) at
  the signed-off bump phase and 15.33 mV (2.19%) swapped, against 3%; at
  shift activity 6.17 mV (0.88%).
- Bench 17 of 17, gate-level runs on both netlists, coverage 99.4% of lines
  and 97.2% of branches (17 of the 26 branches missed are the hold branches
  of gated banks, which run only where a gate opens for another of its
  terms), mutants 29 of 30 and 19 of 20, equivalence,
  crossings, DRC and LVS pass.

Sign-off at 1.125 GHz (gate-1125)
---------------------------------

``signoff run signoff/alcor_dstx.toml --record`` on the same layout, with
the constraints of GRADE 1125, the bench's core at 0.889 ns and the macros
at 1.2 and 3.0 mW: SIGNOFF PASS, 28 checks passed, about 45 minutes on 8
jobs.

- Func setup +132.4, +212.0 and +252.1 ps at SS, TT and FF, on the same
  bus input as at 1.25 GHz; shift, capture and every hold figure are those
  of gate-1250, since those modes and clocks are the same.
- Port skew of ``clk_core`` 29.8 ps against 44.4 ps at this grade.
- Power at the workload with the core at 0.889 ns: 37.74 mW (48.61 mW in
  release 2.0), of which 16.81 mW in the macros, 7.35 mW sequential, 10.08
  mW combinational and 3.50 mW in the clock network. Sign-off's drop
  11.60 mV (1.66%).
- Our IR check at 1.25 times the workload (47.17 mW): 13.29 mV (1.90%) at
  the signed-off bump phase and 13.93 mV (1.99%) swapped; 5.69 mV at shift
  activity.
- Bench, coverage, mutants (the same two survivors) and gate-level runs
  pass with the core at 0.889 ns as they do at 0.8 ns.

Own checks on gate-1
--------------------

- Floorplan, SLVT (3.9%), passing bus and bump checks pass on the final
  layout. Spare field: farthest site 23.2 um from a free spare of each
  function, 660 spares in 53,082 placed instances (1.24%).
- Chains: 32 traced in four groups of eight, 9,373 scan flops, 292 to 293
  flops (0.3%), 2 lockup latches. The scan stitch made 35 copies of bank
  gates whose flops lie in more than one shift group.
- Scan shift simulation through every chain: pass (903 shift cycles).
- Four-state reset simulation: 1,239 flops with a synchronous reset behind
  bank gates known after all three resets and after each alone, in the
  final netlist (108 gates other than the shift gates) and in the RTL (73).
- Key residue: 0 of 1,568 key bits left after a zeroize, after a zeroize
  with the key load idle, and after a core reset.
- Gate enables: 196 registers behind the 71 bank gates proved.
- Pin order: the six pin order files of the hand-off (four edges and both
  neighbours) are byte for byte those of release 2.0's hand-off.
- Macro clock lead after the tree: at least 123.3 ps at SS and 71.1 ps at
  FF against the 80 and 45 ps asked (release 2.0: 42.5 ps at FF on the
  flow's timer); the flops behind the gates are clocked later.
- Setup classes at SS: no endpoint under +25 ps in either grade (worst
  +41.4 ps at 1.25 GHz and +127.6 ps at 1.125 GHz on the flow's timer).

Hand-off
--------

``make handoff`` on gate-1: every view of both grades written and checked
(handoff_excerpts.txt). Hold at hand-off +21.2 ps at SS and +1.9 ps at FF
in func and capture (``pass_in[417]``, ``pass_in[432]``), +8.4 and +4.1 ps
in shift. The passing bus window from the new views: the slice below may be
clocked up to 80.4 ps after the slice above (FF, both grades) and up to
273.7 ps (1.25 GHz) or 359.9 ps (1.125 GHz) before it (SS).

Release run (release-2.1)
-------------------------

``make signoff`` in a clean clone of 1851bdd with an empty build folder and
the lock folder beside it, on 8 threads: every step passed in 130 minutes
(release_2_1.txt). The layout built from RTL has a final DEF byte-identical
to that of gate-1. SIGNOFF PASS for ``signoff/alcor_dstx_1250.toml`` (29
checks, record included), for ``signoff/alcor_dstx.toml`` (29 checks) and
for ``--release`` on the 1.25 GHz configuration; every own step passed
(floorplan, SLVT, passing bus, bumps, gate enables, spare field, chains
placed and final, scan shift simulation, reset simulation of the netlist
and the RTL, key residue, IR in both grades, setup classes, hand-off with
all its checks and the passing bus window). CI on a clean clone of the same
commit with an empty HOME: 16 passed, 0 failed in 15 minutes.
