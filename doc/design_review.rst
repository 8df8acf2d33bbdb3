Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault below was shown with a failing
case, and the plan was fixed for each. The last column names the test or run
that covers the case, and its state at the commit that holds this file.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Shift groups by band hold about 1,050, 2,270, 1,250 and 1,570 flops,
       so chains differ by far more than 5%.
     - high
     - Groups are four x-slices cut after the first global placement at equal
       flop counts, bus pins spread over the whole width, flops joined to
       their slice's root, straddling clock gates cloned.
     - chain-balance check on the placed database; scan shift simulation
   * - R2
     - A free-running divider has phases high when ``scan_en`` rises, so some
       groups see an extra edge at the start of shift.
     - high
     - Divider held in reset while ``scan_en`` is 0, out of the chains, a
       clock gate on each phase, ``clk_core`` stopped low by the tester.
     - netlist simulation of capture, shift, capture; shift timing
   * - R3
     - Sign-off adds ``macro_mw`` to the macros' own Liberty power, so the 11
       macros would count about 52 mW instead of 16.8 mW.
     - high
     - Power analysis reads run-time copies of the macro Liberty files with
       internal and leakage power set to zero.
     - ``power_mw`` and ``macro_power_mw`` of the sign-off report
   * - R4
     - Point feeds at a 50 um checkerboard on a narrow die drop 20 to 30 mV at
       1.25 times the peak, over the 21 mV allowed.
     - high
     - Outline near 166 x 150 um, dense M8 and M9 mesh, 80 mW peak budget,
       clock gating of idle units.
     - sign-off ``ir`` at the workload; own IR script at 1.25 times the peak
   * - R5
     - Slices stacked at a pitch that is not a multiple of 50 um see the bumps
       at eight offsets, and some fail the drop.
     - high
     - Slice pitch a multiple of 50 um; our IR script also runs the swapped
       checkerboard.
     - own IR script at both phases
   * - R6
     - Abutted slices bury the north-edge pins of the lower slice.
     - medium
     - Slices stack with a routing channel, ``pass_out[i]`` at the x of
       ``pass_in[i]``.
     - pin-order file; floorplan check of pin sides
   * - R7
     - Idle deletion after the scrambler and RS encoder breaks the ONU's
       descrambler and covers 31 blocks with parity while 27 are sent.
     - high
     - The encoder path stalls in parity slots, so the scrambler and RS
       encoder see only the 27 blocks that are sent.
     - bench check of every codeword's parity and every frame after
       descrambling; reference model
   * - R8
     - ``underrun_blocks`` as first written counts pipeline latency, so its
       goal of 0 could never be met.
     - medium
     - Only idles beyond the gap rule count, and only where the next frame
       was ready before the terminate block entered the encoder.
     - workload FIGURE line; hand-counted short trace
   * - R9
     - Macros power up with arbitrary contents, so a never-loaded entry can
       read as usable with good parity.
     - medium
     - Even parity, so a zero word is valid; every core reset ends with the
       zeroize sweep, with ``frm_ready`` low and commands held.
     - bench frames on never-loaded entries; gate simulation from random and
       all-ones starts
   * - R10
     - A two-flop synchronizer on ``rst_ahb_n`` drops a transfer in the first
       cycle after reset.
     - high
     - ``rst_ahb_n`` registered once as an AHB input.
     - bench access in the first cycle after each reset
   * - R11
     - A zeroize issued right after a load's acceptance can pass the entry
       before the load writes it, leaving a live key.
     - medium
     - The core takes one command at a time, and zeroize waits for an idle
       key-load engine.
     - Murphi protocol model; bench zeroize right after a load's acceptance
   * - R12
     - A macro clock that leads by 50 ps at SS leads by only 30 ps at FF,
       against the macros' 50 ps hold.
     - medium
     - Macro clocks lead their driving flops by at least 45 ps at FF; hold
       buffers go in band 1. The table has a clock root of its own beside
       the field (table clock root, below).
     - hold at FF in sign-off, on macro input pins; the hold-class report's
       lead of each macro against each driver at FF. Release 1.1: table
       macros 56.7 to 78.0 ps on average and 47.5 ps at the least driver,
       frame buffer 68.3 ps at least, no hold cell on a macro input
   * - S1
     - A packet number written back after a dropped frame revives an entry:
       after zeroize (0 becomes 1), after wrap (0 becomes 1 under the old
       key), or after a parity upset (a lower number gets fresh parity).
     - high
     - The write-back happens only for a usable entry whose nine words pass
       parity; otherwise the entry is left unchanged.
     - Murphi pipeline model; bench runs of several frames after each kind of
       drop
   * - S2
     - A two-bit Johnson divider rests with two phases high, so their clock
       gates hold enable through capture, and re-entering shift gives 16
       chains an extra edge that loses the captured bit nearest
       ``scan_out``.
     - high
     - Four phase flops in a shift chain, all reset to 0, the first fed by
       the inverse of the second, so every phase rests low.
     - scan simulation of shift, capture, shift
   * - S3
     - No rule says when a frame may start. Starting at end of frame hangs on
       a frame over 8 KB, and starting at start of frame starves when the
       source pauses.
     - medium
     - Store and forward, with frames cut at 1996 bytes and dropped, so the
       largest legal frame (2000 bytes with FCS) always fits the 8 KB
       buffer and a source pause never starves the line.
     - bench oversize, undersize and paused-source frames
   * - M1
     - Model: a core reset after a load is written but before its
       acknowledge reaches the AHB side makes the core take the same staged
       key again, so a packet number is sent twice.
     - high
     - A load is written only after its handshake has closed.
     - Murphi protocol model; bench core reset at each cycle of a load
   * - M2
     - Model: after an AHB reset the core still sees the request for about
       three cycles and can accept a load from staging registers being
       cleared.
     - high
     - The core resets its side of the handshake on the synchronized AHB
       reset and drops a load whose handshake has not closed.
     - Murphi protocol model; bench AHB reset at each cycle of a load
   * - M3
     - Model: ZEROIZE_DONE is set while a long frame that read the key before
       the sweep is still leaving under it.
     - medium
     - ZEROIZE_DONE waits until the framer holds no such frame.
     - Murphi protocol model; bench zeroize during a 1996-byte frame
   * - Z1
     - After a load, a frame and a zeroize, or after a core reset, the table
       read register, GCM control's key and subkey, the AES round key, state
       and output, and the command crossing's key still hold the last key.
       They have no reset, so a scan unload reads the key after
       ZEROIZE_DONE.
     - high
     - The key-load engine clears those registers once the zeroize has
       drained every frame that read the old key, in the cycle that sets
       ZEROIZE_DONE, and throughout the sweep after a core reset. The
       command crossing clears its key once the core is seen idle.
     - key-residue scan unload of the final netlist, after a zeroize and
       after a core reset

