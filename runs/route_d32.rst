route-d32: first routed layout
==============================

The back-end stages ran from placement to GDS in about six minutes on 8
threads, at a digit of 32 on the 167.40 x 150.12 um die.

.. list-table::
   :header-rows: 1

   * - Stage
     - Func SS setup
     - Func SS hold
     - Func FF hold
     - Capture FF hold
   * - after the tree, repaired
     - +12.7
     - -2.7
     - -10.4
     - -10.4
   * - global route, repaired
     - +12.9
     - -66.1
     - -55.4
     - -43.1
   * - final, extracted
     - +25.9
     - -62.1
     - -51.4
     - -39.7

Causes:

- Hold on about 677 ``pass_in`` endpoints: the north bus registers at the
  east end were clocked about 40 ps after the mean on an 11-level core tree
  of about 350 ps latency, and hold repair stopped.
- 38 router violations: the stacked table macros touched at y = 42 and 84, so
  the wire into the top pin of a lower macro crowded the macro above, and
  north and east pins sat too close to the supply straps.
- The macro clock lead came to -20 to +69 ps at SS against the 80 ps planned,
  and 7,273 hold buffers took utilization from 55% to 58%.

The next run moved the root multiplexers under the ``clk_core`` pin, built
the tree from BUFx12f with a 20 ps skew bound, opened 0.81 um between table
macros, kept pins 0.2 um from straps, and hung the macros on their roots
through a driver pair held to M5 to M7.
