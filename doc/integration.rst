Alcor-DSTX integration notes
============================

Alcor-DSTX is one port slice of the OLT line card. The chip holds eight
identical copies of the flat hard block ``alcor_dstx``, stacked in one column,
or of its narrow derivative ``alcor_dstx_narrow`` where the slice column is
at most 137 um wide.
Each slice has its own frame input on the west edge, line output on the east
edge, and AHB-Lite slave, test ports and core clock on the north edge. The
traffic manager's 576-bit bus enters the top slice at its north edge and is
passed from the south edge of every slice to the north edge of the next.

These notes give what the chip needs to place, power, connect and test the
eight slices and to sign them off together. Ports and registers are specified
in the interface specification and the implementation in the plan.

Release 2.3
-----------

Release 2.3 mends three faults at the ports and lays out both slices again
from the mended netlist, with the same outlines, pins, pin order, bumps,
clocks, modes, port budgets and scan protocol. What the chip sees changes
only in function, as the interface specification now states:

- The seventh preamble byte is the CRC-8 sent crc[7] first, so an ONU that
  checks the preamble as IEEE 802.3 defines it accepts the frames (LLID
  0x0000 gives 0x07).
- A frame counts in CNT_SENT once its last word has left on ``tx_data``.
  Every frame that a line reset cuts, in the framer or in the line path,
  counts once in CNT_LINE and sets DROP_LINE.
- While ``rst_line_n`` is held, the framer starts no frame and commands,
  ZEROIZE among them, run as usual, so a SerDes without link holds up no
  command.

The figures in these notes are those of the release 2.3 layouts.

Narrow slice (release 2.2)
--------------------------

Release 2.2 adds a derivative of the release 2.1 block for line card chips
whose slice columns are at most 137 um wide. It holds the same netlist, so
its ports, registers, functions, clocks, modes, port budgets, scan protocol
and test control are release 2.1's, and everything in these notes holds for
it unless this section says otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Standard slice
     - Narrow slice
   * - Cell name in every hand-off view
     - ``alcor_dstx``
     - ``alcor_dstx_narrow``
   * - Die
     - 162.00 x 150.12 um
     - 136.89 x 177.66 um (2,535 sites, 658 rows)
   * - Slice pitch in the column; channel
     - 200 um; 49.88 um
     - 200 um; 22.34 um
   * - Bumps on the die
     - 16, VDD at the slice origin
     - 12, VDD at (18.45, 13.83) um from the slice origin
   * - Hand-off folder
     - ``build/handoff``
     - ``build/narrow/handoff``

Cell name. The derivative's views name their cell ``alcor_dstx_narrow``:
the GDS top cell, the LEF macro, the netlist module, the Liberty cell and
library names and the SPEF design. Its outline, pins and timing differ from
the standard slice's, and a library that holds both must not let one
abstract stand for the other. The chip instantiates ``alcor_dstx_narrow``
with the ports of ``alcor_dstx``.

Bumps. The column must be placed so that every slice sees a VDD bump at
(18.45, 13.83) um from its origin, with VDD and VSS alternating every 50 um
as on the standard slice: three columns by four rows of bumps fall on the
die, six of each net, and the array is centred on the die. The 200 um slice
pitch keeps that phase for every slice of a column. A chip with several
columns must set their x pitch to a multiple of 100 um with the same
offset; any other offset needs an IR run of its own, since the sign-off
configurations feed the rails at those points
(``signoff/alcor_dstx_narrow.sources.toml``).

Pins. The sides of every port are the standard slice's. The passing bus
keeps ``pass_out[i]`` at the x of ``pass_in[i]`` on M5, at three-track
spacing between the straps, and the line, AHB and test pins keep the
standard slice's order along each edge at places scaled to the narrow
outline. ``build/narrow/handoff/pin_order_*.txt`` give them for each edge
and both neighbours.

Passing bus. The chip joins the slices with one straight M5 wire a bit,
22.34 um long, from ``pass_out[i]`` of the slice above to ``pass_in[i]`` of
the slice below, with no buffer in the channel.

The window across the channel comes from the narrow slice's functional
views as for the standard slice (``make pass-window DESIGN=narrow``), with
5.9 fF of wire and pin on each ``pass_out`` bit. The edge at the pin of the
slice below may come up to 74.3 ps after the edge at the pin of the slice
above (FF, both grades), and up to 330.0 ps (1.25 GHz) or 416.2 ps
(1.125 GHz) before it (SS), against 90.9, 198.3 and 284.5 ps on the
standard slice.

