Alcor-DSTX integration notes
============================

Alcor-DSTX is one port slice of the OLT line card. The chip holds eight
identical copies of the flat hard block ``alcor_dstx``, stacked in one column.
Each slice has its own frame input on the west edge, line output on the east
edge, and AHB-Lite slave, test ports and core clock on the north edge. The
traffic manager's 576-bit bus enters the top slice at its north edge and is
passed from the south edge of every slice to the north edge of the next.

These notes give what the chip needs to place, power and connect the slices.
Ports and registers are specified in doc/interface.rst and the implementation
in doc/plan.rst.

Outline
-------

The die is a rectangle of 162.00 x 150.12 um, and core and die are the same
box. The height is 556 rows of 0.27 um. The width follows from the cell and
macro area at 53% utilization with the 16-bit GHASH digit, rounded to 3,000
sites of 0.054 um, and the derivation is in flow/settings.tcl.

Slice pitch and channel
-----------------------

Slices can't abut (design review R6). The AHB, test and core clock pins sit
on the north edge and signals may use only M1 to M7, so the slice above would
bury them. The slices therefore stack with a routing channel between them.

The pitch is set by the bumps (design review R5). The requirements place VDD
and VSS bumps in a checkerboard at a 50 um pitch, and the slice is signed off
with a VDD bump at its origin. A
shift of an even number of bump pitches keeps that phase, an odd number swaps
VDD and VSS, and any other shift shows each slice the bumps at a different
offset. We take the smallest multiple of 50 um that holds the die height.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Die height
     - 150.12 um
     - 556 rows of 0.27 um
   * - Slice pitch
     - 200 um
     - smallest multiple of the 50 um bump pitch above 150.12 um
   * - Channel
     - 49.88 um
     - 200 - 150.12
   * - Column of eight
     - 1,550.12 um
     - 7 x 200 + 150.12

With an even number of bump pitches, every slice sees the checkerboard as the
one that was signed off.

The channel above a slice carries the 157 north pins of that slice other than
the bus (89 AHB pins with ``clk_ahb`` and ``rst_ahb_n``, 66 test pins, and
``clk_core`` with ``rst_core_n``). It has room for 1,039 horizontal wires on
M4 and 779 on M6. The bus crosses it on M5, using every sixth M5 track, and
the other M5 tracks and all of M7 are left for the drops to the pins.

Pins
----

Pin shapes are 0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7 and
0.070 x 0.032 um on M6, each touching its edge. Positions are pin centres in
um from the die origin, as placed in the final layout of run signoff-full2.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``pass_in[575:0]``
     - north
     - M5
     - x from 0.780 (bit 0) to 161.772 (bit 575), about 0.28 apart
   * - ``pass_out[575:0]``
     - south
     - M5
     - at the x of the same ``pass_in`` bit
   * - ``clk_core``, ``rst_core_n``
     - north
     - M7
     - x 80.976 and 81.616, the middle of the edge
   * - ``ahb_*``, ``clk_ahb``, ``rst_ahb_n``
     - north
     - M7
     - x 94.288 to 136.912, above the table macros, in no bit order
   * - ``test_mode``, ``scan_en``
     - north
     - M7
     - x 139.024 and 115.216
   * - ``scan_in``, ``scan_out``
     - north
     - M7
     - 16 pins above each quarter of the width, 0.64 apart, ``scan_in[8g+c]``
       followed by ``scan_out[8g+c]``
   * - ``frm_*``
     - west
     - M6
     - y 33.680 to 116.624 in name order, about 0.88 apart
   * - ``tx_data[63:0]``
     - east
     - M6
     - y 46.864 to 69.520, in no bit order
   * - ``rst_line_n``, ``clk_line``
     - east
     - M6
     - y 42.640 and 129.424
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - straps, see Power

The scan pins of the four groups start at x 15.120, 55.952, 96.144 and 136.656.
The AHB and ``tx_data`` pins keep the order in which the pin placer left them,
so the chip must route them by the pin order files and not by bit number.

Pin order files
~~~~~~~~~~~~~~~

``make pin-order`` reads the placed layout and writes one file an edge into
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Edge
     - Read by
   * - ``pin_order_north.txt``
     - north, pins from west to east
     - the slice above, and the chip's routing of the channel above
   * - ``pin_order_south.txt``
     - south, pins from west to east
     - the slice below
   * - ``pin_order_east.txt``
     - east, pins from south to north
     - the SerDes side
   * - ``pin_order_west.txt``
     - west, pins from south to north
     - the queue manager side

Each line holds the position in the order, the pin, its direction, edge,
layer and the x or y of its centre in um. The script checks the layout
against the ports of ``rtl/alcor_dstx.sv``. It writes no file, and removes
older ones, when it finds any of these:

- a port without a pin, a pin without a port, or a pin whose direction
  differs from the port
- a pin that is unplaced, off the die edge, in a corner or on two layers
- two pins that overlap on one layer
- a ``pass_out`` bit that is not on the south edge at the x, layer and width
  of its ``pass_in`` bit on the north edge