Table clock root (R12)
----------------------

R12 was still open at release 1.0, and the last branch design left for it
was a root multiplexer of the table's own beside the field, a change of the
clock architecture after RTL freeze. The proposal was reviewed against the
requirements alone before any work on it, with the figures of the proposal
as the only inputs, working concrete cases. The faults and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The lead becomes the table's local tree against a one-buffer macro
       branch, two stages of about 18 ps at FF less the branch wire: 33 ps
       at the nearest macro and 21 ps at the top of the east column, so no
       macro reaches 45 ps.
     - high
     - More stages between the table root and its flops than between the
       common point and the macros, with the branches taken off ahead of
       the table root.
     - clock tree stage lead report: 21.9 ps at the worst macro with one
       stage, 55.7 ps with the branches ahead of the root and two
       flop-side stages (runs, table clock root)
   * - T2
     - Nothing balances the new tree against the other core trees. Its feed
       wire does not scale with the corner, so the table arrives early or
       late by 6 to 42 ps depending on the feed, and the clock paths split
       at the pin, which doubles the OCV on table-to-core paths.
     - medium
     - One feed from the group-2 root (T4), so the table's subtree is part
       of the group-2 tree and the tree builder balances it.
     - latency of the table's flops against the rest of group 2: within
       1 ps; group 2 runs 7 to 16 ps behind the other core roots at SS,
       covered by sign-off's setup and hold in every mode
   * - T3
     - Two unmatched feeds (``clk_core`` and ``clk_shift2``) make the
       table-to-group-2 skew differ between func and shift, and add load to
       the ``clk_core`` port and its timing model.
     - medium
     - One feed from the group-2 root (T4).
     - no second feed exists; the ``clk_core`` port is unchanged
   * - T4
     - The RTL is frozen, and the change edits clock control and the top.
     - high
     - Build the same tree shape in layout alone: a clock buffer beside the
       field, fed from the group-2 root multiplexer, with the table's flops
       and macros under it.
     - built in the clock tree stage; equivalence, chains, scan simulation,
       bench and key residue on the final netlist in ``make signoff``
   * - T5
     - The AHB root also carries ``clk_shift2`` in shift, so a group-2 chain
       can pass from the table's tree to the AHB tree without a lockup.
     - medium
     - The table's subtree is a branch of the group-2 tree, not a new root,
       so a chain that leaves it stays on its group's tree; lockups stand
       where a chain changes root, as before.
     - chain check of the final layout; scan simulation
   * - T6
     - The far multiplexer switches its select later than the others, and
       a runt can leave it if ``scan_en`` changes with the test clock
       running.
     - low
     - No new multiplexer under T4. The tester holds the test clock low
       around each ``scan_en`` edge, as the integration notes require.
     - not applicable under T4
   * - T7
     - The crossing check must see the new root as ``clk_core``.
     - low
     - No new root under T4.
     - sign-off crossings
   * - T8
     - A chain reordered by leaf can start or end on a table flop, whose
       clock differs from the other port registers of its group.
     - low
     - The table's flops are balanced with the rest of group 2.
     - sign-off port skew
   * - T9
     - The new root and its feeds sit in the channel west of the field,
       where the table's pins, the passing bus and the highest drop meet.
     - low
     - The root stands 4 um west of the field, outside the macro halo.
     - sign-off routing and IR; own IR check

The table's root in layout is a BUFx16f 4 um west of the field, half-way up,
on the group-2 root net. It clocks the 648 table flops on that root through
two more BUFx16f, and the tree builder builds their subtree below. After the
tree, one BUFx16f for each row of three macros, on the group-2 net ahead of
the buffer that feeds the table root, drives the row's branch buffers. Eight
variants were tried at the clock tree stage (runs, table clock root). The
cost is about 209 hold cells, mostly at ``pass_in`` registers of group 2,
which the tree builder balances a few ps later to match the table's flops.

Packet number threshold ECO (release 1.2)
-----------------------------------------

The functional change of release 1.2 adds a register interface and a
crossing to the frozen design, so the proposal was reviewed against the
requirements, the interface specification and the proposed change alone,
before the RTL patch was written into the release. The cases worked were the
compare on the packet number's read and write-back path at 1.125 GHz, the
threshold and index crossings under each reset alone, the meeting cases of
the specification, scan of the new flops in their group, and where the new
cells land in the placed design. The faults and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Shift group 2 holds about 2,310 flops and takes all 77 new AHB flops.
       Placed beside the command crossing, right of the cut at x = 82.33 um,
       the core's 32 threshold flops join it too, and with the event
       crossing's flops the longest chain reaches 305 against a shortest of
       288, 5.9% apart.
     - medium
     - The new core flops hang on the group-1 tree beside the scheduler,
       where the compare reads them. The AHB flops are spread over the
       group's chains, and the change stage stops if a chain passes 302.
     - chain check on the change's final layout; scan shift simulation
   * - E2
     - The proposal held an event in the crossing only while a request was
       out. An event in the return-to-zero phase (request low, acknowledge
       still seen) would be dropped, and a second association would never set
       bit 8 after software cleared it.
     - medium
     - An event that does not launch is held whenever it comes, and the
       held index is loaded when nothing is held. The specification states
       that no event is lost while both sides are out of reset.
     - the change bench's back-to-back and clear-then-cross cases
   * - E3
     - A frame whose number was used and that a line reset then cuts counts
       in CNT_LINE, not CNT_SENT, yet the draft compared only the frames of
       CNT_SENT.
     - medium
     - The specification compares every frame whose packet number the core
       takes, and names the line-reset case.
     - the change bench's reset cases
   * - E4
     - The 4 plus 4 cycle bound fails where an earlier event has already
       reached EVENTS but its handshake is still returning to rest.
     - low
     - The longer bound is stated by the time since the earlier event, as
       seen at the registers.
     - the change bench's back-to-back cases
   * - E5
     - An AHB reset that meets a CONFIG before PENDING falls can leave the
       core with the new threshold although the command was withdrawn.
     - low
     - The specification says a CONFIG takes effect when the core accepts
       it, that one meeting an AHB reset may or may not have, and that
       software repeats it after an AHB reset.
     - specification only; the order is free
   * - E6
     - The draft tied the compare to the cycle of the entry read, one cycle
       ahead of the compare and the SCI load, so its take-cycle rule was off
       by one.
     - low
     - The rule is given at the ports: a frame is compared with the threshold
       of the same CONFIG as the SCI that it carries.
     - the change bench's mid-frame CONFIG case