Clocks. The mean arrival of ``clk_core`` at the registers is 315 ps at SS,
236 ps at TT and 192 ps at FF, and the port skew at SS is 31.0 ps against
40 ps at 1.25 GHz, with a ``pass_in`` register 31.0 ps ahead of the mean.
The views carry these latencies.

Power and drop. The narrow slice draws what the standard slice draws, and
drops about as much with 12 bumps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrow, 1.25 GHz
     - Narrow, 1.125 GHz
     - Standard, 1.25 GHz
     - Standard, 1.125 GHz
   * - Power at the workload (sign-off, TT)
     - 41.02 mW
     - 37.36 mW
     - 41.44 mW
     - 37.73 mW
   * - of which macros
     - 18.67 mW
     - 16.81 mW
     - 18.67 mW
     - 16.81 mW
   * - Drop at the workload (sign-off, worst rail, limit 2.4%)
     - 13.07 mV (1.87%)
     - 11.85 mV (1.69%)
     - 12.90 mV (1.84%)
     - 11.70 mV (1.67%)
   * - Drop at 1.25 times the workload, both bump phases (own check, limit
       3%)
     - 15.43 mV (2.20%)
     - 14.03 mV (2.00%)
     - 15.48 mV (2.21%)
     - 14.03 mV (2.00%)
   * - Drop at shift activity, both bump phases (own check)
     - 5.78 mV (0.83%)
     - 5.37 mV (0.77%)
     - 6.20 mV (0.89%)
     - 5.72 mV (0.82%)

The worst functional drop lies along the north edge, at the ``clk_core``
root and the north bus registers, and the shift drop over the table macros.
The chip's own drop to the bump points adds to these, as on the standard
slice (Drop budget).

Hold at hand-off. The narrow slice's own hold reports read +18.6 ps at SS
and +4.0 ps at FF in the functional and capture views (``pass_out`` bits),
and +19.1 ps and +5.2 ps in shift. Each scan input carries four delay cells
beside its first register, because the handed-off shift constraints time
each group's scan inputs against one register clock pin rather than the
group's mean.

Scan. 32 chains of 292 or 293 flops in four groups with two lockup latches,
as on the standard slice; the chain order is
``build/narrow/handoff/scan_chains.tsv``.

Views. ``make handoff DESIGN=narrow`` writes every view of the list in
Hand-off views into ``build/narrow/handoff``, named ``alcor_dstx_narrow``
where the standard slice's are named ``alcor_dstx``, and checks them in the
same way.

Release 2.1
-----------

Release 2.1 is a new full-layer layout with release 2.0's function. It gates
the clocks of the register banks that load rarely, so that the 1.25 GHz
grade draws 41.45 mW at the workload instead of 53.49 mW; the same GDS still
serves both grades. At the boundary:

- Nothing changes at the pins. Outline, macros, bump array, the pin order of
  every edge and for both neighbours, the port budgets and the registers are
  release 2.0's (the interface specification, Test).
- Power and drop fall in both grades; see Power and Drop budget.
- The clock insertion delay of ``clk_core`` grows by a gate stage on most
  branches, and the views carry it; see Clocks and resets. The port
  registers stay within the port skew that sign-off allows.
- Scan is unchanged for the tester: 32 chains of 292 to 293 flops with 2
  lockup latches, four groups, the same protocol. Every clock gate opens in
  shift, because its test enable is ``scan_en``. The chain order file is new.
- The hand-off views, hold reports and IR reports of both grades are new, and
  the window of the passing bus across the channel now comes from the views
  by ``make pass-window``; see Passing bus.

Release 2.0
-----------

Release 2.0 is a new full-layer layout of the block with release 1.3's
function, and the block's 1.25 GHz speed grade. The same GDS serves both
grades: the chip may clock ``clk_core`` at 1.25 GHz or at 1.125 GHz, and each
grade has its own constraints and timing views. At the boundary:

- Nothing changes at the pins. The outline, the macros, the bump array and
  the pin order of every edge and for both neighbours equal release 1.3's.
  The pin centres are those of release 1.3; the 157 line, AHB and test pins
  are drawn 70 nm long across the edge, 1 nm more than in release 1.3.
- The neighbours' port delays are those of 1.125 GHz in both grades (see
  Port budgets): the faster clock takes its time from inside the slice, not
  from the queue manager, the traffic manager or the slice above.
- The hand-off holds the functional constraints, timing models and hold
  reports of each grade (``alcor_dstx_func_1250``, ``alcor_dstx_func_1125``)
  beside those of shift and capture, which both grades share, and IR
  reports for each grade.
- Power and IR differ by grade; see Power.
- The chains are new: 32 chains of 292 to 293 flops with 2 lockup latches.
  A load takes 293 shift cycles. The chain order file comes from the new
  scan step.
