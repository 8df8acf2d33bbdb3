Alcor-DSTX plan
===============

Alcor-DSTX is the downstream transmitter of one 10G-EPON OLT port. Frames
from the queue manager are buffered, encrypted and authenticated with
GCM-AES-128 under a key chosen per association, framed with a 10G-EPON
preamble and a MACsec SecTAG, encoded in 64B/66B, scrambled, protected by
RS(255,223) stream FEC and sent to the SerDes as 64-bit words. The block also
carries the traffic manager's 576-bit bus from its north edge to its south
edge. It is one of eight identical slices on the line card chip, built in
ASAP7 as one flat level named ``alcor_dstx``.

This plan is the specification of the implementation. The RTL is frozen at
commit 0cc508c, which clears every key register after a zeroize and in the
sweep after a core reset (review case Z1); a later RTL change needs a reason
from a report, a review or a failing test. The ports, registers
and line format are in doc/interface.rst, the review findings in
doc/design_review.rst, and the integration rules in doc/integration.rst.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Source
   * - ``clk_core``
     - func
     - 0.8 ns (1.25 GHz) or 0.88889 ns (1.125 GHz), by grade
     - 24 ps or 26.67 ps
     - port, SS 0.63 V 100 C
   * - ``clk_line``
     - func
     - 6.2062 ns (161.13 MHz)
     - 186.19 ps
     - port, from the SerDes
   * - ``clk_ahb``
     - func
     - 1.33334 ns (750 MHz)
     - 40.0 ps
     - port, fabric clock
   * - ``clk_test``
     - shift
     - 1.25 ns (800 MHz)
     - 37.5 ps
     - port ``clk_core``
   * - ``clk_shift0`` to ``clk_shift3``
     - shift
     - 5.0 ns (200 MHz)
     - 150 ps
     - divider phases, edges at 0, 1.25, 2.5 and 3.75 ns
   * - all three ports
     - capture
     - 5.0 ns
     - 150 ps
     - asynchronous to each other

Hold uncertainty is 8 ps in every mode. The three functional clocks are
asynchronous to each other. Setup and hold close in every mode at SS, and
hold also at FF.

Mode control is static: ``test_mode`` is 0 in func and 1 in both test modes,
and ``scan_en`` is 1 only in shift. In shift the test clock on ``clk_core``
drives four phase flops in a shift chain, whose first flop takes the inverse
of the second. All four reset to 0, and they are held in reset while
``scan_en`` is 0, so every phase rests low and every shift starts in the same
phase. Each phase passes a clock gate enabled by ``scan_en``. Six clock
multiplexers at the tree roots (four core groups, line, AHB) select the
functional clock unless ``test_mode`` and ``scan_en`` are both 1. The tester
stops ``clk_core`` low before ``scan_en`` changes, so both inputs of every
multiplexer are low when it switches.

We use four phase flops rather than a two-bit Johnson counter, because such a
counter rests with two phases high. Their clock gates would then hold their
enable through capture, and the next rise of ``scan_en`` would give those
groups an extra shift edge.

Rates
-----

- The line carries 64 bits a ``clk_line`` cycle, 10.3125 Gb/s, so a 66-bit
  block every 6.40 ns, or every 7.20 core cycles.
- A codeword is 27 data blocks and 4 parity blocks, 198.4 ns or 223.2 core
  cycles. Its 27 blocks of 65 bits and 29 pad bits are 223 symbols. At two
  symbols a cycle the encoder needs 112 cycles a codeword.
- The payload capacity with FEC is 10.3125 x 64/66 x 27/31 = 8.71 Gb/s. The
  AES core gives 128 bits every 10 cycles, 14.4 Gb/s.
- A 64-byte frame (60 bytes at the input) is 15 blocks on the line: the
  start block, 12 data blocks (DA and SA, SecTAG, 48 bytes of secure data,
  ICV and FCS make 96 bytes), a T0 block and one idle block. With FEC that is
  15 x 7.2 x 31/27 = 124 core cycles. It needs 4 AES blocks (J0 and 3 of
  data), or 40 cycles, and 6 GHASH blocks (2 of AAD, 3 of data, lengths), 24
  cycles at a 32-bit digit.

Units
-----

The data path runs west to east in four bands. The core units take one of
four group clocks by band in the RTL, and the scan step moves each flop to
the root of its placement slice.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Band
     - Function
   * - Frame input
     - ``dstx_frame_in``
     - 0
     - input register, packing into 128-bit lines, descriptor queue of 16
       frames, length checks
   * - Frame buffer
     - ``dstx_frame_buffer``
     - 0
     - two 256x128 macros, even lines in one and odd in the other, write
       before read
   * - Framer
     - ``dstx_framer`` and its sub-modules
     - 1
     - frame scheduling, table read, preamble, SecTAG, ICV, FCS, gap rule
   * - AES-128
     - ``dstx_aes_core``
     - 1
     - encryption with the key expanded on the fly, also the hash subkey at
       key load
   * - GHASH
     - ``dstx_ghash``
     - 1
     - digit-serial multiplier, one digit step a cycle
   * - Association table
     - ``dstx_assoc_table``
     - 2
     - nine 256x34 macros, frame reads with packet number write-back, load
       writes, sweep, parity
   * - Key load
     - ``dstx_key_load``
     - 2
     - takes commands, requests the hash subkey, writes the entry
   * - AHB register file
     - ``dstx_ahb_regs``, ``dstx_cmd_cdc``, ``dstx_event_sync``
     - 2
     - AHB-Lite slave, staging registers, status, events, interrupt
   * - Counters
     - ``dstx_counters``
     - 2
     - saturating frame counters and their snapshot
   * - Line path
     - ``dstx_line_path`` and its sub-modules
     - 3
     - 64B/66B encoder, scrambler, RS encoder, rate loop, gearbox, TX FIFO,
       line output
   * - Clock and test control
     - ``dstx_clock_ctrl``, ``dstx_reset_sync``
     - all
     - divider, six root multiplexers, reset synchronizers
   * - Passing bus
     - ``dstx_pass_bus``
     - all
     - a register at each edge, 2 x 576