No fault was shown in the compare values (P = T - 1, T and 0xFFFFFFFF, T = 0
and 0xFFFFFFFF, P = 0), the compare's timing (about 370 ps of slack at SS
with 175 um of wire), the latency figures, the write-1-clear meeting an
event, a core reset during CONFIG, an access in the first cycle after either
reset, or the flop count (77 AHB and 53 core flops).

Spare field and metal-only ECO (release 1.3)
---------------------------------------------

The release 1.3 base adds 44 spare modules of 14 cells on a 20 um lattice
to the release 1.2 layout. The release 1.3 ECO then rewires 13 of those
cells so that a core threshold of 0 turns the packet number event off, as
the interface specification requires (section Packet number threshold,
subsection Threshold 0 turns the event off). We worked both steps with the
kit's cell data and the positions that the plan gives.

Delays come from the ASAP7 NLDM tables for RVT cells, at SS (0.63 V,
100 C) for setup and at FF for hold, with a clock slew of 40 ps at SS and
20 ps at FF. The kit's LEF gives no wire RC, so we took 45 ohm/um and
0.20 fF/um for M2 to M5 and repeated every figure at 90 ohm/um and
0.25 fF/um. Routed length is taken as 1.2 times the Manhattan length, wire
delay is Elmore, and a threshold flop's QN net is taken to carry 4 fF today.
The release 1.2 netlist and routes were not read, so register polarity and
the layers of existing routes are stated as conditions below.

.. list-table::
   :header-rows: 1

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - S1
     - No reference model or testbench change for T = 0
     - high
     - Patch the model and the bench with the subsection's cases
     - Bench on RTL and ECO netlist, mutants
   * - S2
     - Mapping assumes register polarity and no load enable
     - medium
     - Read both from the netlist, script the edit on the database
     - Equivalence of the ECO netlist, walking-one thresholds
   * - S3
     - Ten AND4 modules reach 48 to 61 um, QN slew up to 238 ps
     - medium
     - Shorter map, slew check on the 32 QN nets
     - ECO timing at SS with slew report
   * - S4
     - Re-laid nets and base tie routes can change M6 and M7, V5 unnamed
     - medium
     - Keep existing shapes, bound tie routes, name every kept mask
     - Frozen layer comparison of the ECO
   * - S5
     - A spare flop cannot be used without touching clock tree and chains
     - medium
     - Clock and stitch the spare flops in the base, or drop the claim
     - Base sign-off hold, chain lengths, shift simulation
   * - S6
     - Mix lacks a second 4-input gate and a delay cell
     - medium
     - Add AND4x1 and HB4xp67 to each module
     - Field measurement script
   * - S7
     - Threshold voltage of the spares is not set
     - low
     - RVT spares
     - Leakage and SLVT share at base sign-off
   * - S8
     - Base goals say no cell removed while filler is replaced
     - low
     - State filler counts in the goals
     - Base frozen comparison

S1. Tests for the new rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity high. The plan patches the RTL and names no change to the
reference model or the testbench. Release 1.2 specifies that T = 0 makes
every frame set EVENTS bit 8, so a bench that checks this fails on the
patched RTL. Where the bench has no T = 0 case, the mutant that drops
``pn_threshold_on`` survives the mutant run.

Fix. The eco/metal/ patch set carries the reference model and bench change
with one test for each case of the subsection:

- T = 0 with frames at P = 1 and P = 0xFFFFFFFF, PN_INDEX unchanged.
- T = 1 with every usable frame setting bit 8.
- a CONFIG from 0 to a live threshold and one from a live threshold to 0,
  each accepted in every cycle from a frame's entry read to the last byte
  of its SCI on ``tx_data``.
- a CONFIG to 0 while an earlier event is crossing and while one is held.
- a core reset of the minimum 64 cycles after a CONFIG with T = 0, then a
  frame at P = 0xC0000000.
- PN_THRESHOLD written with 0 and no CONFIG.
- 32 walking-one thresholds T = 1 << k with a frame at P = T, so that each
  input of the zero detect is seen alone.

Covered by the bench on the patched RTL and on the netlist written from the
ECO database, and by the mutant run.

S2. Netlist mapping of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity medium. The mapping rests on three conditions that the plan does
not show from the netlist.

- Every threshold flop is taken to give QN = NOT T[i]. With QN-only flops,
  synthesis can keep a bit inverted (its D driven with the complement).
  For such a bit QN = T[i], and its AND4 term is wrong.
- ``pn_high_above`` and ``pn_high_equal`` are taken to hold the true
  compare. Where one is held inverted, the gate must be an OR. An AO22 with
  A1 = A2 = the old driver and B1, B2 = the two second-level AND4 outputs
  gives it with no extra cell.