Passing bus
-----------

``pass_out[i]`` lies at the x of ``pass_in[i]``, on the same layer and with
the same pin width. The chip joins the slices with one straight M5 wire a bit,
49.88 um long, from ``pass_out[i]`` of the slice above to ``pass_in[i]`` of
the slice below, with no buffer in the channel. Bit 0 is the westmost. At a
narrower die the step between bits shrinks, but the two edges keep the same x.

Each slice registers the bus at both edges, so a value leaves ``pass_out`` two
``clk_core`` cycles after it reached ``pass_in``. Slice *n*, counted from 1 at
the top, sees a value 2(*n* - 1) cycles after the top slice, and the bottom
slice passes it on 16 cycles after the top slice took it. The bottom slice's
``pass_out`` is timed like the others and may be left open.

The timing across the channel follows from the budgets below. Of the
862.22 ps of a core cycle after setup uncertainty, the slice above uses 417 ps
from its clock to ``pass_out`` and the slice below 382 ps from ``pass_in`` to
its register. That leaves 63 ps for the channel. From the platform's M5 values
(19.3 ohm/um and 0.172 fF/um) the wire is 963 ohm and 8.6 fF, about 4 ps on
its own. The rest, about 59 ps, must hold the skew between the register
clocks of neighbouring slices and the extra delay of driving the wire.

Hold across the channel has no margin of its own, because both minimum
delays are 0. The slice below may be clocked later than the slice above only
by less than the shortest delay from the clock to ``pass_out`` of the slice
above, which is read from its timing view.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other. The chip
balances ``clk_core`` between neighbouring slices as above. Port budgets count
from the mean arrival of the clock at the slice's registers, and the chip must
allow for the insertion delay inside the slice that the timing views give.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Scan capture
   * - ``clk_core``
     - 1.125 GHz
     - 800 MHz test clock
     - 200 MHz
   * - ``clk_line``
     - 161.13 MHz from the SerDes
     - stopped low
     - 200 MHz
   * - ``clk_ahb``
     - 750 MHz
     - stopped low
     - 200 MHz

The resets are active low. ``rst_core_n`` and ``rst_line_n`` may be asserted
at any time and are released synchronously inside the slice. ``rst_ahb_n`` is
an AHB input sampled on ``clk_ahb`` with the AHB budget. Each reset must be
held for its minimum length from the interface specification.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Kind
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (56.9 ns)
     - asynchronous assertion
   * - ``rst_line_n``
     - 8 ``clk_line`` cycles (49.6 ns)
     - asynchronous assertion
   * - ``rst_ahb_n``
     - 2 ``clk_ahb`` cycles (2.67 ns)
     - synchronous to ``clk_ahb``

Each reset may be used alone, and the other domains of the slice stay
consistent. After ``rst_core_n`` rises the slice clears its association table
for 256 core cycles and holds ``frm_ready`` at 0 until then.
STATUS.CORE_READY shows the end of that sweep. In scan shift every reset is
held high.

Port budgets
------------

Functional mode, with the budgets counted from the mean clock arrival at the
registers. Every minimum input and output delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside the slice
   * - ``frm_*`` inputs
     - ``clk_core``
     - 355 ps
     -
     - 507 ps
   * - ``frm_ready``
     - ``clk_core``
     -
     - 445 ps, assumed
     - 417 ps
   * - ``pass_in``
     - ``clk_core``
     - 480 ps
     -
     - 382 ps
   * - ``pass_out``
     - ``clk_core``
     -
     - 445 ps
     - 417 ps
   * - ``ahb_*`` inputs, ``rst_ahb_n``
     - ``clk_ahb``
     - 600 ps
     -
     - 693 ps
   * - ``ahb_*`` outputs
     - ``clk_ahb``
     -
     - 600 ps
     - 693 ps
   * - ``tx_data``
     - ``clk_line``
     -
     - 2.8 ns
     - 3.22 ns
   * - ``scan_out``
     - ``clk_core``
     -
     - 445 ps
     - 417 ps

The requirements give ``frm_ready`` no budget. We assume the 445 ps of
``pass_out``, which the wire to the queue manager and its setup must fit in.
The views assume a BUFx4_ASAP7_75t_L driving every input and 2 fF on every
output.

Power
-----

The slice's supply pins are M9 straps 0.48 um wide that run north to south
over the whole height, VDD and VSS alternating every 0.52 um, over an M8 mesh.
M8 and M9 carry only power. The chip routes no signal over a slice.

Bumps lie at x and y of 0, 50, 100 and 150 um from the slice origin, 16 on the
die, with VDD where the two indices add up to an even number (VDD at the
origin). The rows at y = 0 and the column at x = 0 lie on the die edges. The
channel holds no bump row, since the next row, at 200 um, is the south edge of
the slice above. Each bump must join only the straps of its own net. Sign-off
feeds each rail at the point of its strap nearest each bump centre, as an
ideal source.

