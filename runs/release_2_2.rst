Release 2.2: the narrow slice derivative (runs standard-2.2 to release-2.2)
==========================================================================

Release 2.2 builds the release 2.1 netlist on a second outline, 136.89 x
177.66 um, for slice columns at most 137 um wide, and keeps the standard
slice as released. Flow figures come from the flow's own extracted timing
and ``make power-estimate``; sign-off figures from ``signoff run``.

Standard slice from the shared flow (standard-2.2)
--------------------------------------------------

The flow now takes the slice from ``DESIGN``, with each slice's outline,
table field, bump offset, bus rows and pin site table in its own settings
file. The standard slice was built again from the release 2.1 synthesis in
the working build folder on 8 threads, and its final DEF compared with the
one of the release 2.1 run from a clean checkout:

::

    d4b8e9f274293ea5e1e7667d7573ef14  release 2.1 (run release-2.1), final DEF
    d4b8e9f274293ea5e1e7667d7573ef14  standard-2.2, final DEF
    d4b8e9f274293ea5e1e7667d7573ef14  release-2.2 from a clean checkout, final DEF of the standard slice

``scripts/pin_sites.py count`` now runs ahead of every floorplan. On a copy
of the narrow slice's settings cut to 110 um wide it stops the floorplan
(``tests/pin_sites`` runs this and a four-track spacing):

::

    pin sites: north M5   110.000 um    567 sites   576 pins  SHORT
    pin sites: south M5   110.000 um    567 sites   576 pins  SHORT
    pin_sites.py: 2 edge layers have fewer sites than pins