- Where these two registers load only with ``accept``, their D driver is a
  hold mux. An AND after the mux gives
  ``Q <= (accept ? compare : Q) & pn_threshold_on``, which differs from the
  patched RTL in cycles without ``accept`` while T = 0. The event is the
  same, but equivalence with matched registers fails.

Fix. Read the polarity of all 34 registers and the structure of the two D
cones from the release 1.2 netlist before the modules are chosen. Put the
gate ahead of a hold mux, or write the RTL patch in the same form. The edit
is a script on the spare base database that finds the spares by name
(``spare_<column>_<row>_<function>``), since a netlist is not kept in the
repository. Equivalence then takes the netlist written from the routed ECO
database against the patched RTL, and the resynthesised netlist serves only
as a check of the patch.

Covered by equivalence of the written netlist and by the walking-one cases
of S1 on that netlist.

S3. Reach of the zero detect and the load on the threshold flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity medium. The detect needs ten AND4x1, and a module has one, so it
takes ten modules. Measured from the centre of the flop area (79.3, 129.2),
the modules lie at 10.1 and 11.6 um ((70, 130) and (90, 130)), six more
at 28.4 to 31.6 um, and the ninth and tenth at 48.4 um ((50, 110) and
(70, 90)). The farthest threshold flop is 61.4 um from those two, against
the plan's 40 um. The best assignment we found has a worst chain from flop
to ``pn_high`` D of 128 um Manhattan and adds about 1.3 mm of wire, three
quarters of it on the 32 QN branches.

A QN branch of 48 um (58 um routed) raises the QN load of an SDFHx1 from
about 4 fF to 16 fF.

.. list-table::
   :header-rows: 1

   * - SDFHx1 QN at SS
     - 4 fF
     - 12.5 fF
     - 16 fF
   * - delay, RVT (ps)
     - 112
     - 169
     - 192
   * - slew, RVT (ps)
     - 74
     - 189
     - 238
   * - slew, LVT (ps)
     - 60
     - 154
     - 194

The delay and slew fall on every existing load of those bits as well (the
compare and the scan input of the next flop). The kit's limit is 320 ps,
and the project's own transition limit decides whether 238 ps passes.

Setup still closes. The worst new path, with QN rising, is as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - 45 ohm/um, 0.20 fF/um (ps)
     - 90 ohm/um, 0.25 fF/um (ps)
   * - CLK to QN, 16 fF
     - 192.6
     - 211.3
   * - QN wire, 58 um
     - 16.7
     - 41.0
   * - AND4x1, first level
     - 118.7
     - 133.9
   * - AND4x1, second level, and wire
     - 69.4
     - 78.0
   * - NAND2x1 and wire
     - 46.5
     - 57.9
   * - AND2x2 and wire to D
     - 62.0
     - 73.8
   * - arrival
     - 506.1
     - 596.1
   * - slack (period 888.9, uncertainty 26.7, setup 19 to 21)
     - +337.0
     - +245.5

On the compare path the AND2x2 costs 51 to 54 ps, the old driver's extra
4.5 fF costs 20 to 29 ps, and the detour 6 to 15 ps. ``pn_high_above`` D
goes from +208.6 ps to about +110 ps, and ``pn_high_equal`` D from
+391.7 ps to about +295 ps.

Fix. Keep the long wires off the 32 QN nets. In the present mix the detect
fits in six modules. Five modules each take six bits in their AND4 and
AND2, joined by their NAND2, and the sixth takes the last two bits in its
NAND2. Three NOR2 join the six results in pairs, and the sixth module's
AND2 with an OAI22 used as NAND2 gives ``pn_threshold_on``. The gating ANDs
are AO22 with B1 and B2 left on TIELO. That uses 23 cells, but every module
lies within 30.1 um of the centre of the flop area. With the mix of S6 the
change takes five modules. Either way, report the slew of the 32 QN nets at
SS against the project's limit.

Covered by the ECO's timing run at SS and FF, with the slew of the QN nets
and of the new nets listed in the run record.

S4. Masks and the routing plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity medium. Spare pins are on M1, so every new connection and every
removed tie lands through V1 on M2. With routing held to M2 to M5, the ECO
changes eight masks: V1, M2, V2, M3, V3, M4, V4 and M5. Three points break
the plan's claim that the rest are kept.

- The plan re-lays the changed nets, and these include the 32 QN nets and
  the two old D nets of release 1.2. Any of their present shapes on M6 or
  M7 (or V5 and V6) is removed when they are routed again on M2 to M5.
- The release 1.3 base routes the 88 tie nets with no layer bound. A tie
  route that climbs above M5 is cut by the ECO on that layer.
- The kept list omits V5, M1, V9 and Pad. The grid's shapes on M2 to M5,
  if the grid has followpins or straps there, cannot be named as kept
  masks and are checked nowhere.

Fix. Keep every existing shape of a changed net and route only the new
branches. At the two D pins and at each released tie pin, cut only the
dead stub. Route the base tie nets on M2 and M3 only. Name M1, V5, M6, V6,
M7, V7, M8, V8, M9, V9 and Pad in ``layers``, and compare the supply nets'
shapes on M1 to M5 as well. Run a trial route of the new nets before the
edit is frozen, because M3 and M5 are the only vertical layers left to it
and the runs to (50, 110) and (70, 90) are 20 to 40 um long.

Covered by the ECO's frozen comparison of the layers against the spare
base, with the supply shapes compared on the lower layers.

S5. Spare flops against the clock trees and the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity medium. The mix offers an extra flop, but a metal-only change
cannot use one within the plan's own rules.

- Clock. The flop's CLK must join a leaf net of the core tree. A 20 to
  40 um branch with the 0.45 fF pin adds 4.5 to 8.5 fF. Behind a BUFx4f
  leaf driver (LVT) the other sinks of that leaf move by 2.7 to 5.0 ps at
  FF and 5.8 to 10.9 ps at SS (1.0 to 2.0 ps at FF behind BUFx12f). The
  worst FF hold today is +5.7 ps and no hold cell can be added. The ECO's
  frozen table also keeps ``clock_tree``, so the change would fail it.