- The origin of every slice sits on a VDD bump. A column placed one bump pitch
  off in x puts it on a VSS bump and swaps the rails.
- The peak functional power is budgeted at 80 mW a slice at TT (60 to 90 mW
  estimated, of which the macros take 16.8 mW), or about 114 mA at 0.7 V over
  the eight VDD bumps.
- The slice's limit is 3% per rail at 1.25 times that peak, from the ideal
  sources above. The drop in the bumps, the package and the chip's own grid
  adds to it, and the chip's budget must leave that share to the slice.

Test mode control
-----------------

``test_mode`` and ``scan_en`` are static. The tester stops ``clk_core`` low
before it changes ``scan_en``, since the clock multiplexers at the tree roots
switch when it changes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Other inputs
   * - Functional
     - 0
     - 0
     - ``scan_in`` at 0
   * - Scan shift
     - 1
     - 1
     - functional inputs steady, resets high, ``clk_line`` and ``clk_ahb`` low
   * - Scan capture
     - 1
     - 0
     - ``scan_in`` at 0

In shift the test clock on ``clk_core`` drives four shift clocks of 200 MHz,
each a quarter period after the one before. Chain *c* of group *g* runs from
``scan_in[8g+c]`` to ``scan_out[8g+c]``, and both are timed against
``clk_shift<g>`` with 1.25 ns outside the slice. In capture every data port
has 1 ns outside the slice against its own 200 MHz clock.

A slice has 32 chains of 284 or 285 flops today, so one load takes 285 shift
cycles, 1.43 us. The scan flops have an inverting output only, so chains
invert. ``make place`` writes the order of every chain to
``build/place/scan_chains.tsv``. How the chip reaches the 256 chains of the
eight slices is the chip's choice.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff``
     - Contents
     - make target
     - Checked by ``handoff-check``
   * - GDS
     - ``alcor_dstx.gds``
     - merged layout, top cell ``alcor_dstx``
     - ``handoff``, a copy of what ``gds`` writes
     - present
   * - LEF
     - ``alcor_dstx.lef``
     - outline, signal pins, obstructions over the whole die on M1 to M9,
       ``VDD`` and ``VSS`` on the M9 straps, the M8 mesh and the rails below
     - ``handoff``
     - size and every pin (name, direction, layer, shape) against the final
       DEF
   * - Liberty
     - ``alcor_dstx_<mode>_<corner>.lib``
     - one cell for each of func, shift and capture at SS, TT and FF, each
       written in a session of its own with only that corner's libraries,
       from the constraints without the input driving cells
     - ``handoff``
     - read alone in OpenSTA at its corner, with every port of the netlist
       in its direction and at least one clock pin
   * - Netlist
     - ``alcor_dstx.v``
     - final netlist with scan, without fill and taps
     - ``handoff``, a copy of what ``finish`` writes
     - linked at every corner by the other checks
   * - SPEF
     - ``alcor_dstx_<corner>.spef``
     - extracted parasitics of the final layout, one file a corner
     - ``handoff``
     - present
   * - SDC
     - ``alcor_dstx_<mode>.sdc``
     - the committed constraints of a mode in one file, with every port
       budget against the register clock pin that the mean arrival picks on
       the final tree, and the input drivers without a library name
     - ``handoff``
     - read on the handed-off netlist at SS, TT and FF without a warning
   * - Pin order
     - ``pin_order_*.txt``
     - the pin order of each edge
     - ``handoff``, which runs ``pin-order`` on the final DEF
     - the checks of ``pin-order``

The timing views must be written without the input driving cells, because
these add the clock port's driver to every arc and would show the chip better
hold than the flat layout has. The SDC sources read a timing helper of the
sign-off setup at run time, and the chip needs a written copy in which the
clock arrivals are resolved.

Not done yet
------------

- The platform's extraction rules hold one process corner, so the three
  SPEF files carry the same parasitics, and every Liberty view is built on
  them.
- The Liberty views leave out the path exceptions that name ``-to`` or
  ``-through``. In func and capture these are the bounds on the clock domain
  crossings, which no port path passes. In shift the functional outputs keep
  arcs from ``clk_core`` that ``alcor_dstx_shift.sdc`` declares false, so the
  chip must apply that file's false paths when it times shift.
- The LEF keeps the layout's shapes where they reach past the outline, by up
  to 0.023 um.
- ``make pin-order`` alone still reads the placed layout. ``make handoff``
  writes the files from the final DEF.
- The insertion delay of ``clk_core`` and the shortest delay from the clock to
  ``pass_out`` are unknown until the clock trees are built, so the skew and
  hold budget of the channel can't be checked yet.
- The outputs are constrained with 2 fF, but a ``pass_out`` bit drives about
  8.6 fF of channel wire, and the chip's wires to the other pins are longer
  still.
- The peak power of 80 mW is a budget. Neither the power nor the drop has been
  measured, and the swapped VDD and VSS phase has not been analysed.
- The width will change if the GHASH digit changes, and the positions above
  move with it. The pitch and channel stay.