The placement rule added for the narrow slice's spare field (below) was
checked on the standard slice by placing it again: its placed DEF is byte
for byte the same. After each later flow change (the bus rows, the scan
input delay cells, both set for the narrow slice alone) the standard slice
was built to GDS again in a scratch folder, and its final DEF stayed
d4b8e9f2. Sign-off of the rebuilt layout with the split
configurations (bump feeds in ``signoff/alcor_dstx.sources.toml``) gave
SIGNOFF PASS with 29 checks in each grade and every figure of
runs/signoff.csv (24 minutes at 1.25 GHz on 8 jobs; 1.125 GHz beside the
narrow slice's runs).

Narrow slice attempts
---------------------

Every attempt is a whole flow from the shared synthesis to GDS, judged at
placement and after the tree before routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placement
     - After the tree (SS)
     - Routed and repaired
     - What failed
   * - narrow-1
     - first floorplan: field centred, band 3 16 um, bus in 8 rows
     - setup -4.8 ps (one path, table read word to ``tbl_rsp_usable``)
     - setup +26.7 ps, hold -47.9 ps before repair
     - global route 100% at the tightest spot, 0% of the die over; 0 router
       violations; setup +22.2 ps, hold +5.0 ps at FF; 3,051 HB hold cells
     - spare field at placement: 4 tiles with rows and no module, a site
       29.3 um from a spare (limit 25)
   * - narrow-2
     - spare module at the centre of a tile's rows where its centre falls on
       a macro
     - spare field passes (45 modules, 675 cells, 1.37%, 24.4 um)
     - setup +27.9 ps, hold -62.1 ps before repair
     - the hold repair stopped with no room for hold cells after 2,215 HB cells;
       hold -153.4 ps in shift at SS and -19.6 ps at FF
     - hold at the first flop of the chains that start at the north edge
   * - narrow-3
     - bus registers in 10 rows at each edge
     - setup +63.2 ps; spare field passes
     - setup +30.9 ps, hold -69.0 ps before repair (TNS -32.8 ns);
       41.45 mW; drop 14.28 mV at 1.25 times that
     - global route 97% at the tightest spot, 0% over; 0 router violations;
       setup +17.7 ps, hold +5.1 ps at FF, +16.8 ps at SS; 3,399 HB hold cells
     - SIGNOFF PASS in both grades, but the hand-off's shift hold reports
       read -4.3 ps at FF and -3.5 ps at SS on four scan inputs
   * - narrow-4
     - one HB4 on each scan input ahead of the hold repair (a trial on the
       routed database of narrow-3)
     - as narrow-3
     - as narrow-3
     - setup +15.4 ps; the repair put fewer hold cells on the scan inputs
     - hand-off shift hold still -1.6 ps at FF
   * - narrow-5
     - four HB4 on each scan input ahead of the hold repair
     - as narrow-3
     - as narrow-3
     - 0 router violations; setup +15.7 ps, hold +5.0 ps at FF, +16.5 ps at
       SS; 3,308 HB hold cells and 128 scan input delay cells; hand-off
       shift hold +22.2 ps at SS, +8.6 ps at FF
     - nothing; the release layout

The first flow at 8 threads and again at 6 gave the same database at every
stage, so the narrow slice is pinned at 6 threads to share the machine with
the standard slice's runs.

narrow-1 lost the spare field: the lattice of the standard slice puts a
module only where a row runs under the lattice point, and on the narrow
outline four tiles above the frame buffers and the table field have rows
over 30 to 40% of their area with the point on a macro. The field check
wants a module in every tile with a quarter of rows, and the farthest site
(0.03, 132.16) was 29.3 um from a spare. narrow-2 puts such a module at the
centre of the tile's rows.

narrow-2's hold repair stopped early: "No room was found in the rows for
more hold cells". The worst endpoints were the first flops of the chains of
groups 0 and 3, north bus registers in the top row, which need about 150 ps
of delay behind ``scan_in``. The top eight rows were full (97 to 109% of
cell area by 10 um bin, against 35 to 76% in the four rows below): 576
registers at 1.35 um take 71% of 8 x 136.89 um, and their 576 port buffers
and the ``pass_in`` hold cells filled the rest. narrow-3 gives the bus ten
rows at each edge (57% for the registers); the repair then placed every
hold cell and closed.

narrow-3 after the tree, from ``make power-estimate POWER_STAGE=cts`` and
``make ir-estimate POWER_STAGE=cts``:

::

    group             internal  switching   leakage     total   (mW)
    sequential           6.882      1.142     0.033     8.058
    combinational        3.028      7.632     0.042    10.702
    clock network        1.756      2.270     0.004     4.030
    macros              18.663      0.000     0.000    18.663
    total               30.330     11.045     0.079    41.454

    activity    bumps       net   drop mV  drop %
    functional  signed_off  VDD     13.53   1.933
    functional  signed_off  VSS     14.27   2.038
    functional  swapped     VDD     14.28   2.040
    functional  swapped     VSS     14.14   2.021

The worst setup endpoints of narrow-3 are bus inputs (``pass_in[140]``
+17.7 ps in the flow), as on the standard slice; the table read path of
narrow-1's placement closed after the tree.

narrow-3 passed sign-off in both grades (runs narrow-1250 and narrow-1125,
setup +25.1 ps at SS and hold +8.2 ps at FF at 1.25 GHz), but the hand-off
of that layout read negative shift hold on four scan inputs of group 2:

::

    handoff: hold shift_ss   hold_wns     -3.5 ps  hold_tns      -6.6 ps  violations 2
    handoff: hold shift_ff   hold_wns     -4.3 ps  hold_tns      -9.3 ps  violations 4
    scan_in[19] u_pass_bus.u_north.q[353]$_DFF_P_ -4.3
    scan_in[20] u_pass_bus.u_north.q[367]$_DFF_P_ -3.9

The hand-off's resolved constraints write every ``scan_in`` budget of a
shift clock against one register clock pin, the one nearest the mean when
both corners are loaded; for ``clk_shift2`` that is
``u_pass_bus.u_north.q[312]``, which at FF is clocked 32.5 ps ahead of the
group's mean (400.9 against 433.4 ps). Sign-off and the flow take the mean
at each corner and read those paths at about +28 ps and +8 ps. The group's
port registers spread over 44 ps at FF on the narrow slice against 35 ps on
the standard one, which read +4.1 ps in the same report. The timing model
sessions, which load one corner at a time, also read -4.9 ps in shift at FF.

One delay cell ahead of the repair (narrow-4) only replaced hold cells that
the repair would have put there. A cell put in after the repair stopped the
second round's extraction on the unrouted cells, so narrow-5 puts four HB4
cells on every scan input ahead of the repair, about 120 ps at FF, more than
the 83 ps that the worst scan input needs in the flow: the repair adds none
there, and the hand-off reads +22.2 ps at SS and +8.6 ps at FF in shift.
Setup in shift is not at risk (+361 ps at SS). The standard slice sets no
such cells, and its final DEF stayed byte-identical.

Sign-off of the narrow slice (narrow5-1250, narrow5-1125)
---------------------------------------------------------

``signoff run signoff/alcor_dstx_narrow_1250.toml --record`` and
``signoff run signoff/alcor_dstx_narrow.toml --record`` on narrow-5 (layout
inputs of commit 66df445), side by side on 7 jobs each: SIGNOFF PASS, 28
checks each, about 30 minutes. Setup and hold in ps at 1.25 GHz (func
setup at 1.125 GHz in brackets):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +25.6 (+111.9)
     - +112.3 (+198.5)
     - +158.5 (+244.8)
     - +22.1
     - +13.8
     - +8.3
   * - shift
     - +379.1
     - +594.0
     - +712.5
     - +22.1
     - +13.8
     - +8.3
   * - capture
     - +2,248.9
     - +2,278.8
     - +2,293.8
     - +22.1
     - +13.8
     - +8.3

- The worst setup path is a bus input, ``pass_in[81]`` to its north
  register, as on the standard slice (+46.2 ps there). The narrow slice's
  internal cycle from the north to the south bus register, 177 um, is not
  near the worst.
- Hold at FF is +8.3 ps (standard slice +2.8 ps), on a framer read entry
  hop; the flow read +5.0 ps.
- Port skew of ``clk_core`` 27.9 ps at SS against 40 ps; clock slew at most
  34.0 ps at a register pin; mean core clock arrival 345, 259 and 210 ps at
  SS, TT and FF.
- Power at the workload: 41.42 mW at 1.25 GHz against the 48.6 mW goal
  (18.68 mW macros, 7.91 mW sequential, 10.87 mW combinational, 3.96 mW
  clock network, 79 uW leakage inside the groups) and 37.70 mW at 1.125
  GHz. Sign-off's drop 13.6 mV (1.95%) and 12.3 mV (1.76%) against 2.4%.
- Goals: width 136.89 um (at most 137), area 24,320 um2 (at most 24,320),
  aspect 1.2978 (at most 1.3), underrun 0, bus latency 2 cycles.
- Bench 17 of 17, 24 of 24 gate-level items on both netlists, coverage
  99.356% and 97.207%, mutants 30 of 30 and 19 of 20, equivalence,
  crossings, DRC and LVS pass. 53,410 placed cells, 7,760.5 um2 of cells,
  449,899 um of wire.

narrow-3 had passed both configurations as well (runs narrow-1250 and
narrow-1125: setup +25.1 ps, hold +8.2 ps, 41.42 and 37.71 mW), and its
figures were replaced in runs/signoff.csv by narrow-5's.

Own checks and hand-off of narrow-5
-----------------------------------

- Floorplan (13 items, width and table field included), SLVT 2.1% of 53,410
  instances, passing bus and bump list: pass.
- Spare field on the final layout: 675 spares in 45 modules (1.26%), every
  site within 24.95 um of a free spare of each function (limit 25 um); the
  farthest sites lie in the tiles below the table field that hold 24% rows
  and no module.
- Chains: 32 in four groups of eight, 9,373 scan flops, 292 to 293 flops
  (0.3%), 2 lockup latches. Scan shift simulation through every chain,
  four-state reset simulation of the netlist and the RTL (1,239 gated flops
  known), key residue (0 of 1,568 bits) and the gate enable proof: pass.
- Own IR: 15.04 mV (2.15%) at 1.25 times the workload at 1.25 GHz and 13.62
  mV (1.95%) at 1.125 GHz, worst of both rails and bump phases, at the
  ``clk_core`` root under the north edge; 5.76 and 5.32 mV at shift
  activity, over the table macros.
- Setup classes at SS on the flow's timer: 7 bus input endpoints under
  +25 ps at 1.25 GHz (worst +20.8 ps), none at 1.125 GHz.
- Hand-off (``make handoff DESIGN=narrow``): every view of both grades
  written and checked under the cell name ``alcor_dstx_narrow``; hold
  reports +21.0 and +7.0 ps at SS and FF in func and capture, +22.2 and
  +8.6 ps in shift; the passing bus window across 22.34 um: up to 79.2 ps
  late (FF) and 336.3 or 422.5 ps early (SS). Excerpts in
  handoff_narrow_excerpts.txt, drop maps in handoff_narrow_ir_*.png.

Slices compared
---------------

.. list-table::
   :header-rows: 1

   * - Figure (1.25 GHz unless stated)
     - Standard slice (gate-1250)
     - Narrow slice (narrow5-1250)
   * - Outline
     - 162.00 x 150.12 um, aspect 1.08
     - 136.89 x 177.66 um, aspect 1.298
   * - Power at the workload; 1.125 GHz
     - 41.45 mW; 37.74 mW
     - 41.42 mW; 37.70 mW
   * - Sequential, combinational, clock network, macros
     - 8.04, 10.89, 3.85, 18.67 mW
     - 7.91, 10.87, 3.96, 18.68 mW
   * - Func setup SS, TT, FF
     - +46.2, +125.7, +165.8 ps
     - +25.6, +112.3, +158.5 ps
   * - Func setup at 1.125 GHz, SS
     - +132.4 ps
     - +111.9 ps
   * - Shift and capture setup at SS
     - +423.4, +2,218.7 ps
     - +379.1, +2,248.9 ps
   * - Hold SS, TT, FF
     - +20.1, +11.6, +2.8 ps
     - +22.1, +13.8, +8.3 ps
   * - Placed cells; hold cells; clock tree cells
     - 53,071; 3,315; 829
     - 53,410; 3,378 and 128 scan input delay cells; 907
   * - Cell area; SLVT
     - 7,714.4 um2; 3.9%
     - 7,760.5 um2; 2.1%
   * - Wire length
     - 444,988 um
     - 449,899 um
   * - Sign-off drop; own IR at 1.25 times; shift
     - 12.77 mV; 15.33 mV; 6.17 mV
     - 13.6 mV; 15.04 mV; 5.76 mV
   * - Chains; lockups
     - 292 to 293; 2
     - 292 to 293; 2
   * - Hand-off hold at FF, func; shift
     - +1.9 ps; +4.1 ps
     - +7.0 ps; +8.6 ps
   * - Passing bus window, late (FF); early at 1.25 GHz (SS)
     - 81.6 ps; 266.1 ps
     - 79.2 ps; 336.3 ps

The narrow slice's clock tree has 78 more buffers for the taller span, and
its setup at SS is 20.6 ps lower on the same bus inputs: the 576
``pass_in`` registers spread over ten rows instead of eight, and the pins
stand closer together.

Thread use (N4)
---------------

Each stage of the standard slice was timed with its CPU time; the load and
free memory of the machine were sampled every 10 s.

::

    stage                          wall      user+sys   mean threads  largest process
    synthesis                      5.7 s     19 s       3.3           0.6 GB
    flow, floorplan to picture     4.9 min   16.0 min   3.3           under 15 GB, whole machine
    sign-off run, 1.25 GHz, 8 jobs 24.0 min  155 min    6.5           7.0 GB
    own steps, 12                  2.9 min   4.8 min    1.7           2.2 GB
    hand-off, both grades          2.7 min   7.4 min    2.7           1.0 GB

The narrow slice's flow took 4.6 to 6.4 minutes on 6 threads; a sign-off
run of it took 28 minutes on 7 jobs beside another run. The machine's
load stayed at or under 15.8 and its memory under 28 GB while two sign-off
runs, a flow and a bench compile ran together.

Bench (bench-2.2)
-----------------

The bench is no longer locked, for the added tests alone; every run of
release 2.1 checks what it checked, and the workload is unchanged. The
design check allows twelve runs, which design.json already has, so the new
tests run at the end of two existing runs. ``git diff --stat`` of tb/
against release 2.1 (1851bdd):

::

    tb/alcor_dstx_tb.sv | 196 ++++++++++++++++++++++++++++++++++++++++++-
    1 file changed, 193 insertions(+), 3 deletions(-)

The three lines taken out are the core clock's generator, which can now
hold ``clk_core`` low (the same waveform while the hold is never set), and
the two dispatcher lines of the runs that gained the tests.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Checks
     - Specification
   * - ``line_reset_core_held`` (reset_line)
     - three line resets inside one core reset (one begun before it, one of
       minimum length, one longer): ``tx_data`` is 0 from the fourth line
       edge after ``rst_core_n`` falls until the core is released, checked
       on at least 60 cycles; then CORE_READY, line lock, traffic and
       counters
     - Line side during resets
   * - ``line_reset_core_clock_stopped`` (reset_line)
     - ``clk_core`` stops before a line reset and runs again about 150 ns
       before its release; the first word comes exactly ten line edges
       after the release
     - Line side during resets
   * - ``threshold_close_events`` (ahb)
     - two frames cross the threshold back to back with HCLK 20 times
       slower, so that their events reach EVENTS 6 cycles apart, over 12
       rounds that move the frame start one HCLK cycle each; every round
       must report both entries in order, and at least one must put the
       second event in the cycle of the clear that takes the first
     - Packet number threshold

Mutant 20 of release 2.1 inverts the reset enable of the line output's
core-running synchronizer's first stage, which then keeps its value in
reset. With ``clk_core`` running, ``core_running`` falls within about five
core cycles of either reset pin, so a line reset inside a core reset never
finds the first stage at 1, and the test that holds the core in reset passes
on the mutant as on the RTL. A line reset with ``clk_core`` stopped keeps
``core_running`` at 1, and the mutant starts the line one edge early. The
specification now says that the ten edges hold there too (Line side during
resets). Both new line tests were seen to fail on broken copies of the RTL:

::

    ERROR at 117994.8 ns: first word 9 line cycles after a line reset with the core clock stopped, not 10
    ERROR at 106061.6 ns: tx_data is efffc20000000079 18 line cycles into a core reset with line resets inside it

The event watcher of the threshold tests read PN_INDEX after the clear of
EVENTS bit 8, so an event arriving within the next job (about 5 ``clk_ahb``
cycles) could take the index of the one before. The tests that use it keep
it, since their events come at least 6 cycles apart and the watcher's bus
traffic places their writes. The new test uses a watcher that reads
PN_INDEX in the data phase of the clear, learns from ``ahb_irq`` one cycle
later whether bit 8 was set then, and keeps an event of the clear's own
cycle for the next job. On the new test the old watcher gave both events of
rounds 2 and 8 one index (``events from entries [ 63 63 ], expected [ 62 63
]``); the new one passes, with 2 of 12 rounds putting the second event in
the cycle of the clear.

The other survivor, mutant 95, forces true the compare ``ks_write_pointer ==
i`` that lets key-stream entry 0 load. The entry runs on its own gated
clock, whose enable is the same compare with the result strobe, or reset;
its test enable is ``scan_en``, held at 0 outside shift. Outside reset the
entry's clock only ticks when the compare is already true, so forcing it
changes nothing. In reset the gate is open, and the mutant can load entry 0
at the first reset edge only; the pointers and ``ks_stored`` restart at 0,
and the frame builder reads the entry only when ``ks_valid`` is set, after
it has been written again. No port sees the value, so no test at the ports
can kill it. It stays listed.

On the RTL at 1.25 GHz: 17 of 17 bench items, lines 99.356%, branches
97.207%, mutants 30 of 30 and 19 of 20 in control (release 2.1: 29 of 30);
at 1.125 GHz the bench passes as well.

Release run (release-2.2)
-------------------------

``make signoff`` in a clean clone of 339fa76 with an empty build folder and
the lock folder beside it (release_2_2.txt): synthesis once, then both
slices side by side, every step passed in 99 minutes. Each slice took 5 or
6 minutes to GDS, 29 to 30 minutes for each grade's sign-off run, under 2
minutes for its own steps, 3 minutes for the hand-off and 25 or 29 minutes
for the release run. SIGNOFF PASS with 29 checks (record included) for all
four configurations and for ``--release`` on ``alcor_dstx_1250.toml`` and
``alcor_dstx_narrow_1250.toml``. The final DEFs are d4b8e9f2 (the standard
slice, equal to release 2.1's) and b4fc2286 (the narrow slice, equal to
narrow-5's in the working build). The machine's load averaged 10.2 over the
run and peaked at 17.9 while a CI run shared its first 13 minutes, and its
memory stayed under 34 GB. The plan expected 100 to 165 minutes.

CI on a clean clone of a4ff8ed (whose only later change before the release
commit is the window script of the hand-off) with an empty HOME, beside the
release run: 25 passed, 0 failed in 12.8 minutes.
