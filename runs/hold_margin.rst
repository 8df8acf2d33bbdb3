Hold margin and the shift data checks
=====================================

Release 1.0 repaired hold three times with a 10 ps margin. For release 1.1
we measured how far the flow's timer differs from sign-off on one routed
layout, fixed the two causes of the larger differences, and set the margin
from what was left.

Flow timer against sign-off
---------------------------

``make timer-difference`` times the final layout as the ECO stage does
(every mode at SS and FF in one session, the flow's own extraction) and
compares each endpoint's hold slack with a sign-off run on the same layout.
The figures are flow minus sign-off, in ps, over the endpoints within 30 ps
of a hold miss in sign-off.

.. list-table::
   :header-rows: 1

   * - Layout and session
     - func FF, largest
     - func FF, 99th percentile
     - shift FF, largest
     - largest anywhere
   * - release 1.0, constraints read before the parasitics, both corners in
       one mode (the flow of release 1.0)
     - 7.99
     - 5.99
     - 3.77
     - 7.99
   * - release 1.0, FF read first into a mode of its own, still before the
       parasitics
     - 9.13
     - 7.13
     - 3.77
     - 9.13
   * - release 1.0, parasitics read first, FF first (the flow of release 1.1)
     - 4.13
     - 2.26
     - 3.77
     - 4.13
   * - h1, the flow of release 1.1, against its own sign-off run
     - 3.76
     - 2.18
     - 3.76
     - 3.76

The large differences were all at input-port registers. The port budgets
take their reference register, the one nearest the mean clock arrival, when
the constraints are read. In the flow that was before any parasitics, so at
FF the flow counted from a register 7.2 ps later than sign-off's
(``frm_data[21]``: 36.79 ps of hold slack in the flow, 29.57 ps in
sign-off). With the parasitics read first the flow took sign-off's register
and slack exactly. The largest remaining difference is at a table macro
input, and only 14 of 10,856 endpoints differ by over 3 ps, so the margin is
5 ps.

Shift data checks
-----------------

A probe of the release 1.0 layout in shift at FF found all 9,239 scan flops
with ``SE`` at 1 under the case, and still 495 data-pin hold ends under 30 ps.
The SDFH cell's data checks conditioned on ``!SE`` were disabled by the case,
but each cell also has a data check with no condition. With that check
disabled on every scan flop, the data-pin ends under 30 ps fell to 6, the
phase flops and lockup latches, which are not scan flops.

The flow check that proves the case was run once with ``scan_en`` cased to 0
in a copy of the shift constraints, and failed as it should::

    CHECK shift deselected_data FAIL 9239 flops with the data check disabled, 9239 without scan select at 1 ...

Sign-off on h1 (``--only slack,clocks,electrical,sdc,constrained,exceptions``)
passed every item. Its exceptions check notes that paths through the arcs
disabled in the shift constraints are not timed. Its constraint audit of
shift at SS took 30 minutes, against 12 for release 1.0.