- The spare field is that of release 1.3 in mix, lattice and naming, placed
  anew before the clock trees; every spare is free.

Spare field
~~~~~~~~~~~

The base layers carry 44 spare modules, one at each point of a 20 um lattice
from (10, 10) um that has rows under it, so none lies over a macro or in the
channels between the table's columns or the frame buffers. Each module holds
INVx1, BUFx2, HB4xp67, NAND2x1, NOR2x1, AND2x2, AO22x1, AOI22x1, OAI22x1, two
AND4x1, XOR2x1, SDFHx1, TIEHIx1 and TIELOx1, all LVT, named
``spare_x<C>_y<R>_<function>`` with the lattice column and row (x = 10 + 20 C,
y = 10 + 20 R um). The placement stage puts them in before the clock trees,
and every standard-cell site lies within 23.2 um of a free spare of each
function.

To use a spare in a later metal-only change:

- Take a spare whose inputs are all on its module's tie nets
  (``spare_x<C>_y<R>_high`` and ``_low``) and whose output is open, move the
  inputs that it needs off the tie, and leave the rest tied. An AND4 with two
  inputs tied serves as an AND2, an AO22 with an inverter on the select as a
  mux, and an OAI22 with one input of each pair tied low as a NAND2.
- Write the edit as a script on the final database and route only the
  changed nets with every other net held, as release 1.3's metal ECO did
  (commit c38eae8).
- The spare flop has every input, its clock among them, on the tie-low net,
  and stands outside every tree and chain. Using it means a clock leaf and a
  chain position, so such a change is not metal-only with the clock tree kept.
- The field adds 660 cells (1.26% of the instances) and about 0.7 uW of
  leakage at TT.

Release 1.3
-----------

Release 1.3 was the release 1.2 layout with a field of spare cells in its base
layers, and one metal-only change made with them: a core threshold of 0 now
turns the packet number threshold event off (interface specification,
Packet number threshold, Threshold 0 turns the event off). At the boundary:

- Nothing changes at the pins. Outline, pins, their shapes and their order
  are those of release 1.2, which both sign-off configurations hold in their
  [frozen] tables, and the LEF and pin order files are written again from the
  metal ECO's final DEF and checked against it.
- Software sees one new rule: PN_THRESHOLD = 0, taken with CONFIG, sets no
  EVENTS bit 8. No address, field or reset value changes.
- The timing views, SPEF, SDC, hold and IR reports are made again from the
  metal ECO's final layout, with the same 1,470 ports and clocks.
- The chains and their order file are those of release 1.2.

Release 1.2
-----------

Release 1.2 is the release 1.1 layout with a functional ECO, the packet
number threshold event (interface specification, Packet number threshold).
At the boundary:

- Nothing changes at the pins. The outline, the pins, their shapes and their
  order on each edge are those of release 1.1, which the change's sign-off
  holds in its [frozen] table, and the LEF and pin order files are written
  again from the change's final DEF and checked against it.
- Software sees two new registers, PN_THRESHOLD (0x034) and PN_INDEX (0x038),
  and bit 8 of EVENTS and IRQ_EN. ``ahb_irq`` can now rise for bit 8.
- The timing views, SPEF, SDC, hold reports and IR reports are made again
  from the change's final layout, with the same 1,470 ports and the same
  clocks. Hold at FF in the hand-off reports is +5.3 ps in func and capture
  (+8.2 ps in release 1.1), and the drop at 1.25 times the workload is
  16.03 mV (15.86 mV).
- The chains of groups 1 and 2 are longer: 288 to 302 flops, with three more
  lockup latches where group-2 chains enter the AHB tree. A load now takes
  302 shift cycles. The chain order file comes from the change's scan step.

Outline
-------

The die is a rectangle of 162.00 x 150.12 um (24,319 um2, aspect 1.08), and
core and die are the same box. The height is 556 rows of 0.27 um. The width
is 3,000 sites of 0.054 um, which the cell and macro area of the first
synthesis with the 16-bit GHASH digit gave at 53% utilization. The netlist
has grown a little since, so the starting utilization is 53.3%. The outline
was fixed at RTL freeze and will not change.

Slice pitch and channel
-----------------------

Slices can't abut (design review R6). The AHB, test and core clock pins sit
on the north edge and signals may use only M1 to M7, so the slice above would
bury them. The slices therefore stack with a routing channel between them.

