Release 1.2: the packet number threshold change
================================================

Release 1.2 adds the packet number threshold event (PN_THRESHOLD,
PN_INDEX, EVENTS and IRQ_EN bit 8) to the frozen release 1.1 as a
functional ECO. The RTL, bench and model changes are patches in eco/, applied
to a copy in the build folder. The layout change is a set of scripted stages
on the release 1.1 final database (``make change-gds``), and
signoff/alcor_dstx_eco.toml judges it with the release's limits, a [frozen]
table against the release 1.1 final layout and targets of its own.

Targets of the change
---------------------

The goals in signoff/alcor_dstx_eco.toml were set from the structure of the
change, before its last run:

- cells_added at most 1,030. The logic copy gives 805 gates and 134 flops
  (the changed registers' cones in the patched synthesis, against 209 gates
  that they leave without loads). The chain plan may add one lockup latch to
  each of group 2's eight chains where a chain enters the AHB tree. Repair
  is allowed about 80 cells: the routed change misses the 5 ps hold margin
  at 8 ends by 10.3 ps at most, at 3 to 5 ps a hold cell, and setup and slew
  take a few more. (A first draft of this figure took the 785 gates of the
  cones before the compare was split; the goal was set from the cones
  above.)
- cells_removed at most 209, the swept gates. Repair removes no start cell,
  because every start cell is dont_touch during it.
- cells_resized and cells_moved 0, for the same reason, and because the new
  cells are legalized with every start cell held.
- nets_rerouted at most 2,200. 553 start nets gain or lose a pin. In the
  three trial builds the router re-laid 3.4 to 4.0 start nets for each of
  them (1,858 to 2,267 in all), moving neighbours aside, so four times 553.

Trials
------

Each build ran the change stages from the logic copy to GDS on the same
release database; the flow's figures are its final summary, and sign-off's
those of a partial run where one was made.