- Scan. The chains hold 288 to 302 flops and the limit is 302.4, so the
  longest chains cannot take one more. The flop must join a chain of its own
  shift group, with its SE on the scan enable net and its SI and the next
  flop's SI rewired, and shift hold checked at the new link. Left out of
  the chains, it breaks full scan.
- With CLK tied, the 44 spare flops must come out of timing as constant
  registers. Reported as unclocked registers or as unconstrained endpoints,
  they fail the checks that stop on an unconstrained endpoint.

Fix. Either clock each spare flop from its nearest leaf in the base and
stitch it, with D tied, into a chain of its group that holds 300 flops or
fewer, so that a later use changes only the D and QN nets, or state that
a flop fix is not metal-only and drop SDFHx1 from the module (1.35 um of its
5.83 um).

Covered by the base sign-off (FF hold and skew with the new sinks), the
chain-length and group check, the shift simulation through every chain,
and a timing report of the base with no unclocked register.

S6. Spare mix against typical late fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity medium. One cell of each kind per module makes every wide fix
take many modules.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells
     - Modules
     - Limited by
   * - 32-bit zero detect (this change)
     - 10 AND4x1, NAND2x1
     - 10 (6 with S3's map)
     - one AND4 per module
   * - 16-bit equality of two registers
     - 16 XOR2x1, 8 NOR2x1, 2 AND4x1, AND2x2
     - 16
     - one XOR2 per module
   * - 8-bit 2:1 mux
     - 8 AO22x1, 8 INVx1
     - 8
     - one AO22 per module
   * - extra flop
     - SDFHx1, INVx1 for a true output
     - 1
     - clock tree and chains (S5)
   * - gated enable of one net
     - AND2x2, NAND2x1 or NOR2x1
     - 1
     - nothing
   * - hold fix of 20 to 50 ps
     - BUFx2, 18 to 19 ps each at FF
     - 1 to 3
     - no delay cell

The design carries 2,064 hold cells today, so a late hold fix is likely,
and BUFx2 is also the strongest driver for a 40 um wire. No clock gate is
in the mix, so a fix that needs a new gated clock cannot be made.

Fix. Add an AND4x1 and an HB4xp67 (48 to 55 ps at FF) to each module. The
module grows from 5.83 to 6.59 um, the field from 257 to 290 um of the
26,500 um of filler. A 32-bit detect then takes five modules, all within
30.1 um of the centre of the threshold flops. The new inputs go to TIEHI (16 inputs) and
TIELO (20 inputs).

Covered by the field measurement script, with a count per function.

S7. Threshold voltage of the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity low. The plan does not set the spares' threshold voltage. With
the tie states of the plan, one module leaks as follows.

.. list-table::
   :header-rows: 1

   * - Module leakage
     - RVT
     - LVT
     - SLVT
   * - TT, per module (nW)
     - 1.63
     - 15.4
     - 155.9
   * - TT, field of 44 (uW)
     - 0.07
     - 0.68
     - 6.86
   * - SS 100 C, field of 44 (uW)
     - 0.97
     - 6.6
     - 42.4

SLVT spares add 9% to the block's 75.6 uW and 616 instances, 1.2 points,
to the SLVT share that is limited to 28%. The timing of S3 is already
worked with RVT.

Fix. Place the field in RVT.

Covered by the base sign-off's leakage and the SLVT share check.

S8. Frozen goals of the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity low. The base removes filler where the modules go and fills the
rows again, about 257 um of row, while its goals say no cell is removed.
Where the frozen comparison counts filler as cells, it fails.

Fix. State in the goals whether filler is counted, and if so give the
filler removed and added.

Covered by the base's frozen comparison against the release 1.2 final DEF.

Checked and found sound
~~~~~~~~~~~~~~~~~~~~~~~~

- The lattice keeps 44 of 64 points (20 lie over macros or row-free
  channels), and no row site lies more than 22.9 um from a module (east of
  the table at x 137). A module is 5.83 um of row by the kit's LEF, and the
  field is 616 cells, 69 um2 and 1% of the filler length.
- The nearest spares to the event logic are at (70, 130), 5.7 um from
  ``ev_pn_threshold``, and at (70, 110), 19.0 um from the ``pn_high``
  flops.
- Hold at FF needs no hold cell. The shortest new path is 103 ps (RVT) or
  71 ps (SLVT) against a hold need of at most 15 ps with the 8 ps
  uncertainty. The AND2 adds 15 to 23 ps of hold margin to the compare, and
  the extra QN load only slows existing paths.
- Tie loads are 19 inputs and 14.5 fF of pins at SS (17.1 fF at FF) on
  TIELO, and 12 inputs and 8.9 fF on TIEHI. The kit's tie cells have no
  capacitance limit or timing arc. Every tie holds its gate at the
  non-controlling value, so a partly used spare keeps its spare inputs on
  its own module's tie (AND4 as AND3, AO22 as AND2, OAI22 as NAND2). The
  cells used by this change take no tie, and the tie cells stay.
- The tie states cost 1.63 nW per module at TT against 1.15 nW for the
  lowest-leakage states, and the new nets switch only with a CONFIG. The
  static IR of 13.8 mV does not change.
- The RTL change holds for every case of the subsection. It adds no
  register, so latency is unchanged. The zero detect reads the same
  register in the same cycle as the compare, so both mid-frame CONFIG cases
  follow the frame's SCI. The gate sits ahead of ``ev_pn_threshold``, so an
  event crossing or held is untouched, and a CONFIG taken between
  ``accept`` and ``accept_q`` leaves that frame's event as it was. A core
  reset returns the register to 0xC0000000, which turns the compare on.
  T = 1 keeps every usable frame, since P = 0 is never usable.

Resolution
~~~~~~~~~~

- S1: the bench and model patches of eco/metal/ check every case of the
  subsection on the patched RTL and on the ECO's final netlist.
- S2: the edit is a script on the spare base's database (eco/metal/), and
  sign-off's equivalence compares the ECO's final netlist with the
  resynthesised RTL. The registers are plain flops, not hold muxes. The RTL
  patch gates ``pn_high_above`` and ``pn_low_at`` rather than
  ``pn_high_equal``, because the old D net of ``pn_high_equal`` climbs to
  M6 and would have to be laid again.
- S3: taken with the mix of S6. The detect uses the two AND4 of five
  modules and one of a sixth, every spare within 30 um of its flops.
- S4: a changed net that only gains loads keeps its wires, and the router
  adds its branches with every other net held. New wires keep to M2 to M5,
  and the base's tie nets to M2 to M4. The masks that the ECO changes are
  measured on the layouts and listed in the run record, and the sign-off
  configuration names every other one.
- S5: the scan flop stays in the mix. A change that uses it joins a clock
  leaf and a chain, so it is not metal-only with the clock tree kept, and
  the plan says so.
- S6: taken, with one inverter fewer: the module is 15 cells with two AND4x1
  and an HB4xp67.
- S7: the spares are LVT, the flow's base threshold, since the flow does not
  read the RVT library. The field adds about 0.7 uW at TT.
- S8: fill is not a start cell for the frozen comparison. The goals count
  the spares alone, and the record gives the filler removed and added.

Speed grade 1.25 GHz (release 2.0)
----------------------------------

The plan's speed-grade section was reviewed against the requirements and the
interface specification alone, with concrete cases at 0.8 ns: the worst
classes at SS with 5% OCV, hold at FF behind faster trees, the bus registers
at 296 and 331 ps, IR at about 54 mW, the SLVT share, the spare field before
the trees and the bench's core period. The plan's budget findings on the
speed grade's limits come first (G1, G3, G4; G2 was not taken, since the cell
ceiling is twice the planned size in both grades on purpose).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port delays scaled to the faster clock (``frm_*`` 320 ps, ``pass_in``
       434 ps) would let a path use 456 ps inside the block and miss by 35
       ps in the chip, since the queue manager's output does not speed up.
     - high
     - Every port delay stays as at 1.125 GHz, and the block takes the
       shorter period from its own time: 296 ps from ``pass_in``, 331 ps to
       ``pass_out``, 421 ps from ``frm_*``.
     - sign-off port budgets in ``signoff/alcor_dstx_1250.toml``
   * - G3
     - The 80 mW budget does not fit the grid (22.7 mV at 0.284 mV a mW
       against 16.8 mV), and macros at 1.2 and 3.0 mW are 1.9 mW short at
       1.25 GHz.
     - medium
     - The workload is held under 57 mW, and the macros count 1.333 and
       3.333 mW, the same energy a read.
     - sign-off power and IR at the workload at 0.8 ns; own IR check at both
       activities
   * - G4
     - The plan quoted release 1.0's +84 ps as the worst internal path.
     - low
     - Release 1.3's figures are quoted, and the baseline times its layout at
       0.8 ns by class.
     - baseline by class (runs, speed grade record)
   * - G5
     - ``pass_in[304]`` has 296 ps from the mean leaf; its leaf is 58 ps
       early and four hold cells take 178 ps. Moving the north registers to
       leaves near the mean, as the plan first said, gains 55.1 ps at SS but
       costs 60.9 ps of hold at FF, and the hold cells that buy it back cost
       67.3 ps at SS: the worst input falls from +15.9 to about +3.7 ps.
       SLVT buffers and retiming cannot act on a path without logic.
     - high
     - The north registers keep the leaves that the tree builder gives them,
       early or not, and no bus-input fix moves a leaf towards the mean. The
       bus inputs are budgeted as a window, setup at SS and hold at FF with
       the derates, and the record lists the worst bus inputs.
     - sign-off port budgets and skew at the port registers, setup at SS and
       hold at FF on every ``pass_in`` bit
   * - G6
     - The plan did not say whether the flow's timer and repairs apply the
       0.95 and 1.05 derates. Without them the AES round worst (+21.1 ps)
       would read about -16 ps in sign-off. The baseline's trees and hold
       cells are replaced in the new layout, so its margins say little about
       it.
     - medium
     - The flow reads the same derates from ``constraints/common.sdc`` in
       every stage and in the baseline, and on release 1.3 it read 6.8 ps
       more pessimistic than sign-off (+102.2 against +109.0 ps at
       1.125 GHz). The grade is judged on the new layout's sign-off figures.
     - sign-off timing at SS and FF on the release 2.0 layout
   * - G7
     - The 54 mW estimate adds no leakage for new SLVT cells. At 28% SLVT,
       about 12,350 more than in release 1.3, 243 nW a cell uses up the 3 mW
       left under 57 mW.
     - medium
     - Only the core clock's dynamic part scales with frequency. The SLVT
       share is held by the power budget as well as by 28%, and measured on
       the layout.
     - ``check-slvt`` and sign-off power on the release 2.0 layout
   * - G8
     - 15.3 mV scales the drop by total power, but the worst point follows
       the current within about 50 um of it. The margin is 9.6%, so a region
       10% denser than in release 1.3 fails 2.4%. Straps on M5 and M6 added
       after routing take signal tracks.
     - medium
     - A hot region gets, in this order, a cell-density limit there, denser
       M8 and M9 straps, and M5 and M6 straps last. Any change is made at the
       grid step, and the whole flow runs again.
     - sign-off IR map at the workload; own IR check at 1.25 times the peak
   * - G9
     - 17.8 mV applies the factor 1.25 to the cells alone. Over the whole
       peak it is 19.2 mV (2.74%), 1.8 mV under 21 mV.
     - low
     - The plan applies 1.25 to the whole workload, macros included.
     - own IR check at 1.25 times the peak
   * - G10
     - With the grade read from the environment, a chip-level timer without
       ``GRADE`` would fail or take a default, and the plan wrote hand-off
       constraints for one grade.
     - medium
     - ``constraints/grade.tcl`` stops on an unset or unknown grade. The
       hand-off writes the functional constraints and timing models for each
       grade, resolved to numbers, so they need no ``GRADE``.
     - hand-off checks, which read every constraint file in a fresh timer
   * - G11
     - The field is placed at 1.0 to 1.5% of the placed count, but trees and
       repairs add cells later, so a field sized at 1.0% can fall under it.
     - low
     - The field keeps release 1.3's size (44 modules, 660 cells), which is
       about 1.3% of the final count, and its check runs on the final layout
       as well as on the placed one.
     - ``make spare-field`` on the final layout
   * - G12
     - The AES round is a one-cycle loop too: retimed to two cycles it gives
       one block per 16 ns, 1,000 MB/s against 1,089 MB/s that the line needs
       with FEC on.
     - low
     - The AES round stays one cycle with the three loops named; retiming is
       allowed only off the loops.
     - bench workload at 0.8 ns (``underrun_blocks`` 0)

