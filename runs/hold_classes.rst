Hold cells by class
===================

The signed-off layout of run signoff-full3 held 5,844 hold cells among
53,948 placed instances. We counted them with ``make hold-classes``, which
follows each hold cell to the pins it protects and times every mode at FF and
SS in a session of its own on the final extraction. Each class was then
traced to its cause, and the fixes below went into the flow one at a time.
Every build ran the full flow to the final database.

Runs
----

- signoff-full3: the layout signed off before this round (RTL of dce374c).
- trial-new: the zeroize RTL of 0cc508c with the scenes made before the
  constraints (see flow_modes.rst), otherwise the old flow.
- trial-lead4: as trial-new, with the ``pass_in`` leaves raised one tree
  level and a BUFx16f macro branch driver in place of the BUFx24.
- signoff-full4: as trial-lead4, with the chains reordered by clock leaf
  after the tree. This is the layout of run signoff-full4 (commit f805466).

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-full3
     - trial-new
     - trial-lead4
     - signoff-full4
   * - table macro inputs
     - 361
     - 118
     - 64
     - 68
   * - frame buffer macro inputs
     - 0
     - 0
     - 0
     - 0
   * - ``pass_in`` registers
     - 1,310
     - 1,153
     - 944
     - 961
   * - scan hops within a tree
     - 2,998
     - 3,300
     - 3,363
     - 2,838
   * - lockups and hops between trees
     - 0
     - 0
     - 1
     - 0
   * - crossings and synchronizer first stages
     - 264
     - 392
     - 411
     - 470
   * - other input ports (``scan_in`` among them)
     - 564 (308)
     - 382 (130)
     - 367 (111)
     - 371 (107)
   * - output ports
     - 98
     - 44
     - 124
     - 127
   * - register to register in one clock
     - 249
     - 325
     - 320
     - 322
   * - total hold cells
     - 5,844
     - 5,714
     - 5,594
     - 5,157
   * - placed instances (without fill and taps)
     - 53,948
     -
     -
     - 53,122
   * - placed instances without hold cells
     - 48,104
     -
     -
     - 47,965

Classes move between runs by a few dozen cells from placement alone, since
each settings change reran the flow from the floorplan.

Causes and fixes
----------------

**scan_in (308 cells).** The flow read the shift constraints before their
scenes existed, so the scan ports' budgets counted from the ideal edge, about
400 ps ahead of the shift trees, and repair bought back the difference with
delay cells. Making the scenes first brought the class to about 110, the cost
of a zero minimum input delay at the mean arrival.

**Table macro inputs (361 cells).** The same fix removed most of them (the
class was mostly shift paths), and a lighter branch driver beside the root
multiplexer took the rest down to 68. See R12 below.

**pass_in registers (1,310 cells).** The registers sat at the mean clock
arrival (+0.8 ps at FF), but the locked budget has no minimum input delay, so
hold compares their late clock with the early mean. With 5% OCV on about
190 ps of tree that alone costs about 19 ps, two cells a bit. Leaves whose
sinks are at least half ``pass_in`` registers now hang one tree level higher
(19 leaves), which puts the registers 18 ps ahead of the mean at SS (least
-28 ps, within sign-off's 44 ps port skew). The class fell to 961.

**Scan hops (2,998 cells).** The chains were stitched by location before the
tree existed. Of 9,239 hops, 2,016 joined flops on different leaves, whose
skew and OCV reach the scan data pin. Reordering each chain by leaf after the
tree cut those hops to 769, and the class to 2,838. The rest protect hops
within one leaf: with one functional load on QN, the flop's clock-to-output at
FF falls just short of the hold time, the 8 ps uncertainty and the flow's
10 ps margin. Most of them are added after routing: the clock tree stage
added 2,194 hold cells in all, routing 1,548 and the ECO 1,415, each stage
restoring the 10 ps margin that the next parasitics took away.

**Crossings (470 cells).** These are not crossings in function. In shift the
line and AHB trees share a shift clock with a core tree, and their paths into
data pins are timed there with up to 110 ps of skew between the trees. The
data pin is deselected while ``scan_en`` is 1, but neither the flow's timer nor
sign-off drops the check, and we left it timed rather than add an exception.

**Clock skew.** Sign-off's clock skew figure (87.7 ps in signoff-full3,
75.9 ps in signoff-full4) is set by the frame buffer macros' deliberate lead
of about 78 ps over the flops that drive them, not by the flop trees. The
ports' registers stay within 27 ps of the mean in func (a raised ``pass_in``
register, limit 44 ps) and 67 ps in shift (limit 250 ps).

R12: table macro clock lead
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Least lead at FF
     - Mean lead at FF, by macro
   * - signoff-full3
     - -4.8 ps
     - 2.8 to 31.1 ps
   * - trial-new
     - 15.4 ps
     - 19.7 to 43.2 ps
   * - signoff-full4
     - 20.1 ps
     - 23.2 to 46.5 ps

One of nine table macros meets the 45 ps of R12. The frame buffer leads by
76 ps or more. The table's branch runs about 110 um from the root
multiplexer at the north edge to the field, and on ASAP7's thin M6 and M7 its
wire delay is the same at FF as at SS while the flops' five-level tree gets
faster. Two other branches were tried on the trial-new build and dropped:

- Wide wires (three times the width) on the branch: the lead at the clock
  tree stage reached 45.6 to 53.8 ps, but the router drew every segment at the
  default width, and after extraction the lead was 19.7 to 43.2 ps again.
- One BUFx24 halfway up the field driving all nine pins: the far pins lost
  77 ps in the wire, and six macros fell behind their flops (-25 to -12 ps).

Closing R12 needs a root multiplexer of the table's own beside the field, a
seventh clock multiplexer in the RTL and a tree that starts apart from the
other three core trees. With 68 hold cells left on the table's inputs, we did
not change the clock architecture for it.

Release 1.1
-----------

Release 1.0 (run signoff-full4) kept 5,157 hold cells. Three causes were
fixed for release 1.1, and the classes were counted again with
``make hold-classes`` on each build's final database. Hold cells now come
only from the ECO stage, so each idea was judged on a full build to the final
database (about four minutes) rather than at the tree or global route.

- h1: hold is repaired once, in the ECO stage on extracted wires, with a
  5 ps margin derived from the flow's timer against sign-off (plan, timing
  repair). The constraints are read after the parasitics, one corner per
  mode, so the port budgets take sign-off's reference register. The shift
  constraints disable the scan flops' unconditioned data check.
- 1.1: h1 with the table's own clock root (runs, table clock root). This is
  the released layout.
- h2: h1 with both functional clock pins of each root multiplexer on one
  tree net (taken back).
- h3: h1 with the leaves of the ``pass_out`` registers lowered one level
  (taken back).
- hc: 1.1 with ``pass_in`` leaves raised a second level wherever their
  registers stayed less than 12 ps ahead of the core mean (taken back).

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-full4 (1.0)
     - h1
     - 1.1
     - h2
     - h3
     - hc
   * - table macro inputs
     - 68
     - 60
     - 0
     - 69
     - 70
     - 0
   * - ``pass_in`` registers
     - 961
     - 957
     - 1,176
     - 1,024
     - 992
     - 1,019
   * - scan hops within a tree
     - 2,838
     - 544
     - 590
     - 383
     - 632
     - 734
   * - crossings and synchronizer first stages
     - 470
     - 0
     - 8
     - 0
     - 0
     - 22
   * - other input ports (``scan_in`` among them)
     - 371 (107)
     - 413 (113)
     - 436 (117)
     - 397 (109)
     - 410 (111)
     - 533 (114)
   * - output ports
     - 127
     - 294
     - 139
     - 353
     - 65
     - 37
   * - register to register in one clock
     - 322
     - 259
     - 387
     - 291
     - 350
     - 575
   * - total hold cells
     - 5,157
     - 2,527
     - 2,736
     - 2,517
     - 2,519
     - 2,920

h1 met the aim of half the cells of release 1.0 (at most 2,578). The
table's clock root adds 209, so release 1.1 misses that aim by 158 cells
(53% of release 1.0's count) and closes R12 instead.

**Scan hops (2,838 to 544).** The tree, global-route and ECO stages each
repaired hold to a 10 ps margin on parasitics that the next stage replaced.
One repair on extracted wires, to the 5 ps that the flow's timer can be
kinder than sign-off, leaves 544 cells on the same-leaf hops.

**Crossings (470 to 0).** These were shift-mode paths into scan flops' data
pins from another tree on the same shift clock. The SDFH cell's data checks
are conditioned on ``!SE`` and follow the case, but one check has no
condition. The shift constraints now disable it, and the flow checks prove
``SE`` at 1 on all 9,239 flops so named.

**Output ports (127 to 294).** With the reference register now the one that
sign-off takes, the flow repairs ``pass_out`` hold to sign-off's figure
rather than to a kinder one. Lowering the ``pass_out`` leaves (h3) took the
class to 65, but scan hops and register paths into those leaves, with the
``pass_in`` class, took about 220 cells back, so it was dropped.

**Table root (1.1).** The tree builder balances the rest of group 2 to the
table's flops, which now sit two buffers further down, so group 2 runs 7 to
16 ps behind the other core roots at SS. Its ``pass_in`` registers lose most
of the lead that the raised leaves give them (the class grows by 219, nearly
all on the bits of group 2), and register paths from other roots into
group 2 gain 128. The table's inputs need no cell, and the output class
falls by 155. Raising the late ``pass_in`` leaves a second level (hc) took
that class back to 1,019, but made other inputs, hops and register paths
worse, 2,920 in all, so it was dropped.

**pass_in registers (961 to 957 in h1).** What remains is the budget itself. With
no minimum delay at the mean arrival, hold compares the early clock of the
reference register with the late clock of the ``pass_in`` register, and a
port path gets no common-path credit, so 5% OCV on both clock paths (about
17 ps at FF), the 8 ps uncertainty and the 5.5 ps hold time stand against
the input buffer and wire. The raised leaves already clock these registers
about 18 ps ahead of the mean at SS, within the 44 ps of port skew. The timer
also takes the root multiplexer's early edge through its select term and the
late edge through its consensus term, which tree leaves of different delay
drive. Putting both pins on one net (h2) did not reduce the class (1,024), so
it was dropped. The repair inserts a cell of the largest delay for area and
leaves a median of 23.5 ps of hold slack at these registers at FF.
