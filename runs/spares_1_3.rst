Spare field of release 1.3 (run spares-1)
==========================================

The spare field is a base-layer change of the release 1.2 final database
(plan, Spare field and metal-only change of release 1.3). This record gives
the goals, as they were derived before the sign-off runs, and the figures of
run spares-1, the sign-off of ``signoff/alcor_dstx_spares.toml`` with
``--record`` on the layout of ``make spares-gds``. It gave **SIGNOFF PASS**
(29 checks passed; antenna, rebuilt, levels, faults and record not
applicable).

Goals
-----

- cells_added 660: 44 lattice points have rows under them, and a module is
  15 cells.
- cells_removed, cells_resized and cells_moved 0: the stage places spares in
  free sites only and holds every start cell. Fill is not a start cell for
  the frozen comparison (design review, S8), so the 2,823 fillers removed
  under the modules and the 391 placed in the gaps after them are not
  counted.
- nets_rerouted 88: the two tie nets of each module, routed with every other
  net held.

Sign-off counts the 44 spare flops as new registers and new clock sinks,
although each has its clock tied low. They are the frozen table's only
exceptions (``spare_x*_flop``), with that reason.

The field
---------

``make spare-field`` on the final layout (flow/spare_field.py):

::

    PASS  spares/modules       44 modules (44 of 15 cells)
    PASS  spares/connections   660 unused spares tied to their own module's tie cells, outputs open
    PASS  spares/tiles         44 tiles with one module, 20 without, each under 25% rows
    PASS  spares/distance_nor2 24.33 um at (138.05, 80.33) from spare_x7_y3_nor2, limit 25 um
    PASS  spares/distance_and4a 23.54 um at (138.05, 38.74) from spare_x7_y1_and4a, limit 25 um
    PASS  spares/share         660 spare cells in 52115 placed instances, 1.27%, band 1 to 1.5%

The farthest site from a spare of each function lies between 22.6 um
(XOR2) and 24.3 um (NOR2), always at the die's east edge or beside the
table's east column. Every cell of a module stands within 12.6 um of its
lattice point. The check was seen to fail on the bad layouts of its test
(tests/spare_field), among them a module removed, a spare tied to the wrong
level and a distance over its limit.

Sites under signal wires on M1, V1 and M2 were kept free of spares. In a
first trial without that rule, the held route found no access to 12 spare
pins, and with the rule but no room beside wire ends it left four spacing
markers at two spare flops. With two sites beside each end it routed clean.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (change-5)
     - Spare base (spares-1)
   * - Setup at SS: func, shift, capture
     - +108.9, +743.4, +2,247.0 ps
     - +109.2, +743.4, +2,247.0 ps
   * - Func setup at TT, FF
     - +192.4, +239.4 ps
     - +192.3, +239.1 ps
   * - Hold at SS, TT, FF (every mode)
     - +19.8, +11.5, +5.7 ps
     - +19.9, +11.5, +5.8 ps
   * - Placed instances
     - 51,444
     - 52,104
   * - Cell area
     - 7,547.1 um2
     - 7,623.5 um2
   * - Power at the workload, TT
     - 48.63 mW
     - 48.63 mW
   * - Leakage at TT
     - 75.6 uW
     - 76.4 uW
   * - Static IR at the workload (sign-off)
     - 13.81 mV, 1.97%
     - 13.81 mV, 1.97%
   * - Own IR at 1.25 times the workload, worst
     - 16.03 mV
     - 16.03 mV
   * - Own IR at shift activity, worst
     - 5.68 mV
     - 5.68 mV
   * - Chains
     - 288 to 302 flops, 5 lockups
     - unchanged, spare flops on no chain

The field adds 0.8 uW of leakage at TT, as the review's estimate for LVT
spares (0.7 uW) said. The worst paths are those of release 1.2: setup at SS
is the ``pass_in[304]`` budget, and hold at FF the scan hop
``u_assoc_table.macro_addr[1]`` to ``u_pn_event_sync.pending_index[0]/SI``.

Own checks on the spare base, again in the release run (runs,
metal_1_3.rst, release run): chains (spare flops apart, each input on a
tie-low cell), scan simulation through 32 chains, four-state reset
simulation, key residue after a core reset, IR at both activities and both
bump phases, and the hand-off views (hold at FF +5.5 ps in func and capture,
+5.9 ps in shift) all passed.

Run time
--------

The three stages (placement, held route with splice and read-back, final
views) took 1.4 minutes on 8 threads, against 4.8 minutes for the release
flow from synthesis to its final database. The held route itself routed the
88 tie nets in under 10 seconds.