SRAMs, clock gates, clock multiplexers and synchronizers sit behind the
wrappers ``dstx_sram_256x128``, ``dstx_sram_256x34``, ``dstx_clock_gate``,
``dstx_clock_mux`` and ``dstx_sync``. Every SRAM input comes from a register
and every SRAM output goes straight to a register. Chip enables are off while
``scan_en`` is 1.

Three loops stay in one cycle by design: the GHASH digit step, the two-symbol
RS remainder update, and the rate loop's choice of block kind.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - frame buffer, 8 KB
   * - ``fakeram7_256x34``
     - 9
     - 8.93 x 42.0
     - association table: key (4), hash subkey (4), packet number (1)

Both have one read-write port and typical-only Liberty, so their timing
carries a 10% derate and figures that rest on them are estimates. Their pins
are on the left edge on M4 and need 50 ps of hold at every corner.

Association table
-----------------

The entry index is ``frm_sa``. A packet number of 0 marks an entry unusable,
and parity is even, so an all-zero word is valid and a swept table holds no
usable entry. The end of every core reset starts the 256-cycle sweep, because
the macros power up with arbitrary contents.

- The framer reads an entry once a frame. The packet number is written back
  incremented in the next free cycle, and only where the entry was usable and
  all nine words passed parity. A dropped frame leaves the entry as it was,
  so a dead entry stays dead until a key load.
- The read and its write-back are atomic against load and sweep writes. The
  table's port serves, in this order, a frame's write-back, a sweep write, a
  load write and a frame read, and sweep and load writes wait while a frame is
  between its read and its write-back.
- A key load runs one AES block to get the hash subkey and writes the nine
  words together. A zeroize waits for an idle key-load engine.

We model-checked this protocol in Murphi before writing the table's RTL
(``make model``). The message model covers commands over the handshake, the
key-load engine, zeroize and reset sweeps, frames, and a core or AHB reset at
any point, with two entries, two keys and a packet number that wraps at 3.
The pipeline model follows the table cycle by cycle against an atomic
reference. Their counterexamples forced three decisions:

- A load is written only after its handshake has closed (the core has seen
  the request fall). Otherwise a core reset between the write and the
  acknowledge's arrival makes the core take the same staged key again after
  the sweep, and a packet number is sent twice.
- The core treats the synchronized AHB reset as a reset of its side of the
  handshake. It accepts nothing while it sees it, and drops a load whose
  handshake has not closed. Otherwise a request that the AHB side has already
  withdrawn can be accepted from staging registers that are being cleared.
- ZEROIZE_DONE waits until the framer holds no frame that read its entry
  before the sweep ended, since a long frame can leave under the old key for
  over a thousand cycles after the sweep.

The models leave out CONFIG, SNAPSHOT, events, the line reset, more than one
frame inside the framer, parity per word (the pipeline model keeps one flag
an entry) and a core reset inside the pipeline. The pipeline model shows that
correctness does not rest on the 8-cycle frame spacing, because the
write-back always wins the port.

Crossings and resets
--------------------

- Core to line: the TX FIFO, with Gray pointers through two-flop
  synchronizers. Each word carries a flag that marks a frame's last word.
- Line to core: the Gray count of frame ends sent and the level of the line
  side's reset, through two-flop synchronizers. A frame counts as sent when
  its last word has left on ``tx_data``.
- AHB to core: commands over one request and acknowledge handshake, with the
  AHB side holding the payload stable while the request is up.
- Core to AHB: status levels through synchronizers, each event by a
  four-phase request and acknowledge of its own, counters by a snapshot held
  stable over the handshake.
- ``rst_core_n`` and ``rst_line_n`` are synchronized in their own domains and
  act synchronously. ``rst_ahb_n`` is registered once as an AHB input.

Port budgets
------------

Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Left inside the block
   * - ``frm_*``
     - 355 ps
     -
     - 507 ps to the first register
   * - ``pass_in``
     - 480 ps
     -
     - 382 ps
   * - ``pass_out``
     -
     - 445 ps
     - 417 ps from the clock
   * - ``ahb_*``
     - 600 ps
     - 600 ps
     - 693 ps each way
   * - ``tx_data``
     -
     - 2.8 ns
     - 3.22 ns

``frm_ready`` has no budget in the requirements. We assume the 445 ps of
``pass_out``, and the integration notes repeat it.

Floorplan
---------

The outline follows from the synthesized cell area with scan flops and the
macro area at 53% utilization, with an aspect of at most 1.3. The slice pitch
(height and routing channel) is a multiple of 50 um, so that every slice sees
the bump checkerboard either as signed off or with VDD and VSS swapped.

- Band 0, west: FB0 flush with the west edge and FB1 beside it, both
  mirrored so that their pins face east.
- Band 1: framer, AES, GHASH.
- Band 2: the nine table macros in three columns of three, pins facing west
  toward band 1, flush with the north or south edge. The key-load engine sits
  beside them and the AHB register file north of them, under the AHB pins.
- Band 3, east: the line path, next to the ``tx_data`` pins.
- The passing bus pins spread across the whole width, ``pass_out[i]`` at the
  x of ``pass_in[i]``, and its registers fill the first rows inside each
  edge.
- Rows shorter than 14 um beside a macro are blocked, since they get no taps.

Scan
----

Full scan with SDFH flops, clock gates with their test enable on ``scan_en``,
32 chains in four groups of eight. The groups are four vertical slices of the
die, cut after the first global placement so that each holds a quarter of the
flops within 2%. Each core flop is connected to the root of its slice, and a
clock gate whose flops fall in two slices is cloned. A lockup latch goes
wherever a chain passes from one clock tree to another. The divider's flops
are kept out of the chains.

The chains are first stitched by location, before any tree exists. Once the
trees are built, each chain is reordered between its fixed points (ports,
lockup latches and the last flop before each) so that the flops of one clock
leaf follow each other, leaves in a nearest-neighbour walk. A hop between two
leaves carries their skew and OCV into the scan data pin's hold check, and
the reorder cut such hops from about 2,000 to about 770. The clock tree stage
writes the final chain list, which the scan simulation, the key-residue
check and the hand-off use.

Clock trees
-----------

The six root multiplexers stand under the ``clk_core`` pin, so the four core
trees start from one point. The tree builder works on M5's resistance with
one buffer size (BUFx12f), a 50 ps slew aim and a 20 ps skew bound.

