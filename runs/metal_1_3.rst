Metal-only ECO of release 1.3 (runs metal-1 and metal-2)
========================================================

The change makes a core threshold of 0 turn the packet number threshold
event off (interface specification, Threshold 0 turns the event off). The
RTL patch adds no register: a zero detect of the core threshold gates the
``pn_high_above`` and ``pn_low_at`` compare registers. The layout change is
a netlist edit onto spares of the release 1.3 spare field (runs,
spares_1_3.rst), with only the changed nets routed. This record gives the
goals, as they were derived before the sign-off runs, and the figures of
run metal-1, the sign-off of ``signoff/alcor_dstx_metal.toml`` with
``--record``, and of metal-2, its ``lvs`` and ``drc`` groups again on a GDS
written after the last edit.

Goals
-----

- cells_added, cells_removed, cells_resized, cells_moved 0: a metal-only
  change rewires spares and nothing else.
- nets_rerouted 53: the 13 new nets of the edit, the 32 threshold QN nets
  that each gain a load, the two compare nets ahead of ``pn_high_above`` and
  ``pn_low_at`` that lose one, and the high tie nets of the six modules
  whose spares are taken.
- ``layers``: V5 to V8, M6 to M9, V9 and Pad unchanged, and the base layers
  unchanged (``base_layers``).

The edit
--------

eco/metal/netlist_edit.tcl takes 13 spares:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Use
   * - AND4x1
     - 8 (x3_y6 a, x3_y5 a and b, x2_y6 b, x4_y7 a and b, x4_y5 a and b)
     - four threshold QN bits each, 1 where they are 0
   * - AND4x1
     - 2 (x3_y6 b, x4_y6 a)
     - the second level, 16 bits each
   * - NAND2x1
     - 1 (x4_y6)
     - ``pn_threshold_on``
   * - AND4x1 as AND2
     - 1 (x4_y6 b, two inputs left on the tie)
     - ahead of ``pn_high_above``
   * - AND2x2
     - 1 (x4_y5)
     - ahead of ``pn_low_at``

Every spare lies within 30 um of the flops it reads. The nearest AND2 to
``pn_high_above`` lay 45 um round, so the AND4 beside the compare takes its
place. A new branch on a threshold net adds at most 30.3 um of wire, and the
changed nets carry 1,333 um of wire against 519 um before.

The edit checks that each spare is free (every input on its module's tie,
output open) before taking it. A net that only gains loads keeps its wires
and the router adds the branch, with new wires kept to M2 to M5, and a net
that loses a pin is laid again. In the first layout the branches to two east
modules joined the M6 wires of threshold bits 19 and 28 through a new VIA56
each, which sign-off's frozen check found when V5 and M6 were named. Those
two bits now go to west modules, and no wire of the ECO reaches V5.

Masks
-----

The ECO changes M1 to M5 and V1 to V4: the spares' pin vias and patches on
M1, and the new wiring on M2 to M5. V5 to V8, M6 to M9, V9 and Pad keep
every shape, as do the base layers (sign-off, frozen, 16 items passed):

::

    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass layer/V5: 0 changes
    pass layer/M6: 0 changes
    ...
    pass layer/Pad: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=53

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Spare base (spares-1)
     - Metal ECO (metal-1)
   * - Setup at SS: func, shift, capture
     - +109.2, +743.4, +2,247.0 ps
     - +109.0, +743.4, +2,246.9 ps
   * - Setup at TT: func, shift, capture
     - +192.3, +834.9, +2,275.9 ps
     - +192.3, +834.9, +2,275.8 ps
   * - Setup at FF: func, shift, capture
     - +239.1, +885.2, +2,292.9 ps
     - +239.4, +885.2, +2,292.8 ps
   * - Hold at SS, TT, FF (every mode)
     - +19.9, +11.5, +5.8 ps
     - +19.8, +11.5, +5.7 ps
   * - Placed instances, cell area
     - 52,104, 7,623.5 um2
     - 52,104, 7,623.5 um2
   * - Power at the workload, TT; leakage
     - 48.63 mW; 76.4 uW
     - 48.64 mW; 76.4 uW
   * - Static IR at the workload (sign-off)
     - 13.81 mV, 1.97%
     - 13.81 mV, 1.97%
   * - Chains
     - 288 to 302 flops, 5 lockups
     - unchanged

The worst paths of the metal ECO's layout are those of release 1.2: setup at
SS is the ``pass_in[304]`` budget (+109.0 ps), and hold in every mode the
scan hop ``u_assoc_table.macro_addr[1]`` to
``u_pn_event_sync.pending_index[0]/SI`` (+5.7 ps at FF). The change's own
paths, in the flow's timing of the final layout at SS: ``pn_high_above``
D +159.6 ps (+208.6 before the AND4 went in), from the threshold flops
through the zero detect +183.6 ps, and ``pn_low_at`` D +244.4 ps (+277.0).
Hold at those D pins rose, as a gate was added on the path (+63.7 and
+39.8 ps at FF). No slew or capacitance limit is passed (sign-off,
electrical). The remaining field keeps the plan's distances except for the
AND4 (up to 42 um near the threshold flops, limit 45) and AND2 (28 um,
limit 30) functions that the change took (``make metal-spare-field``).

Bench, equivalence and checks (metal-1): the bench of both patch sets passed
17 of 17 runs on the patched RTL and 24 of 24 gate runs on the
resynthesised and the ECO's final netlists; coverage 99.3% of lines and
99.0% of branches; mutants 27 of 30 and 18 of 20, with the five survivors of
release 1.2 and none in the changed module. Equivalence proved the ECO's
final netlist equal to the resynthesised RTL, register by register (9,381
next states, 676 outputs). Own checks on the metal layout in the release run
below: chains, scan simulation, four-state reset simulation, key residue, IR
at both activities (16.03 mV at 1.25 times the workload, 5.68 mV in shift)
and the hand-off views (hold at FF +5.6 ps in func and capture, +5.9 ps in
shift) passed.

Metal-1 failed ``lvs`` and ``drc`` on the GDS: it had been streamed before
the last edit moved bits 19 and 28, so 217 of its shapes were those of the
earlier wiring. Metal-2 ran those two groups on the GDS written again from
the final DEF, and both passed (lvs 7 of 7 items, drc 3 of 3, no marker
beyond the classes that stock blocks break).

Release run
-----------

Run release-1.3 is ``make signoff`` from a clean checkout of commit c38eae8
with an empty build folder, on 8 threads (excerpts in metal_1_3.txt and
spares_1_3.txt). Every step passed in 123 minutes: release 1.1 and release
1.2 rebuilt to the MD5s of runs/rebuilt.md5, the spare field and the metal
ECO were made (their DEFs equal to those of spares-1 and metal-1), sign-off
gave SIGNOFF PASS on both new configurations (30 checks each, the record
check among them), every own check passed on both layouts, and
``signoff run --release`` on the metal ECO's configuration gave SIGNOFF PASS.

Run time
--------

The metal ECO's stages (edit, held route with splice and read-back, final
views) took 1.5 minutes on 8 threads. A rebuild through the release 1.1 flow and the
release 1.2 change takes 4.8 and 3.6 minutes.