The pitch is set by the bumps (design review R5). The requirements place VDD
and VSS bumps in a checkerboard at a 50 um pitch, and the slice is signed off
with a VDD bump at its origin. A shift of an even number of bump pitches
keeps that phase, an odd number swaps VDD and VSS, and any other shift shows
each slice the bumps at a different offset. We take the smallest multiple of
50 um that holds the die height.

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
M4 and 779 on M6. The bus crosses it on M5, on every fourth or fifth M5
track of the windows between the straps, and the other M5 tracks and all of
M7 are left for the drops to the pins.

Pins
----

Pin shapes are 0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7 and
0.070 x 0.032 um on M6, each touching its edge. Positions are pin centres in
um from the die origin, as placed in the release 1.1 layout.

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
     - x 94.288 to 136.336, above the table macros, in no bit order
   * - ``test_mode``, ``scan_en``
     - north
     - M7
     - x 135.568 and 60.304
   * - ``scan_in``, ``scan_out``
     - north
     - M7
     - 16 pins above each quarter of the width, ``scan_in[8g+c]`` followed
       by ``scan_out[8g+c]`` for *c* from 0 to 7
   * - ``frm_*``
     - west
     - M6
     - y 33.680 to 116.624 in name order, about 0.88 apart
   * - ``tx_data[63:0]``
     - east
     - M6
     - y 80.656 to 101.968, in no bit order
   * - ``rst_line_n``, ``clk_line``
     - east
     - M6
     - y 110.608 and 134.992
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - straps, see Power

The scan pins of the four groups start at x 15.120, 55.952, 96.144 and 136.656.
The AHB and ``tx_data`` pins keep the order in which the pin placer left them,
so the chip must route them by the pin order files and not by bit number.

Pin order files
~~~~~~~~~~~~~~~

``make handoff`` reads the final layout and writes six files into
``build/handoff``, one for each edge in the slice's own frame and one for each
neighbour in that neighbour's frame:

.. list-table::
   :header-rows: 1

   * - File
     - Pins
     - Read by
   * - ``pin_order_north.txt``
     - north edge, from west to east
     - the chip's routing of the channel above
   * - ``pin_order_south.txt``
     - south edge, from west to east
     - the chip's routing of the channel below
   * - ``pin_order_east.txt``
     - east edge, from south to north
     - the SerDes side
   * - ``pin_order_west.txt``
     - west edge, from south to north
     - the queue manager side
   * - ``pin_order_slice_above.txt``
     - north edge, from west to east, as the slice above reads it
     - the slice above
   * - ``pin_order_slice_below.txt``
     - south edge, from west to east, as the slice below reads it
     - the slice below

Each line of an edge file holds the position in the order, the pin, its
direction, edge, layer and the x or y of its centre in um from the die
origin. The two neighbour files give x from the neighbour's origin, which is
the same x because every slice has the same orientation, and name the edge
that faces ours (south for the slice above, north for the slice below). Their
header gives the y of our edge in the neighbour's frame (-49.88 um for the
slice above, 200.00 um for the slice below). A last column names the pin of
the neighbour at the same x, ``pass_out[i]`` of the slice above for our
``pass_in[i]`` and ``pass_in[i]`` of the slice below for our ``pass_out[i]``.
The other north pins have no partner and show ``-``.

The script checks the layout against the ports of ``rtl/alcor_dstx.sv``. It
writes no file, and removes older ones, when it finds any of these:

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
the slice below, with no buffer in the channel. Bit 0 is the westmost.

Each slice registers the bus at both edges, so a value leaves ``pass_out`` two
``clk_core`` cycles after it reached ``pass_in``. Slice *n*, counted from 1 at
the top, sees a value 2(*n* - 1) cycles after the top slice, and the bottom
slice passes it on 16 cycles after the top slice took it. The bottom slice's
``pass_out`` is timed like the others and may be left open.

The timing across the channel follows from the budgets below. At 1.125 GHz,
of the 862.22 ps of a core cycle after setup uncertainty, the slice above
uses 417 ps from its clock to ``pass_out`` and the slice below 382 ps from
``pass_in`` to its register, which leaves 63 ps for the channel. At 1.25 GHz
the cycle is 776 ps after uncertainty and the slices use 331 and 296 ps, so
the channel keeps 149 ps, because the port delays did not shrink with the
period. From the platform's M5 values (19.3 ohm/um and 0.172 fF/um) the wire
is 963 ohm and 8.6 fF, about 4 ps on its own. The rest must hold the skew
between the register clocks of neighbouring slices and the extra delay of
driving the wire.

Hold across the channel has no margin of its own, because both minimum
delays are 0. The slice below may be clocked later than the slice above only
by less than the shortest delay from the clock to ``pass_out`` of the slice
above, beyond the hold time of ``pass_in`` of the slice below, both read from
the timing views.