The reviewer also checked the port times, the macro and power scaling, the
drop per milliwatt, the path to ``pass_out`` and the bench's core period
(the interface's rule is a lower bound on the core clock, which both grades
meet), and found them right.

Power recovery at 1.25 GHz (release 2.1)
----------------------------------------

The plan's power-recovery section was reviewed against the requirements,
the interface specification and the bank table alone, hunting faults in the
power arithmetic, gate timing, hold, test, crossings and equivalence with
concrete cases at 0.8 ns. The first five findings (P1 to P5) came with the
plan; the rest (Q1 to Q7) were found on the written section.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The key load gated with "engine busy": zeroize is taken while idle,
       so the clear of the 128-bit key copy never reaches the flops and the
       residue unload shifts the key out. At power-up "busy" is unknown and
       the synchronous reset needs an edge from a gate that the reset state
       controls.
     - high
     - Every enable is the OR of the load condition, the domain's
       synchronized reset, zeroize and every synchronous clear of the bank.
     - ``make check-gate-enables``; four-state reset simulation on the RTL
       and the final netlist; key residue after a zeroize with the key load
       idle
   * - P2
     - A command synchronizer inside a gated unit: an enable from the
       synchronized request never opens, and one from the raw request puts
       an asynchronous signal into the gate's latch.
     - high
     - Synchronizers, reset synchronizers, handshake receivers and Gray
       pointers stay on the free-running clock; banks behind them take their
       enable from registers on the receiving clock.
     - sign-off crossings; bench key loads; reset runs from random starts
   * - P3
     - ICGx1 at SS drives a 32-flop bank with about 230 ps of slew against
       the 50 ps aim, and an enable has about 52 ps of gate setup.
     - high
     - The wrapper's ``LOAD`` picks ICGx1 to ICGx4, and the tree builder
       puts leaf buffers behind a gate past 18 pins; every enable comes from
       registered state with about 600 ps of logic at most.
     - sign-off slew and gating checks at SS; setup in both grades
   * - P4
     - The estimate counted a gate as one flop's clock power (it is about
       2.2 uW) and all of a flop's power as saved (about 1.3 uW of 1.47 is
       clock power).
     - medium
     - The estimate and the rule for gating a bank use these figures, and
       the line path stays ungated in the estimate.
     - sign-off power at the workload at 1.25 GHz; the flow's power
       estimate after the tree
   * - P5
     - A mutant that widens a bank's load enable only adds loads on cycles
       where the bank holds anyway, and the ports cannot show it.
     - medium
     - Each gated module asserts that its bank holds while the unit is idle,
       so the bench's runs on the RTL fail on such a mutant. Sign-off's
       mutant reader leaves assertions out; there a widened gate enable is
       proved harmless and replaced.
     - bench runs on the RTL (each module's assertion seen to fire on a
       widened load); sign-off mutants
   * - Q1
     - The idle assertion fires on a correct design: with traffic stopped,
       software writes ZEROIZE and the clear of the AES, GCM and key-load
       registers changes a bank while its unit is idle.
     - medium
     - The idle conditions leave out reset (``disable iff``), zeroize and
       the bank's clears, taken from the same signals as the gate's OR.
     - bench runs with zeroize and key clears; key residue passes
   * - Q2
     - Nothing fails on an enable that is too narrow: a zeroize written in
       the first words of a long frame clears the GCM key only when the frame
       ends, long after the sweep, and an enable that carries only the pulse
       would leave the key in place on every listed run.
     - medium
     - A proof on the RTL that no register behind a bank gate can change
       while its gate is closed: (D == Q) | ENA for every such register, with
       all inputs and register values free.
     - ``make check-gate-enables`` (196 registers behind 71 gates proved);
       key residue passes
   * - Q3
     - An AES enable of "round busy" loses the first AddRoundKey of every
       block started from idle, and the subkey start of a key load.
     - medium
     - The AES banks open on the start (GCM's input valid with the core
       ready), on the round, on the last round for the output block, and on
       reset and key clear; all from registers.
     - bench runs (KAT and workload); ``make check-gate-enables``
   * - Q4
     - The AHB read data register was counted as a bank of load rate about
       0; it loads every AHB cycle and has no enable.
     - low
     - It stays ungated, and its 30 uW come out of the estimate.
     - the flow's power estimate
   * - Q5
     - Two enable banks of the table were left out without a reason: the GCM
       mask (128 flops, once a frame) and the packer's input stage (64
       flops, about 0.075).
     - low
     - The mask is gated on its own load term. The input stage stays
       ungated: its load is the builder's piece valid, which passes the word
       queue's room compare across three units in the same cycle.
     - the flow's power estimate
   * - Q6
     - The power groups of release 2.0 summed to 53.58 mW, not 53.49.
     - low
     - Leakage is inside each group; the plan says so.
     - sign-off power report, run grade-1250
   * - Q7
     - The framer output's ``xg_data`` loads at about 0.11 a cycle with the
       encoder's take; the plan did not say whether its enable is the rate
       loop's same-cycle decision.
     - low
     - Its enable is the encoder's registered pull and the line-down flop,
       so the bank is gated.
     - setup at SS at 0.8 ns on the gate's enable