- The SRAM clock pins come off the tree before it is built and hang on
  branches of their own. For the frame buffer, a BUFx16f beside its root
  multiplexer drives M6 and M7 to one BUFx12f at each macro.
- The association table has a root of its own in layout: a BUFx16f in the
  rows west of the field, half-way up, on the group-2 root net, takes the
  clock pins of the table's flops on that root through two more BUFx16f in
  series, and the tree builder builds their subtree below. After the tree,
  one BUFx16f for each row of macros, on the group-2 net ahead of the buffer
  that feeds the table root, drives that row's three BUFx12f branch buffers.
  The long wire from the north edge is then common to the macros and their
  drivers, and the lead is set by cells that speed up together at FF. Table
  macros of the second and third columns face channels without rows, so
  their buffers stand west of the field and drive across the first column.
- Leaves whose sinks are at least half ``pass_in`` registers hang one level
  higher, so those registers are clocked one buffer ahead of the mean. The
  ``pass_in`` budget has no minimum delay, and their late clock against the
  early mean would otherwise need two or three hold cells a bit. They stay
  within the 44 ps of port skew that sign-off allows.

Design review R12 asks the macros to lead their driving flops by 45 ps at FF.
The branch of release 1.0 ran about 110 um of thin wire from the root
multiplexer to the field, whose delay does not shrink at FF while the
flops' five-level tree does, and the table macros led by about 20 ps at
least. The table's own root (design review, table clock root) makes the
wire common to both sides. The tree builder balances the rest of group 2 to
the table's flops, so group 2 runs a few ps behind the other core roots.

Timing repair
-------------

Setup is repaired after the tree and again on global routes, with a 10 ps
margin. Hold is repaired once, in the ECO stage, on the routed layout with
extracted wires, where the parasitics are final. Release 1.0 repaired hold at
the tree, on global routes and in the ECO stage, and each later set of
parasitics took part of the earlier margin away, so the stages added 2,194,
1,548 and 1,415 hold cells.

The hold margin on top of the 8 ps uncertainty is what the flow's timer can
be kinder than sign-off. ``make timer-difference`` times a routed layout as
the ECO stage does and compares every endpoint's hold slack with a sign-off
run on the same layout. On the release 1.0 layout, for the endpoints within
30 ps of a hold miss in sign-off (flow minus sign-off, in ps):

.. list-table::
   :header-rows: 1

   * - Scene
     - Endpoints
     - Mean
     - 99th percentile
     - Largest
   * - func and capture at FF
     - 10,856
     - 0.3
     - 2.3
     - 4.1
   * - shift at FF
     - 9,220
     - 0.5
     - 2.0
     - 3.8
   * - every mode at SS
     - 8
     - 0.6
     - 1.4
     - 1.4

The largest is at a table macro input, and only 14 endpoints differ by over
3 ps, so the margin is 5 ps. Two causes of larger differences were removed
before this measurement. The port budgets take their reference register from
the clock arrivals when the constraints are read, and the flow read them
before any parasitics and with both corners loaded, so input paths at FF were
up to 9 ps kinder than in sign-off. The ECO stage now extracts the wires
first, and each corner reads the constraints into a mode of its own, FF
before SS.

In shift, ``scan_en`` holds the select pin of every scan flop at 1, so the
flop loads its scan input. The SDFH cell's data checks are conditioned on
``!SE`` and follow the case, but the cell also has a data check with no
condition, which kept functional paths between the line or AHB tree and a
core tree timed on the shared shift clock. The shift constraints disable that
check, and the flow's checks fail unless the case holds every such select pin
at 1 (all 9,239 scan flops).

Power grid and IR drop
----------------------

Signals use M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps, and M8
and M9 as a dense mesh that carries only power. Bumps form a VDD and VSS
checkerboard at a 50 um pitch aligned to the die origin, each one feed point
on M9.

The limit is 3% per rail at 1.25 times the peak functional power. The
workload is the peak load, so sign-off holds the drop at the workload to
2.4%, 16.8 mV at TT and 0.7 V. Each 256x34 counts 1.2 mW and each 256x128
3 mW, so power analysis reads run-time copies of the macro Liberty files with
their own power set to zero.

Functional change of release 1.2
--------------------------------

This section describes release 1.2 as it builds at its commit (b646bca).
From release 2.0 the change is part of the RTL, and its stages and patches
are retired.

Release 1.2 adds the packet number threshold event (interface specification,
Packet number threshold) to the frozen release 1.1 as an ECO. The RTL, bench,
model and design list change only through the patches in eco/, which make
applies to a copy in the build folder. The release's RTL, constraints and
layout stages are untouched, so make still rebuilds the release 1.1
database, and the change's stages start from it:

- change-synth runs the release's synthesis script on the patched copy.
- change-cones compares the release and patched netlists endpoint by
  endpoint, registers matched by name, by a structural hash of each fan-in
  cone and, where the structure differs, by random simulation of both cones.
  change-netlist copies the changed endpoints' cones into the release's
  final database, taking an input port behind its port buffer, and sweeps
  the gates left without loads.
- change-place puts each new cell at the mean of the pins it connects to and
  legalizes it with every start cell held. The new core flops aim west of
  the group-1 cut (design review E1), because shift group 2 takes all the
  new AHB flops.