``make pass-window`` reads that window from the functional timing views of
each grade (``scripts/pass_window.py``, report ``pass_window.rpt`` in the
hand-off folder). It interpolates the views' arcs at the ``clk_core`` pin for
a clock slew of 20 ps and loads each ``pass_out`` bit, beyond the port's
own capacitance, with the channel's M5 wire and the largest ``pass_in`` pin
of the view (10.6 fF across the 49.88 um channel). It takes the data slew at
``pass_in`` as the slew that the view gives at ``pass_out`` for that load,
and adds the Elmore delay of the wire into the largest ``pass_in`` pin at SS.
It is no timing run, and the chip's own timing of the channel decides. On
the views of the standard slice (release 2.3):

- At FF the least delay from the clock to any ``pass_out`` bit is 243.7 ps
  and the largest hold time of any ``pass_in`` bit is 144.8 ps, so every
  bit leaves at least 98.9 ps later than it must be held. With the 8 ps hold
  uncertainty, the edge at the pin of the slice below may come up to 90.9 ps
  after the edge at the pin of the slice above, in both grades.
- At SS the slowest ``pass_out`` bit (600.8 ps) and the largest ``pass_in``
  setup time (-29.0 ps) need 571.8 ps from the pin of the slice above to the
  setup of the slice below, plus the wire. The edge at the pin of the slice
  below may come up to 198.3 ps before the edge at the pin of the slice
  above at 1.25 GHz, and 284.5 ps at 1.125 GHz.

The views leave more room than the budgets, which bound any layout that
meets them. The narrow slice's window is in Narrow slice (release 2.2).

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other. The chip
balances ``clk_core`` between neighbouring slices as above. Port budgets count
from the mean arrival of the clock at the slice's registers, and the chip must
allow for the insertion delay inside the slice that the timing views give.
On the standard slice of release 2.3, with the bank clock gates in the tree,
the mean arrival of ``clk_core`` at the registers is 311 ps at SS, 232 ps at
TT and 188 ps at FF, and the port registers lie within 27.7 ps of it at SS,
20.8 ps at TT and 17.5 ps at FF (sign-off's port skew, against 40 ps; the
earliest is a north bus register), in both grades. The shift clocks of the
four groups arrive 700 to 717 ps after the ``clk_core`` pin at SS (means at
the registers).

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Scan capture
   * - ``clk_core``
     - 1.25 GHz or 1.125 GHz, by grade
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

The command crossing needs ``clk_core`` faster than a third of ``clk_ahb``
(f\ :sub:`core` > f\ :sub:`ahb` / 3), as the interface specification gives
under Commands. The chip may run ``clk_ahb`` slower than 750 MHz, or stop it
low between cycles, but must not slow ``clk_core`` below that bound while
the AHB side runs.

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

The clocks must run while a reset is asserted, because each reset acts
through a synchronizer or register in its own clock domain and its minimum
length is counted in that clock. The core reset also holds the line side in
reset, so ``clk_line`` must run during it too. Its 64 core cycles cover the
three ``clk_line`` cycles that the line side needs to see it.

The resets need no order. Each may be asserted and released alone or together
with the others, at any time, and the other domains of the slice stay
consistent, as the interface specification gives under Resets.

- ``tx_data`` is 0 from the fourth ``clk_line`` edge after ``rst_core_n``
  falls. After ``rst_core_n`` rises the slice clears its association table
  for 256 core cycles, and holds ``frm_ready`` at 0 and commands pending
  until then. STATUS.CORE_READY shows the end of that sweep.
- After ``rst_line_n`` rises, with the core running, the first word leaves on
  ``tx_data`` after the tenth ``clk_line`` edge that samples the pin high, or
  the eleventh where the release falls inside the setup and hold window of an
  edge.
- After ``rst_ahb_n`` rises, the slave takes a transfer in the first
  ``clk_ahb`` cycle.

In scan shift every reset is held high.

Port budgets
------------

The functional budgets count from the mean clock arrival at the registers,
and every minimum input and output delay is 0. The delays outside the slice
are the neighbours' own paths and wires, so they are the same in both
grades, and the 1.25 GHz grade leaves less time inside the slice.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside at 1.25 GHz
     - Left inside at 1.125 GHz
   * - ``frm_*`` inputs
     - ``clk_core``
     - 355 ps
     -
     - 421 ps
     - 507 ps
   * - ``frm_ready``
     - ``clk_core``
     -
     - 445 ps, assumed
     - 331 ps
     - 417 ps
   * - ``pass_in``
     - ``clk_core``
     - 480 ps
     -
     - 296 ps
     - 382 ps
   * - ``pass_out``
     - ``clk_core``
     -
     - 445 ps
     - 331 ps
     - 417 ps
   * - ``ahb_*`` inputs
     - ``clk_ahb``
     - 600 ps
     -
     - 693 ps
     - 693 ps
   * - ``rst_ahb_n``
     - ``clk_ahb``
     - 600 ps, assumed
     -
     - 693 ps
     - 693 ps
   * - ``ahb_*`` outputs
     - ``clk_ahb``
     -
     - 600 ps
     - 693 ps
     - 693 ps
   * - ``tx_data``
     - ``clk_line``
     -
     - 2.8 ns
     - 3.22 ns
     - 3.22 ns
   * - ``scan_out``
     - ``clk_core``
     -
     - 445 ps, assumed
     - 331 ps
     - 417 ps

