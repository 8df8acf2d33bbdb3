route-d16: routed layout at a 16-bit GHASH digit
================================================

Built by ``make picture`` from commit 088afc1 with the RTL of b93abc4, on a
162.00 x 150.12 um die, in about five minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Func SS setup
     - Func FF hold
     - Shift FF hold
     - Capture FF hold
   * - global route
     - +28.8
     - +2.5
     - +1.1
     - +2.5
   * - final, extracted
     - +48.7
     - +10.1
     - +10.1
     - +10.1

The router left no violation, and global routing left one track over on one
gcell edge at the south-west corner of the table field, where ``pass_out``
bits leave under the field on M6. The mean core latency fell from about 311
to 264 ps at SS.

Still open: the table macros lead the flops that drive them by 24 to 55 ps
at SS and 3.5 to 31 ps at FF, short of the 45 ps planned at FF, so their hold
rests on delay cells; 5,945 hold cells remain, against 7,273 before.
