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