The requirements leave three of these ports without a budget. We assume the
following for them:

- ``frm_ready`` takes the 445 ps of ``pass_out``, which the wire to the queue
  manager and its setup must fit in.
- ``rst_ahb_n`` is HRESETn, synchronous to ``clk_ahb``, and takes the 600 ps
  of the other AHB inputs.
- ``scan_out`` leaves the north edge beside the bus and takes the 445 ps of
  ``pass_out``, so that the last flop of each chain is timed like any other
  output register.

``rst_core_n`` and ``rst_line_n`` are asynchronous. Each has a zero input
delay on its own clock and a bound of one core period (800 ps or 888.89 ps by
grade) from the pin to its synchronizers, with no hold check, so the chip need not time them
against a clock. The views assume a BUFx4_ASAP7_75t_L driving every input and
2 fF on every output.

The test modes have no budgets in the requirements either. We assume one
test clock period for the scan ports in shift, and a fifth of the period at
each end for every data port in capture:

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Scan shift
     - ``scan_in[8g+c]``, ``scan_out[8g+c]``
     - ``clk_shift<g>``
     - 1.25 ns, assumed
     - 1.25 ns, assumed
   * - Scan capture
     - every data port
     - its own clock at 200 MHz
     - 1 ns, assumed
     - 1 ns, assumed

In shift the functional outputs are not timed.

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
- The sign-off workload, which is the peak load of the requirements,
  measured 41.44 mW at TT with the core at 1.25 GHz (18.67 mW of it in the
  macros, counted at 1.333 and 3.333 mW each) and 37.73 mW at 1.125 GHz
  (16.81 mW of macros, at 1.2 and 3.0 mW), in runs repair-1250 and
  repair-1125 of release 2.3. At 1.25 GHz, 1.25 times the workload is
  51.80 mW, or about 74 mA at 0.7 V over the eight VDD bumps. The 1.25 GHz grade holds the workload under the 48.6 mW that
  the line card's budget for eight slices allows.

Drop budget
~~~~~~~~~~~

The drop inside a slice and the drop in the chip add, so the chip's IR budget
is shared between them. The slice takes 3% of 0.7 V per rail (21.0 mV) from
the ideal sources at the bump points to any cell, at 1.25 times the peak
functional power and at the activity of the shift simulation. The drop from
the chip's supply through the package, the bumps and the chip's own grid to
those points must fit in what the chip's budget leaves after that 3%.

Because the workload is the peak load, sign-off holds the drop at the
workload itself to 2.4% of 0.7 V (3% divided by 1.25). On the release 2.3
layout it measured 12.90 mV (1.84%) at 1.25 GHz and 11.70 mV (1.67%) at
1.125 GHz on the worst rail. Our own check of the same layout feeds both
activities from both bump phases, at each grade's workload and macro power.
The drops are measured at 0.7 V (TT), and each is given as a percentage of
0.7 V and then of 0.63 V:

.. list-table::
   :header-rows: 1

   * - Activity
     - Bumps
     - VDD drop (% of 0.7 V, % of 0.63 V)
     - VSS drop (% of 0.7 V, % of 0.63 V)
   * - 1.25 times the workload at 1.25 GHz (51.80 mW)
     - as signed off
     - 14.90 mV (2.13%, 2.37%)
     - 14.73 mV (2.10%, 2.34%)
   * - 1.25 times the workload at 1.25 GHz (51.80 mW)
     - VDD and VSS swapped
     - 14.83 mV (2.12%, 2.35%)
     - 15.48 mV (2.21%, 2.46%)
   * - 1.25 times the workload at 1.125 GHz (47.16 mW)
     - as signed off
     - 13.50 mV (1.93%, 2.14%)
     - 13.37 mV (1.91%, 2.12%)
   * - 1.25 times the workload at 1.125 GHz (47.16 mW)
     - VDD and VSS swapped
     - 13.45 mV (1.92%, 2.14%)
     - 14.03 mV (2.00%, 2.23%)
   * - scan shift
     - as signed off
     - 5.72 mV (0.82%, 0.91%)
     - 6.20 mV (0.89%, 0.98%)
   * - scan shift
     - VDD and VSS swapped
     - 5.73 mV (0.82%, 0.91%)
     - 6.03 mV (0.86%, 0.96%)

