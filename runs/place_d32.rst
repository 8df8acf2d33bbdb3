place-d32: first placement
==========================

The first full synthesis at a GHASH digit of 32 gave 47,604 cells and 9,112
flops, and 53,943 instances after placement with scan, port buffers and taps.
The 16-bit digit gave 44,128 cells and 50,035 placed instances, and the 64-bit
digit 54,472 and 60,998. We set the digit to 16, the width nearest the
planned 49,000 instances. At 16 the GHASH block still takes a 128-bit block
in 8 cycles, faster than AES's 10.

Placed on ideal clocks at SS with 5% OCV and the uncertainties:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - +17.8
     - +11.3
   * - shift
     - +280.2
     - -11.7
   * - capture
     - +2,236.5
     - +11.3

The worst func path was the GHASH digit loop, and the shift hold misses were
neighbouring scan paths, left to hold repair after the clock tree.