- change-scan swaps the new flops to scan flops, hangs each on the nearest
  existing leaf of its tree with room (at most the tree builder's cluster
  size plus four sinks, slew within the tree's aim), and inserts it into a
  chain of its group where it adds the least wire, with a lockup latch where
  a chain enters another tree. It stops if a chain passes 302 flops, 5%
  above the shortest.
- change-route routes the changed nets incrementally, repairs setup and hold
  with every start cell and untouched net dont_touch, on the missed ends
  only, and routes again. Its timing takes the port budgets as sign-off
  does (runs, port timing).
- change-finish and change-gds are the release's fill, final views and GDS.

The compare of the change is split over two cycles, because the table's read
register is clocked 56 ps after the scheduler on the table's own root and
synthesis maps a 32-bit compare as a ripple of 20 gates. The figures and
trials are in the change's run record.

Spare field and metal-only change of release 1.3
------------------------------------------------

This section describes release 1.3 as it builds at its commit (c38eae8).
From release 2.0 the change is part of the RTL, and the spare field is
placed by the placement stage (Speed grade 1.25 GHz, Spare field).

Release 1.3 adds a field of spare cells to the release 1.2 layout, as a
change of the base layers that moves no cell, and then makes the threshold
rule of the interface specification (Packet number threshold, Threshold 0
turns the event off) as a metal-only ECO on it. Both are stages on the
previous final database, and the release 1.1 and 1.2 databases still
rebuild byte for byte on the way.

The module mix follows the netlist's own histogram and the fixes that a
late change of this block most likely needs (design review, Spare field and
metal-only ECO, S6).

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Inputs tied
     - Serves
   * - inv
     - INVx1
     - low
     - polarity, the mux's select (10,252 in the netlist)
   * - buf, delay
     - BUFx2, HB4xp67
     - low
     - drive of a long wire, hold (2,743 hold cells in the netlist)
   * - nand2, nor2, and2
     - NAND2x1, NOR2x1, AND2x2
     - high, low, high
     - gated enables
   * - ao22
     - AO22x1
     - low
     - a 2:1 mux with the inverter (synthesis maps muxes to AO cells)
   * - aoi22, oai22
     - AOI22x1, OAI22x1
     - high, low
     - complex gates, or a NAND2/NOR2 with two inputs left on the tie
   * - and4a, and4b
     - AND4x1
     - high
     - wide compares and zero detects
   * - xor2
     - XOR2x1
     - low
     - equality and parity
   * - flop
     - SDFHx1
     - low, clock too
     - an extra register, but see below
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - 
     - the module's own ties, 16 and 19 inputs

- A module is 15 cells and 6.4 um of row. Modules stand on a 20 um lattice
  from (10, 10) um, one at each point that has rows under it, so none lies
  over a macro or in the row-free channels that the passing bus and the
  table's wiring use. That gives 44 modules and 660 cells, 1.27% of the
  placed instances.
- Each cell takes the free site nearest its point, widest first. Sites
  under signal wires on M1, V1 and M2, and two sites beside their ends, count
  as taken, because the ECOs route with every other wire held and a spare
  there would have no way into its pins. The field is LVT, the flow's base
  threshold, and every spare and tie net is dont_touch in later stages.
- The plan's figures, which flow/spare_field.py measures on the final
  layout: every standard-cell site lies within 25 um (Manhattan, site centre
  to cell centre) of an unused spare of each function, one module stands in
  every 20 um tile that is at least a quarter rows, and the field is 1.0 to
  1.5% of the placed instances. After the release 1.3 change the AND2 and
  AND4 spares near the threshold flops are taken, and those functions are
  held to 30 and 45 um.
- The spare flop has its clock tied low and stays outside every tree and
  chain. A change that uses it must hang it on a clock leaf and stitch it
  into a chain, so it changes the clock tree and is not metal-only with the
  clock tree kept (design review, S5).

Routing with held wires:

- The router moves the neighbours of the nets that it routes, whatever
  their wire type or dont_touch. The spare and ECO stages therefore route
  in a scratch session read from the DEF, where every other net is a special
  net with its shapes as special wires. Only the listed nets' wires are
  taken from it and spliced into the stage's DEF, which then becomes the
  stage's database (flow/held_route.tcl, flow/splice_routes.py).
- The base's tie nets keep to M2 to M4. An ECO net that only gains loads
  keeps its wires and gets branches, new wires keep to M2 to M5, and a net
  that loses a pin is laid again.
- The flow's timing of a database read back from its DEF is up to 1.1 ps
  worse at FF hold than that of the database it was written from, with the
  same wires. Sign-off reads the DEF, so the stage figures are compared with
  the release 1.2 DEF read the same way.

The metal-only ECO maps the RTL patch onto spares by a netlist edit
(eco/metal/netlist_edit.tcl). Ten AND4 of six modules make the zero detect
of the 32 threshold flops' QN outputs, a NAND2 gives ``pn_threshold_on``,
and an AND2 and an AND4 with two inputs left on the tie go ahead of the
``pn_high_above`` and ``pn_low_at`` registers. Every spare used lies within
30 um of the flops that it reads. The edit adds, removes, resizes and moves
no cell, and a miss of timing would be mended with other spares. Its wires
keep to M1 to M5, so M6 to M9 and V5 to V8 keep every shape, which the
sign-off configuration holds.

Speed grade 1.25 GHz (release 2.0)
----------------------------------

Release 2.0 is the block's next full-layer revision and a faster speed grade
of it: ``clk_core`` at 0.8 ns (1.25 GHz) at SS, with a setup uncertainty of
24 ps and 8 ps for hold. The line, AHB, test and capture clocks are as
before. The slice keeps its site: the outline, the 11 macros, the pin order
of every edge and the bump array are those of release 1.3. The function is
release 1.3's: the patch sets of releases 1.2 and 1.3 are folded into the
RTL, bench, model and design list, and the metal ECO's netlist edit is plain
RTL there (the threshold-on term of the interface specification, Packet
number threshold, Threshold 0 turns the event off). The change, spare-base
and metal stages retire; releases 1.0 to 1.3 build from their own commits.
The sections of releases 1.2 and 1.3 above describe those releases.

The whole flow runs again from the folded RTL with the core at 0.8 ns, and
one layout is signed off in both grades: ``signoff/alcor_dstx_1250.toml`` at
1.25 GHz and ``signoff/alcor_dstx.toml`` at 1.125 GHz.

Constraints
~~~~~~~~~~~

``constraints/grade.tcl`` sets the core period and what derives from it once
per grade: the period, the setup uncertainty (3% of the period) and the
bound of the reset and core crossing paths (one core period).
``constraints/func.sdc`` sources it, and every port delay, the other clocks
and the test modes stay in one copy. ``GRADE`` comes from the environment:
the makefile exports 1250, the grade that the layout is built for, and each
sign-off configuration sets it in its functional mode.

Time left inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays are the neighbours' own paths and wires, so they stay as at
1.125 GHz, and the faster clock takes its time from the block (design
review, Speed grade 1.25 GHz, G1). After the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Port
     - Outside
     - Inside at 1.125 GHz
     - Inside at 1.25 GHz
   * - ``pass_in`` to the north registers
     - 480 ps
     - 382 ps
     - 296 ps
   * - south registers to ``pass_out``
     - 445 ps
     - 417 ps
     - 331 ps
   * - ``frm_*`` to the first register
     - 355 ps
     - 507 ps
     - 421 ps
   * - ``ahb_*``, ``tx_data``
     - 600 ps, 2.8 ns
     - on their own clocks
     - unchanged

Baseline: release 1.3 at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.3 final layout, built in a clean checkout of its commit, timed
by the flow's timer with its own parasitics at SS in the 1.25 GHz functional
mode (``make setup-classes`` with ``SETUP_DB`` and ``SETUP_SPEF`` on that
layout; run record runs/grade_1250.rst, run baseline-1):

.. list-table::
   :header-rows: 1

   * - Class
     - Under 0
     - Under +25 ps
     - Worst
   * - passing bus inputs (``pass_in`` to the north registers)
     - 0
     - 87
     - +15.9 ps, ``pass_in[304]``
   * - AES round
     - 0
     - 5
     - +21.1 ps, ``round_key[6]`` to ``state[15]``
   * - bus outputs, frame inputs, counters, GHASH digit step, RS remainder,
       rate loop, table read into the key schedule, crossings' launch
       registers, others
     - 0
     - 0
     - +31.7 ps or more

No endpoint is under 0, and the worst is +15.9 ps, against +102.2 ps for the
same timer at 1.125 GHz (sign-off read +109.0 ps): every core path loses
86.2 ps, as the review's G4 derives. The worst bus input carries four hold
cells (178 ps) and is captured by a north register whose leaf arrives 58 ps
before the register that the port budget counts from, so that early leaf
costs 58 ps of setup at ``pass_in``.

Clock plan for the bus registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus registers stay in the first rows inside their edge. The input budget
counts from the mean arrival over the core registers, so a north register
whose leaf is earlier than that mean loses the difference at ``pass_in``
setup and gains it at hold. Moving such a leaf towards the mean would gain
setup at SS and lose more to the hold cells that buy the hold back at FF
(design review, Speed grade 1.25 GHz, G5), so the north registers keep the
leaves that the tree builder gives them. Each bus input is budgeted as a
window, setup at SS and hold at FF with the derates.

Fix plan by class
~~~~~~~~~~~~~~~~~

1. Bus inputs and outputs: the registers' placement at the pins and the hold
   cells on the inputs. SLVT buffers and retiming cannot act on a path
   without logic.
2. AES round and the other register-to-register classes: the flow's setup
   repair after the tree and on global routes, which takes SLVT where a path
   needs it. The SLVT share stays at most 28% of instances
   (``check-slvt``; release 1.3 used 2.8%) and within the power budget.
3. RTL retiming only with a reason from a report, and only off the one-cycle
   loops: the GHASH digit step, the RS remainder, the rate loop and the AES
   round stay one cycle.

The flow's timer reads the derates of ``constraints/common.sdc`` in every
stage and in the baseline. On release 1.3 it read 6.8 ps more pessimistic
than sign-off, and the grade is judged on the new layout's sign-off
figures.

Power and IR
~~~~~~~~~~~~

The macros count the same energy a read at the faster clock: 1.333 mW a
256x34 and 3.333 mW a 256x128 (1.2 and 3.0 mW times 1.25 / 1.125), 18.67 mW
for the 11, against 16.8 mW. Release 1.3 drew 48.64 mW at the workload, of
which 31.8 mW in the cells: at 1.25 GHz the clocked part scales with the core
clock to about 35.3 mW, so the workload comes to about 54 mW. Sign-off's drop
was 13.81 mV at 48.64 mW, 0.284 mV a mW, which gives about 15.3 mV (2.19%)
against 16.8 mV (2.4%), and our own check at 1.25 times the whole workload
about 19.2 mV (2.74%) against 21 mV. The workload is held under 57 mW (design
review, Speed grade 1.25 GHz, G3). The worst drop follows the current near
it, not the total, so the first drop map of the new layout decides the grid.
A hot region gets, in this order, a cell-density limit there, denser M8 and
M9 straps, and M5 and M6 straps last, each at the grid step with the whole
flow run again (G8).

Spare field
~~~~~~~~~~~

The field of release 1.3 (mix, 20 um lattice and field check) is now part of
the flow: the placement stage puts it in after legalization, before the
trees, so that the trees, repairs and the router see it. Its cells and tie
nets are dont_touch and FIRM. ``make spare-field`` checks it on the final
layout (farthest site from a free spare of each function within 25 um,
share 1.0 to 1.5% of the instances).

Scan and hold
~~~~~~~~~~~~~

Scan, chains, lockups, resets, crossings and the hold margin are rebuilt on
the new layout to the same rules (32 placement-ordered chains in four groups
within 5%).

Power recovery at 1.25 GHz (release 2.1)
----------------------------------------

Release 2.1 brings the 1.25 GHz grade back to the power that release 1.3
drew at 1.125 GHz, so that eight slices at the faster grade fit the line
card's budget for the slower one: at most 48.6 mW at the workload at
1.25 GHz (TT, the macros at 1.333 and 3.333 mW), a goal on ``power_mw`` in
``signoff/alcor_dstx_1250.limits.toml``. The function, bench and workload,
outline, macros, bump array, pin order of every edge, port budgets, macro
power figures and the GHASH digit (16) are release 2.0's, and both grades
are signed off on the one new layout. Setup and hold in every mode at both
grades, the 5 ps hold margin, SLVT at most 28%, IR within 3%, chains within
5% and the spare field hold as before.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off of release 2.0 at 1.25 GHz (run grade-1250) reads 53.49 mW: 18.67 mW
in the macros, 16.48 mW sequential, 10.86 mW combinational and 7.48 mW in
the clock network, leakage (0.09 mW) inside each group. ``scripts/bank_power.py`` splits the
flops of that layout into register banks (the flops of one RTL register) from
sign-off's per-instance power and the workload's pin activity
(``runs/power_banks_2_0.tsv``). Of the 9,373 functional flops:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Power
     - Load rate
   * - Passing bus registers
     - 1,152
     - 4.55 mW
     - every cycle; stay ungated
   * - Line path: encoder, scrambler, RS encoder, rate loop, gearbox, line
       output
     - 761
     - 1.29 mW
     - on the rate loop's same-cycle decision; stay ungated
   * - 52 banks of 16 flops or more with a load enable (below)
     - 5,964
     - 8.76 mW
     - mostly under 0.03; AES and GHASH about 0.2
   * - Other flops: pipeline registers that load every cycle, state
       machines, counters, synchronizers, small banks
     - 1,496
     - 1.87 mW
     - stay ungated

About 1.3 uW of a flop's 1.47 uW is clock power. The tree's 425 buffers
draw 7.45 mW (sign-off's instances), about 0.8 uW for each flop that they
clock; a leaf buffer behind a closed gate does not switch either.

Banks
~~~~~

A bank of n flops with load rate e is gated where n x (1 - e) x 1.3 uW
clearly exceeds a gate's 2.2 uW (design review, Power recovery, P4). Queues
of entries take a gate per entry, since an entry loads about once a frame.
71 gates clock 6,122 flops:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated banks
     - Gates
     - Flops
   * - Frame input
     - the 16 descriptor queue entries; the head and close descriptors, the
       frame tag, the write data and the line pointers
     - 21
     - 980
   * - Association table
     - macro write data, read word, write-back packet number
     - 3
     - 644
   * - GCM control
     - frame key, hash subkey, mask, the two key-stream queue entries
     - 5
     - 651
   * - Framer output
     - the 8 queue entries (data and flags); the encoder word
     - 9
     - 624
   * - TX FIFO
     - the 8 entries
     - 8
     - 512
   * - AHB registers (AHB clock)
     - configuration, key and packet number staging, counter read-back
     - 3
     - 410
   * - AES core
     - state, round key, output block
     - 3
     - 386
   * - Counters
     - count, snapshot
     - 2
     - 320
   * - Key load
     - key copy with its packet number and index; hash subkey
     - 2
     - 297
   * - Framer read
     - the two read queue entries
     - 2
     - 256
   * - GHASH
     - operand, accumulator
     - 2
     - 256
   * - Framer build, pack and CRC
     - cipher, carry, residue, write data, CRC word term, CRC, tail
     - 7
     - 403
   * - Command handshake, AHB side (AHB clock)
     - request and issued registers
     - 2
     - 186
   * - Framer schedule
     - frame context
     - 1
     - 116
   * - Command handshake, core side
     - configuration (loaded one register after the synchronized request)
     - 1
     - 81

Left on the free-running clock, besides the passing bus, the line path and
the synchronizers: the frame buffer's SRAM write and read data registers and
the frame input's registers, which load every cycle; the packer's input
stage, whose load passes the word queue's room compare across three units
in the same cycle; the AHB side's key request register, whose clear holds
on nearly every idle cycle; the AHB read data; and the small control
registers that hold by their own logic (state, pointers, valid bits, short
counters).

Gates and enables
~~~~~~~~~~~~~~~~~

Every gate is an instance of the clock gate wrapper, whose ``LOAD``
parameter (the clock pins it drives) picks the kit's ICGx1 to ICGx4, so that
a small bank is driven within the 50 ps slew aim at SS; past 18 pins the
tree builder puts leaf buffers behind the ICGx4. The test enable of every
gate is ``scan_en``.

- A gate's enable is the OR of the bank's load condition, its domain's
  synchronized reset, zeroize and every synchronous clear of the bank: the
  gate is open for the whole reset and for every clear (P1). The flops have
  no asynchronous reset, so a gate closed by the state it guards would keep
  that state unknown or stale.
- The bank keeps its own load, reset and clear conditions, so its flops and
  their hold path are those of release 2.0 and only their clock changes.
- The two-flop synchronizers, the reset synchronizers, the handshakes'
  receiving flops and the TX FIFO's Gray pointers stay on the free-running
  clock. A bank loaded on a synchronized request takes its enable from a
  register after the synchronizer, never from an asynchronous input (P2).
- The passing bus registers stay ungated and keep their leaves (design
  review, Speed grade 1.25 GHz, G5). The line path's encoder, scrambler, RS
  remainder and gearbox load on the rate loop's same-cycle decision and stay
  ungated. The GHASH digit step, the RS remainder update, the rate loop's
  decision and the AES round stay one cycle.
- Each gated bank's module asserts, from the unit's idle condition in this
  specification, that the bank holds while the unit is idle. A mutant that
  widens a load enable then fails the bench's runs (P5). Small control
  registers that hold by their own logic stay ungated.

Nothing changes at the ports: the interface specification holds as it
stands, and shift still clocks every flop.

Enable timing
~~~~~~~~~~~~~

A gate samples its enable at its own clock pin, which stands one or two tree
levels ahead of its flops, with about 52 ps of setup at SS against about
23 ps at a flop's D pin. At 0.8 ns, after the 24 ps setup uncertainty, an
enable path has about 776 ps less clock-to-output (about 50 ps), the gate's
setup, the gate stage and leaf buffer ahead of the flops (about 60 ps) and
5% OCV on the clock paths (about 15 ps): about 600 ps of logic, some 90 ps
less than a register path. Enables are therefore decoded from registered
state in the unit or a neighbour's registered valid; one that would pass a
data path (the AES round, the GHASH multiplier, the rate loop's decision)
is registered a cycle earlier or its bank stays ungated. The AES round
(release 2.0's worst path, +43.1 ps at SS) has both ends behind the AES
core's gates, whose enable is the round state.

Clock tree
~~~~~~~~~~

The gates are placed by the placer with their banks, and the scan stitch
moves each gate's clock pin to the group root that holds most of its flops,
cloning it for any other group as for the frame buffer's capture gates. The
tree builder balances the gated branches against the free ones; with fewer
flops on each free branch, it picks buffer sizes by load from BUFx4f,
BUFx6f, BUFx8 and BUFx12f rather than BUFx12f everywhere. The aims stay: 50
ps slew, 20 ps skew, port skew of ``clk_core`` within 40 ps, and the macros'
45 ps lead at FF. The hold cells that follow from the new skew are counted
against what they cost.

Test
~~~~

Scan, the chains, the groups, the lockup rule and the scan shift simulation
are unchanged. The four-state reset simulation runs on the RTL and on the
final netlist, and fails where a flop behind a bank gate with a synchronous
reset is unknown after reset. The key-residue unload also runs after a
zeroize issued while the key load is idle.

Estimate
~~~~~~~~

With the load rates measured, the 5,964 flops of the candidate banks save
about 7.3 mW of clock power (n x (1 - e) x 1.3 uW summed), less about
0.2 mW for some 100 gates with the copies that scan grouping makes, and the leaf buffers behind them about 2 mW of the
tree's 7.45 mW: about 44 to 45 mW at the workload, inside 48.6 mW with room
for the hold cells of a gated tree. The 1.125 GHz grade of the same layout
should come near 40 mW. Lower power lowers the drop in both grades. Each
layout attempt is judged at placement and after the tree by the flow's own
power estimate with the workload's activity, and by sign-off's power once it
looks closed.

Narrow slice derivative (release 2.2)
-------------------------------------

Release 2.2 adds a second outline of the release 2.1 block for a line card
chip whose slice columns are at most 137 um wide. The RTL, bench,
constraints, clocks, modes, port budgets, macros, scan rules, GHASH digit
(16) and clock gates are release 2.1's, and both outlines place the one
synthesized netlist. The narrow slice is signed off in both grades by
``signoff/alcor_dstx_narrow_1250.toml`` and ``signoff/alcor_dstx_narrow.toml``
against the same targets as the standard slice (setup and hold in every mode,
the 5 ps hold aim, at most 48.6 mW at the workload at 1.25 GHz, IR within 3%,
SLVT at most 28%, chains, spares, clock slew, port skew and macro lead), plus
the outline goals of its limits. The standard slice stays as released: its
final DEF must stay byte-identical to release 2.1's.

The flow takes the slice from ``DESIGN`` (``standard`` or ``narrow``). Each
slice's outline, table field, bump offset and pin site table stand in
``flow/slice_standard.tcl`` and ``flow/slice_narrow.tcl``, and each builds in
its own folder (``build`` and ``build/narrow``). Everything else in the flow
finds its objects by query, as before.

Outline
~~~~~~~

The narrow slice keeps the standard slice's area, so that the same netlist
starts at the same utilization: the synthesized cells and the macros take
53.3% of it, the figure the outline was fixed by at RTL freeze, and the
floorplan check, which counts every flop at the size of its scan twin,
reads 54.1% on the standard slice and 54.2% on the narrow one (band 51 to
55%). At the 137 um limit the width is 2,535 sites (136.89 um), and the
locked area of 24,320 um2 over 136.89 um leaves 658 rows (177.66 um). That
is 24,319.9 um2 at an aspect of 1.298 (limit 1.3). 2,537 sites and 659 rows
would break the area goal.

.. list-table::
   :header-rows: 1

   * - Item
     - Standard slice
     - Narrow slice
   * - Die
     - 162.00 x 150.12 um
     - 136.89 x 177.66 um
   * - Sites, rows
     - 3,000, 556
     - 2,535, 658
   * - Routing channel to the next slice
     - 49.88 um
     - 22.34 um
   * - Bumps on the die
     - 16 (8 VDD, 8 VSS), from the die origin
     - 12 (6 VDD, 6 VSS), centred
   * - Band 1 (framer, AES, GHASH)
     - 48.8 um
     - 32.7 um
   * - Band 3 (line path)
     - 25.0 um
     - 16.0 um
   * - Table field
     - flush with the south edge
     - centred in height

The slice pitch stays 200 um, four bump pitches, so every slice of the column
sees the bumps in the same phase. The channel above a slice carries its 157
north pins other than the bus across on M4 and M6, and 22.34 um holds about
465 M4 and 349 M6 tracks.

Floorplan
~~~~~~~~~

The data flow keeps its four bands from west to east.

- Band 0: FB0 flush with the west edge and FB1 10 um east of it, both
  mirrored so that their pins face east and centred in height, which leaves
  46.8 um of rows above and below them.
- Band 1: framer, AES and GHASH between FB1 and the table field.
- Band 2: the nine table macros in three columns of three (42.79 um wide,
  127.62 um tall), pins facing west, ending 16 um short of the east edge.
  The field is centred in height at y = 25.008 um, which leaves 92 full
  rows (24.84 um) below and above it, clear of the 1 um halo. Flush with one edge, that
  edge would keep 92.1 um of row for the 576 bus registers, which need about
  777.6 um of row in eight rows (105% full). Centred, each edge keeps the
  whole width, 71% full.
- Band 3: the line path at the east edge, under the ``tx_*`` pins.
- The bus registers fill the first eight rows inside the north and south
  edges, and ``pass_out[i]`` stays at the x of ``pass_in[i]``. The internal
  cycle from the north to the south register now spans about 177 um.

A column of four table macros is 170.4 um tall, which leaves under 14 um of
rows at the edges, and a column of five does not fit the height. Three
columns of three is therefore the only arrangement that keeps full-width
rows at both edges. The 10 um channel between FB0 and FB1 and the 8 um
channels between table columns are narrower than the 14 um row rule, so
they carry no rows.

Pins
~~~~

The M5 straps stand in VDD and VSS pairs every 2.7 um, each pair two
0.12 um straps 0.072 um apart (0.312 um in all), and a pin stays 0.2 um
clear of a strap's edge, which leaves a 1.988 um window each
period. At every fourth M5 track the north edge holds only 554 to 558 sites
for 576 bits, so the bus takes the nearest free track at a spacing of three
tracks (0.144 um), as ``flow/pins.tcl`` already places pins. The line, AHB
and test pins keep the standard slice's order along each edge, scaled to the
narrow outline (``flow/pin_sites_narrow.tsv``, written by ``scripts/pin_sites.py
derive``), and each takes the free track nearest to its place.

``scripts/pin_sites.py count`` runs ahead of every floorplan and stops it
where an edge and layer have fewer free sites than pins:

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Pins
     - Sites, standard
     - Sites, narrow
   * - North M5 (``pass_in``)
     - 576
     - 838
     - 706
   * - South M5 (``pass_out``)
     - 576
     - 838
     - 706
   * - North M7 (AHB, test, clock and scan)
     - 157
     - 764
     - 643
   * - East M6 (line)
     - 66
     - 637
     - 754
   * - West M6 (frame input)
     - 95
     - 637
     - 754

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the standard slice's: M1 and M2 rails, M5 to M7 straps and the
M8 and M9 mesh at minimum spacing (0.48 um at 0.04 um on a 1.04 um pitch),
so the mesh has no width left to give. The levers are the bump offset, the
M5 to M7 straps and where the dense power sits. Three columns by four rows
of the checkerboard fall on the die, six feeds per net against eight. With
the array centred (VDD nearest the origin at x = 18.45 um, y = 13.83 um,
then every 50 um) the corners are 66.4 um from a feed of their own net
against 51.4 um on the standard slice, and the north edge's VDD and the
south edge's VSS each have one bump in the nearest bump row against two.
An array at the die origin would leave the east and north edges further
still from their feeds. The flow's own drop of each attempt after the tree
(``make ir-estimate``) and the own IR check at both activities, both bump
phases and both grades on the final layout judge the array; the first
narrow layout read 14.28 mV at 1.25 times the workload after the tree,
against 15.33 mV for the standard slice's final layout. The chip must give
every slice this offset, and every column a pitch that is a multiple of
100 um, so that each slice sees VDD where it was signed off; the
integration notes say so. ``scripts/power_sources.py`` writes the feed points of each slice into
its sources file from the offset and the floorplan's M9 straps.

Clock trees
~~~~~~~~~~~

The plan of release 2.1 holds across the taller die, and the clock's
longest path from the root to a sink grows from about 227 um to 242 um of
Manhattan length. The root multiplexers
stand 3 um under the ``clk_core`` pin at the middle of the north edge. The
bank gates are placed with their banks, and the tree builder sizes buffers
by load for a 50 ps slew and 20 ps skew aim at SS. The table's root buffer
stands in band 1 half-way up the centred field, and the macro branches are
built again for its new place. Leaves whose sinks are at least half
``pass_in`` registers are raised one level, as on the standard slice. The
``pass_in`` and ``pass_out`` registers lie about 177 um apart and must stay
within the port skew that sign-off allows (40 ps at 1.25 GHz, 30 ps from
the mean), and the macros must lead their drivers by 45 ps at FF. On the
signed-off narrow layout the flow read the macros' lead after the tree at
138.0 ps or more at SS and 79.7 ps or more at FF (aims 80 and 45 ps), and
sign-off read a port skew of 27.9 ps at SS, with the ``pass_in`` registers
27.9 ps ahead of the mean.

Scan and spares
~~~~~~~~~~~~~~~

The four shift groups stay four vertical slices of the die, cut after the
first placement where each holds a quarter of the flops (about 34 um wide on
average), with 32 chains of 292 or 293 flops and a lockup latch where a
chain changes tree. The spare lattice keeps its 20 um pitch: on 136.89 x
177.66 um it gives 63 tiles, and a module goes to every tile whose centre
has rows. Above and below the frame buffers and the field, the centres of
some tiles with rows over a quarter of their area fall on a macro, and there
the module stands at the centre of the tile's rows instead (a rule that
leaves the standard slice's field as it was). That gives 45 modules, 675
cells (1.37%). The field check measures the Manhattan distance from every
standard-cell site to the nearest free spare of each function, and read
24.4 um at worst on the first placement with this rule (limit 25 um). The
tiles just below the field hold 24% rows and get none.

Build and run time
~~~~~~~~~~~~~~~~~~

``make signoff`` synthesizes once, then builds and judges both slices side
by side, each with its own steps and logs: the flow to GDS, both grades'
sign-off runs, every own step, the hand-off and ``--release`` on the slice's
1.25 GHz configuration. The standard slice's flow runs on 8 threads and its
sign-off runs on 8 jobs; the narrow slice's flow runs on 6 threads and its
runs on 7 jobs, so that the two together fit the 15 cores. Both thread
counts are pinned; the narrow slice's flow gave the same database at 6 and 8
threads.

We measured each stage's thread use on the standard slice, the release 2.1
layout, from the CPU time over the wall time of one run, with the load and
memory of the machine sampled every 10 s:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads in use, mean
     - Memory
   * - Synthesis
     - 6 s
     - 3.2 of 8
     - 0.6 GB
   * - Flow, floorplan to GDS and picture
     - 4.9 min
     - 3.3 of 8
     - under 15 GB for the whole machine
   * - One sign-off run (1.25 GHz, 8 jobs)
     - 24 min
     - 6.5
     - 7 GB in its largest process
   * - Own steps (floorplan, gate enables, spares, chains, scan, reset, key
       residue, IR of both grades, setup classes)
     - 2.9 min
     - 1.7
     - 2.2 GB in its largest process
   * - Hand-off of both grades
     - 2.7 min
     - 2.7
     - 1.0 GB in its largest process

The own steps ran with the simulator's compiled models at hand; from an
empty build folder, release 2.1's run gave each under a minute but the IR
checks and the hand-off (about 4 minutes). That run took 130 minutes for one
slice, with three sign-off runs of 35 to 44 minutes.

Within each slice the steps run one at a time: the flow, the two grades'
sign-off runs, the own steps, the hand-off and the release run. The slices
run side by side, so at most two stages share the machine: both flows (14
threads), a flow and a sign-off run (14 or 15), or two sign-off runs (15).
Two sign-off runs and the narrow slice's flow held under 30 GB of the 47 GB.
With sign-off runs of 24 to 28 minutes, as measured here, we expect about
100 minutes for ``make signoff``; with release 2.1's run lengths, scaled by
8/7 for the narrow slice's 7 jobs, about 165 minutes. Run one slice after
the other, the same run would take about 4.9 hours. Each fits the six
hours.

CI places the narrow slice as well, after the standard slice's steps, and
runs its floorplan, pin site, spare field, chain and passing bus checks and
``signoff run --early`` on its 1.25 GHz configuration. CI with both slices
took 11 minutes.