The shift rows count the macros at the 1.25 GHz grade's power, the higher
of the two. The slice therefore uses at most 15.48 mV of its 21.0 mV at
1.25 GHz and 14.03 mV at 1.125 GHz, in either bump phase, which is within
3% of 0.63 V as well. The worst functional drop lies at the south and
north edges near the middle of the slice: the core clock root under the
``clk_core`` pin on VDD, and output buffers and the rows along the south
edge on VSS. The shift drop peaks over the table macros.

Test mode control
-----------------

``test_mode`` and ``scan_en`` are static, and set the mode as follows.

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

Shift protocol
~~~~~~~~~~~~~~

The tester drives an 800 MHz test clock on ``clk_core``. A divider in the
slice turns it into four shift clocks of 200 MHz, ``clk_shift0`` to
``clk_shift3``, one for each group of eight chains, and the multiplexers at
the tree roots select them in place of the functional clocks. The AHB tree
shifts with group 2 and the line tree with group 3.

- The tester stops ``clk_core``, ``clk_line`` and ``clk_ahb`` low, sets
  ``test_mode`` to 1 and only then changes ``scan_en``. The root multiplexers
  switch with ``scan_en``, so ``clk_core`` must stay low from before it
  changes until after, and this holds for every change of ``scan_en``.
- While ``scan_en`` is 0 the divider is held clear, so every shift starts in
  the same phase. Counted from the first rising edge of the test clock after
  ``scan_en`` rises, group *g* shifts on edges *g* + 1, *g* + 5, *g* + 9 and
  so on. One shift cycle is four test clock periods (5 ns), and the edge of
  group *g* comes *g* x 1.25 ns after that of group 0.
- ``scan_in[8g+c]`` may change from the edge of group *g* on and must be
  steady 1.25 ns after it. ``scan_out[8g+c]`` changes after that edge and is
  steady from 3.75 ns after it until the next one, where the tester strobes
  it. Both are counted from the mean arrival of ``clk_shift<g>`` at the
  registers of the group, which the shift views give.
- For capture the tester stops ``clk_core`` low, sets ``scan_en`` to 0,
  pulses the functional clocks at 200 MHz, stops them low and sets
  ``scan_en`` to 1 again.

Chain *c* of group *g* runs from ``scan_in[8g+c]`` to ``scan_out[8g+c]``, and
no chain leaves its group. In release 2.0 the 32 chains hold 292 to 293
flops each, and chains 21 and 31 each hold one lockup latch where they pass
from one clock tree to another. One load therefore takes 293 shift cycles,
1,172 test clock periods or 1.47 us. Each flop passes its inverted output to
the next one, so a bit is inverted once for every flop that it passes. The
flop *k*-th from ``scan_in`` holds the bit inverted *k* - 1 times, and
``scan_out`` shows it inverted *L* times after the *L* flops of its chain.