.. list-table::
   :header-rows: 1

   * - Build
     - Change from the one before
     - Cells added
     - Setup SS, flow (sign-off)
     - Hold FF, flow (sign-off)
     - What it showed
   * - change-1
     - first build
     - 1,293
     - +24.2
     - +8.2
     - sign-off: 45 input ports meet new logic with no buffer; hold before
       repair -31.1 ps at the new AHB registers fed from those ports
   * - change-2
     - new loads of an input port taken behind its port buffer
     - 1,192
     - +7.3
     - +6.8
     - hold before repair +1.2 ps at SS; the threshold compare binds setup
   * - change-3
     - compare split over two cycles (RTL patch)
     - 1,199
     - +105.2 (+109.0)
     - +6.8 (+6.1)
     - every sign-off check but the bench (still the release's) passed;
       256 hold cells, most of them padding ends that met the margin
   * - change-4
     - port budgets timed as in sign-off (port timing record)
     - 1,563
     - +103.1
     - +4.8
     - 620 hold cells for 8 ends that missed the margin
   * - change-5
     - hold repair on the missed ends only
     - 950
     - +105.1 (+108.9)
     - +4.8 (+5.7)
     - 7 hold cells; frozen, equivalence, slack and electrical pass

In change-2 the 32-bit compare met setup at SS by 7.3 ps only. Synthesis
mapped it as a ripple of 20 gates (687 ps), and the table's read register is
clocked 56 ps after the scheduler's flops, on the table's own clock root. The
compare now registers its two 16-bit halves in the accept cycle and ends a
cycle later, within the four core cycles that the specification allows, and
the path left the worst list. Worst path of change-2 (flow's timer, func
SS)::

   Startpoint: u_assoc_table.read_word[274]$_DFFE_PP_
   Endpoint: u_framer.u_sched.ev_pn_threshold$_SDFF_PP0_
    328.57  328.57   clock network delay (propagated)
           1106.27   data arrival time
    272.82 1161.71   clock network delay (propagated)
              7.26   slack (MET)

The hold repair of the flow pads ends that meet its margin narrowly. With the
port budgets corrected, more ends lay just above the margin, and the padding
grew to 620 cells for 8 ends that missed it. The change's hold repair now
buffers only ends under the margin.

Release run
-----------

Release 1.2 is commit b646bca. We cloned it into an empty folder with the
lock folder beside it and an empty build folder, and ran ``make signoff``
(101 minutes, 8 threads). Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Duration
     - Result
   * - release 1.1 flow, synthesis to GDS and picture
     - 5 min
     - final DEF and netlist byte-identical to release 1.1's build
   * - sign-off of release 1.1 (signoff/alcor_dstx.toml)
     - 28 min
     - SIGNOFF PASS, 29 checks passed
   * - own steps on release 1.1 (floorplan, SLVT, pass bus, bumps, chains,
       scan simulation, reset simulation, key residue, IR, hand-off)
     - 3 min
     - every step passed
   * - change, patched synthesis to GDS and picture
     - 4 min
     - done
   * - sign-off of the change (signoff/alcor_dstx_eco.toml)
     - 30 min
     - SIGNOFF PASS, 30 checks passed, the record among them
   * - own steps on the change (the same list) and its hand-off
     - 4 min
     - every step passed
   * - ``signoff run signoff/alcor_dstx_eco.toml --release``
     - 25 min
     - SIGNOFF PASS, 30 checks passed, nothing open

The change's stages on the release database, from the cone comparison to the
final database, took 3.6 minutes: 10 s to compare the netlists, 3 s to copy
the cones, 4 s to place, 12 s to scan and clock, 2 min 20 s to route and
repair, and 43 s to fill and write the final views. The release's flow from
synthesis to its final database took 4.8 minutes, so the change saves a
quarter of the time on this block; the incremental detailed route passes over
the whole block and binds.

Result
------

The released layout is change-5. Sign-off of it with ``--record``
(signoff/alcor_dstx_eco.toml) gave SIGNOFF PASS, 29 checks passed (antenna,
rebuilt, levels, faults and record not applicable), and renewed the change's
rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure of the change (sign-off's frozen check)
     - Goal
     - Measured
   * - cells added
     - at most 1,030
     - 950: 805 gates and 134 flops of the copied cones, 3 lockup latches,
       7 hold cells and 1 slew buffer
   * - cells removed
     - at most 209
     - 209 swept gates (168 in the register file, 32 in the command crossing,
       9 repair buffers)
   * - cells resized, cells moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - at most 2,200
     - 1,858 (553 with a changed pin, the rest moved aside by the router)

The new core flops hang on 43 leaves of the group-1 tree and 9 of the
group-2 tree, and the AHB flops on the AHB tree. 36 leaves take new sinks, at
most 36 each, with an extracted slew of at most 40.6 ps against the tree's
aim of 50 ps. The 3 new lockup latches start new AHB segments in chains 17,
19 and 20.

Before and after, from sign-off (release 1.1: runs/release_1_1.rst), slack
in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, release 1.1
     - +108.5
     - +192.6
     - +239.3
     - +21.5
     - +11.9
     - +7.7
   * - func, release 1.2
     - +108.9
     - +192.4
     - +239.4
     - +19.8
     - +11.5
     - +5.7
   * - shift, release 1.1
     - +745.2
     - +836.1
     - +886.2
     - +21.5
     - +11.9
     - +7.7
   * - shift, release 1.2
     - +743.4
     - +834.9
     - +885.2
     - +19.8
     - +11.5
     - +5.7
   * - capture, release 1.1
     - +2,264.7
     - +2,287.8
     - +2,301.5
     - +21.5
     - +11.9
     - +7.7
   * - capture, release 1.2
     - +2,247.0
     - +2,275.9
     - +2,292.9
     - +19.8
     - +11.5
     - +5.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - synthesized cells
     - 44,521
     - 45,115
   * - placed instances (sign-off's count)
     - 50,703
     - 51,444
   * - hold cells
     - 2,736
     - 2,743
   * - cell area
     - 7,449.8 um2
     - 7,547.1 um2
   * - power at the workload, TT; leakage
     - 48.36 mW; 74.7 uW
     - 48.63 mW; 75.6 uW
   * - sign-off drop at the workload
     - 13.67 mV (1.95% of 0.7 V)
     - 13.81 mV (1.97% of 0.7 V)
   * - own drop at 1.25 times the workload, worst
     - 15.86 mV (2.27%, 2.52% of 0.63 V)
     - 16.03 mV (2.29%, 2.54% of 0.63 V)
   * - own drop at shift activity, worst
     - 5.67 mV
     - 5.68 mV
   * - chains, lockup latches
     - 288 to 289, 2
     - 288 to 302 (4.9%), 5
   * - SLVT share
     - 2.8%
     - 2.9%

Worst paths of the change's layout in sign-off. Setup at SS is still the
release's ``pass_in`` budget (``pass_in[304]`` to ``u_pass_bus.u_north``,
+108.9 ps). Hold at FF binds at a scan hop that the change made, from the
table's address register to the first new flop of the index crossing, which
the chain plan put behind it::

   Startpoint: u_assoc_table.macro_addr[1]$_DFFE_PP_
   Endpoint: u_pn_event_sync.pending_index[0]$_DFFE_PP_
     0.1722 ^ u_assoc_table.macro_addr[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.2068 v u_pn_event_sync.pending_index[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     0.2079 ^ u_pn_event_sync.pending_index[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.0057   slack (MET)

The next ends at FF are a scan hop between two of the core's new threshold
flops (+5.9 ps) and ``ahb_hwdata[9]`` into the new PN_THRESHOLD register
(+6.1 ps). Hold at FF fell by 2.0 ps against release 1.1: the hold repair of
the change buffers only the ends under the 5 ps margin.

Bench, coverage and mutants
---------------------------

The patched bench passed all 12 runs (17 items) on the patched RTL and on
the synthesized and final netlists from four starts each. Coverage of the
patched RTL is 99.3% of lines and 99.0% of branches, and nothing is left
uncovered in the changed modules. Mutants: 27 of 30 caught (90%) and 18 of
20 in control logic (90%). A survivor in the event crossing (``pending``
stuck at 0 in the launch) was answered with the held-event case before this
run. One survivor lies in a changed file: the command crossing's request
register loads the parity-invert field on every cycle. That field changes
only on a new command, after the core has read the payload, so no port shows
it; release 1.1 has the same survivor.

Each new check was seen to fail on a broken copy of the patched RTL, 16 in
all: the compare as ``>`` or signed, the index taken on every event or not in
the cycle of a clear, a clear winning over an event, the threshold taken at
the table request or a cycle after the SCI, wrong reset values, dropped
frames compared, PN_INDEX writable or not reset, IRQ_EN of 8 bits, the
threshold taken without CONFIG or from the later write, and a held event
never sent. The model's new tests failed with ``>`` and with the index rule
broken.

Not run or not judged
---------------------

- The change's equivalence is sign-off's (the final netlist against the
  patched synthesis, and against the patched RTL), with the scan outputs
  not compared. The logic copy alone was also proved equal to the patched
  synthesis with the release's equivalence job, not in make.
- ``make timer-difference`` and ``make hold-classes`` read the release's
  layout; they were not run on the change's.