The reviewer also recomputed the flop totals and groups, the bank list, the
tree's share per flop, the macro figures, the load rates of the TX FIFO,
AES and GHASH, the saving, the gate cost and the enable budget, and found
them right. It noted that the 720 AHB-clock flops draw only 0.68 mW in
all (0.6 of the core's edges), so the estimate credited them 0.26 to
0.37 mW too much, and that the gates cloned for each scan group add to the
gate count.

Narrow slice derivative (release 2.2)
-------------------------------------

The plan's section on the narrow slice was reviewed against the budgets of
the new outline (area, pins per edge, the macro field and bands, the
channel, IR with 12 bumps, the clock span, scan, spares and the build time).
The first four findings (N1 to N4) came with the plan; the rest (N5 to N10)
were found on the written section by a review that read only the
requirements, the interface specification and that section.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The M5 straps (a 0.312 um pair every 2.7 um, pins 0.2 um clear)
       leave a 1.988 um window a period. At every fourth track the north
       edge of the narrow slice holds 554 to 558 sites for the 576
       ``pass_in`` bits, and the south edge the same for ``pass_out``. The
       integration notes said that the standard slice's bus takes every
       sixth M5 track; between the straps it takes every fourth or fifth.
     - high
     - The bus takes the nearest free track at a spacing of three tracks
       (706 sites on 136.89 um). ``scripts/pin_sites.py count`` counts the
       free sites of every edge and layer with the strap clearance ahead of
       every floorplan and stops it where an edge has fewer sites than
       pins. The integration notes were corrected.
     - ``tests/pin_sites`` (fails on a 110 um edge and on a four-track
       spacing); the floorplan check's pin sides; sign-off's pin and routing
       checks; the pin order files of the hand-off
   * - N2
     - With the 3 x 3 table field (42.79 um wide with halos 44.79 um, 127.62
       um tall) flush with one edge, that edge keeps 92.1 um of row, and
       eight bus rows give 736.8 um for 576 registers that need 777.6 um:
       105% full.
     - medium
     - The field is centred in height, with 92 full rows above and below
       it, so both edges keep full-width rows for the bus registers.
     - the floorplan check (table field centred, rows, keep-outs); the
       placement of narrow-1
   * - N3
     - The M8 and M9 mesh is already at minimum spacing (0.48 um at 0.04 um
       on a 1.04 um pitch), so strap width and pitch there are no IR lever.
       An array placed at the die origin leaves the far edges much further
       from their feeds.
     - low
     - The levers are the bump offset, the M5 to M7 straps and placement.
       The array is centred (VDD at 18.45, 13.83 um).
     - sign-off IR in both grades; the own IR check at both activities and
       both bump phases in both grades; ``make ir-estimate`` after the tree
   * - N4
     - Release 2.1 ran one build and three overlapping sign-off runs in 130
       minutes on 8 threads; release 2.2 has two builds and six runs, and
       the plan gave no measured time.
     - low
     - Each stage's thread use was measured, each slice has a share of the
       threads (8 and 6 in the flow, 8 and 7 jobs in sign-off), and the
       expected time is stated.
     - the release run's time in its record
   * - N5
     - The section gave 53% and 54.2% for the same cells on the same area;
       the outline cannot grow to bring 54.2% down (2,537 sites by 659 rows
       still read about 54.0%, and the aspect would pass 1.3).
     - medium
     - One definition each: the synthesized cells and macros take 53.3% of
       either outline (the figure the outline was fixed by), and the
       floorplan check, with every flop at its scan twin's size, reads
       54.1% and 54.2% (band 51 to 55%). Both outlines hold the same area,
       and 2,537 by 659 would break the area goal.
     - the floorplan check on both slices; the outline goals at sign-off
   * - N6
     - The two run-time estimates described one case (150 minutes and 4.5
       hours); one after the other the run takes about 4.9 hours, and the
       memory sentence described more threads than cores.
     - low
     - The schedule is written down: steps one at a time within a slice,
       slices side by side, at most two stages sharing the machine.
       Expected 100 to 165 minutes; 4.9 hours one after the other.
     - the release run's time and load in its record
   * - N7
     - The section gave no shift IR for 12 bumps, where the nearest bump
       row feeds the north edge's VDD and the south edge's VSS with one bump
       each, and the 1,152 bus flops shift in those rows.
     - low
     - The own IR check runs both activities in both bump phases and both
       grades on the narrow layout, as on the standard slice.
     - ``make ir-check-1250`` and ``make ir-check-1125`` on the narrow
       slice; the hand-off's IR reports
   * - N8
     - The 200 um pitch keeps the bump phase within a column, but not
       between columns: at a column pitch of 150 um the next column has
       VSS where the sources file puts VDD, and at 175 um the array moves
       25 um off its centre.
     - low
     - The integration notes require every column's pitch to be a multiple
       of 100 um with VDD at (18.45, 13.83) um of each slice, or an IR run
       for each other offset.
     - the integration notes; the own IR check's swapped phase
   * - N9
     - The section described no CI for the narrow slice, so a pin or strap
       change could drop the north M5 sites under 576 unseen until the next
       full run.
     - low
     - CI places the narrow slice and runs its pin site count, floorplan,
       spare, chain and bus checks and ``signoff run --early``.
     - ``make ci``; ``tests/pin_sites``
   * - N10
     - Figures did not reproduce: the rows beside the field are 92 rows
       (24.84 um), not 24.9 and 25.0 um, and the spare distance was given
       without its metric.
     - low
     - Row counts are given, and the spare distance as the field check's
       Manhattan distance (24.4 um at worst, limit 25 um).
     - the spare field check on the placed and final narrow layout

The review also recomputed the outline, the channel's tracks, the pin
counts and free sites of every edge, the bus rows, the band widths, the row
rule, the bump offsets and distances, the clock span, the scan groups and
chain lengths, and the spare count and share, and found them right. Its
questions were answered in the section: the strap pair is two 0.12 um
straps 0.072 um apart, the channels between macros carry no rows, a column
of four table macros is 170.4 um tall, and the groups are cut at quartiles
of the flops rather than at equal widths.

No target was relaxed.