The clock tree step reorders each chain so that the flops of one clock leaf
follow each other between the chain's ports and lockup latches, and writes
the order to ``build/cts/scan_chains.tsv``, which the hand-off copies as
``scan_chains.tsv`` and checks against the final DEF. It holds a
header line starting with ``#`` and one tab-separated line for each element
of a chain, in order from ``scan_in`` to ``scan_out``: chain, group, kind
(``flop`` or ``lockup``), instance as named in the final DEF, and clock tree
(``core0`` to ``core3``, ``ahb`` or ``line``). How the chip reaches the 256
chains of the eight slices is the chip's choice.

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
     - ``alcor_dstx_<view>_<corner>.lib``
     - one cell for each view (``func_1250``, ``func_1125``, ``shift``,
       ``capture``) at SS, TT and FF, each
       written in a session of its own with only that corner's libraries,
       from the constraints without the input driving cells
     - ``handoff``
     - read alone in OpenSTA at its corner, with every port of the netlist
       in its direction and at least one clock pin, and with the same arcs
       at SS, TT and FF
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
     - ``alcor_dstx_<view>.sdc``
     - the committed constraints of a view in one file, the grade's core
       period and its bounds written as numbers, with every port
       budget against the register clock pin that the mean arrival picks on
       the final tree, and the input drivers without a library name
     - ``handoff``
     - read on the handed-off netlist at SS, TT and FF without a warning
   * - Pin order
     - ``pin_order_<edge>.txt``, ``pin_order_slice_above.txt``,
       ``pin_order_slice_below.txt``
     - the pin order of each edge, and of the north and south edges as the
       neighbours read them
     - ``handoff``, which runs ``pin-order`` on the final DEF
     - the checks of ``pin-order``, and every line of the six files against
       the final DEF
   * - Hold reports
     - ``hold_<view>_<corner>.rpt``, ``hold_summary.rpt``
     - hold of each view at SS and FF, each timed in a session of its own on
       the final layout with the handed-off SDC and SPEF of its corner, with
       a summary line and the 20 worst paths, one for each endpoint, and the
       eight summary lines in one file
     - ``handoff``
     - each report holds its summary and 20 hold paths with distinct
       endpoints, ordered by slack, agreeing with the summary, and the
       summary file matches the reports
   * - IR reports
     - ``ir_<grade>_functional.rpt``, ``ir_<grade>_shift.rpt``,
       ``ir_<grade>_<activity>_VDD.png``, ``ir_<grade>_<activity>_VSS.png``
       for grades 1250 and 1125
     - static drop at 1.25 times the grade's workload power and at the
       activity of the shift simulation, each rail with the bumps as signed
       off and swapped, the 20 worst cells of each, and a drop map of each
       rail
     - ``handoff``, a copy of what ``ir-check-1250`` and ``ir-check-1125``
       write, run again where the final layout or that grade's sign-off
       power report is newer
     - both rails at both bump phases, each drop agreeing with its percentage
       and verdict, 20 cells ordered by drop, and every map listed, readable
       and of the size the report gives
   * - Passing bus window
     - ``pass_window.rpt``
     - how far the ``clk_core`` edge at the slice below may come after (FF)
       or before (SS) the edge at the slice above, for each grade, from the
       functional views (see Passing bus)
     - ``handoff``, ``pass-window``
     - every ``pass_out`` and ``pass_in`` bit has its arcs in each of the
       four functional views at SS and FF

The timing views must be written without the input driving cells, because
these add the clock port's driver to every arc and would show the chip better
hold than the flat layout has. The SDC sources read a timing helper of the
sign-off setup at run time, and the chip needs a written copy in which the
clock arrivals are resolved.

``alcor_dstx_shift.sdc`` disables the check from ``CLK`` to ``D`` on every
scan flop, with one ``set_disable_timing`` line for each of the 9,417 flops
(the 44 spare flops among them).
In shift ``scan_en`` holds the select pin of every scan flop at 1, so ``D`` is
not loaded. The cell also has a data check at ``D`` with no condition on the
select pin, which would time functional paths between the trees that share a
shift clock. The chip must keep these lines when it times shift with that
file on the handed-off netlist. The shift views carry arcs at the ports only
(``clk_core`` to the outputs, and setup and hold of the 32 ``scan_in`` pins),
so no arc of theirs ends at a scan flop and the disabled checks do not show
in them.

Hold at hand-off
~~~~~~~~~~~~~~~~

The hold reports of the standard slice of release 2.3 sum up as follows,
with slack in ps. The functional views of both grades give the same
figures, since hold does not depend on the period:

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Worst slack
     - Total negative slack
     - Failing endpoints
   * - func_1250, func_1125
     - SS
     - +17.4
     - 0
     - 0
   * - func_1250, func_1125
     - FF
     - +7.6
     - 0
     - 0
   * - shift
     - SS
     - +10.5
     - 0
     - 0
   * - shift
     - FF
     - +2.3
     - 0
     - 0
   * - capture
     - SS
     - +17.4
     - 0
     - 0
   * - capture
     - FF
     - +7.6
     - 0
     - 0

Sign-off of the same layout found +23.6 ps at SS and +7.6 ps at FF. In func
and capture the binding path runs from a north bus register to
``scan_out[4]``, and in shift from ``scan_in[20]`` to the first flop of its
chain (+2.3 ps at FF). The handed-off constraints fix the port budgets'
reference register, which gives the ports a few ps less than sign-off's own
pick; the shift figure is under the 5 ps that the flow aims at, and the
chip's timing with its own clocks decides. Hold at the macro pins rests on
the macros' typical-only views with a 10% derate, so its slack is an
estimate.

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
- The outputs are constrained with 2 fF, but a ``pass_out`` bit drives about
  8.6 fF of channel wire on the standard slice and 3.8 fF on the narrow
  one, and the chip's wires to the other pins are longer still.
- The drop was measured at 1.25 times the sign-off workload of each grade
  (51.80 and 47.16 mW on the standard slice, 51.27 and 46.70 mW on the
  narrow one), not at 1.25 times a chip budget for a slice.
