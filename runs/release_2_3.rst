Release 2.3: line reset and CRC-8 repair (runs repair-1250 to release-2.3)
==========================================================================

Release 2.3 mends three faults at the ports of the release 2.2 RTL and lays
out both slices again from the mended netlist. Flow figures come from the
flow's own extracted timing; sign-off figures from ``signoff run``.

Faults and repairs
------------------

**The preamble's CRC-8 went out crc[0] first.** IEEE 802.3 sends the x^7
term of a CRC first, so the seventh preamble byte is the register reversed
(LLID 0x0000 gives 0x07). The frame builder placed the register as an
ordinary byte, and the bench, the reference model and the known-answer
files carried the same order, so every check agreed with the fault. The
frame builder now reverses the byte; the bench's and the model's CRC-8
functions give the byte as sent, and the known-answer frames and line
streams are the new locked copies.

**A frame lost in the line path counted as sent.** The word queue raised
the sent event when the line path took a frame's terminate word, and a
line reset then emptied the encoder, scrambler, FEC, rate loop, gearbox and
TX FIFO with the frame's last words still in them. Each block, slot and
line word now carries a flag for a frame's terminate block into the TX
FIFO. The line side counts the flagged words that leave on ``tx_data`` in
a two-bit Gray count, which only a core reset clears, and the core sees
that count and the level of the line side's reset through two-flop
synchronizers. A frame counts in CNT_SENT when the count passes its end.
Frames whose end was still in the line path when the line side stopped
count in CNT_LINE with DROP_LINE, one a cycle. The core's line path is now
reset once the line domain has taken the reset (the synchronized line-side
level) rather than at the core's first sight of the pin, and the encoder
pulls no word while the core sees the reset, so the line side never reads
a word written after the core gave up on it, and the core never loses a
word that the framer counts as taken. Frame ends are at least thirteen
line words apart, so the core sees every step of the Gray count.

**A line held in reset held ZEROIZE.** The scheduler started a frame (table
read, packet number taken) whenever a descriptor waited, and its words then
waited in the word queue, which sends only while the line is up; the key
stayed in use and ZEROIZE waited in its drain state. The scheduler now
starts no table read while the core sees a line reset, and the word queue
counts the frames started but not yet at its head. At a line reset every
such frame is cut when its start word reaches the head of the queue (even
after the line is back), and its words are discarded at one a cycle, so
the key falls out of use and ZEROIZE ends with the line still in reset.
Stopping the scheduler alone mends the case of frames that wait unread,
but not that of frames started before the core saw the reset.

Tests
-----

The bench gains three tests, written from the specification by a different
author than the RTL, inside existing runs: ``preamble_crc_bytes`` (kat
runs), ``line_reset_counting`` with 20 trials and ``line_reset_commands``
with two cases (reset_line run). ``check_counters`` now wants CNT_SENT equal
to the frames received whole, and the receiver ends its lock on an all-zero
word so that a terminate block missing its last word is not received.

On the RTL before the repair every run fails on the CRC-8 byte, and
reset_line also on both new tests:

::

    LLID 0000: CRC-8 byte e0 on the line, expected 07
    trial 1, A of 392 bytes with 3 words to go: A cut and B cut on the line, counters +1 +0 +0 +0 +1 and DROP_LINE 1
    two frames waiting through a zeroize: no ZEROIZE_DONE 8000 core cycles after the CMD write with the line held, STATUS 00000006

Of the 20 counting trials, 14 counted a cut frame in CNT_SENT and CNT_LINE
at once, and 2 counted two frames as sent with no DROP_LINE. On the repaired
RTL all twelve runs pass; the line carries 0x07, 0xEB and 0x8B, ZEROIZE_DONE
comes 273 core cycles after the CMD write in both command cases, and the
first frame left whole in 4 of the 20 counting trials (those with 2 or 3
words to go). The twelve runs take 14.6 s together.

The passing bus check reported a mismatch only in its first three cycles
and once every 4,096, and drove the same Gray word on all 18 lanes. It now
fails on every wrong cycle, and in each cycle every lane holds one randomly
drawn bit and inverts the other 31, so the bus toggles as before and no two
bits share a sequence. Planted in scratch copies of the pass register:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Check of release 2.2
     - Check of release 2.3
   * - ``pass_out`` bits 0 and 32 swapped
     - 10 runs pass
     - 10 of 10 fail at cycle 8
   * - south register skips its load once in 1,000 cycles
     - 10 runs pass
     - 10 of 10 fail at cycle 999
   * - ``pass_out[100]`` inverted in the one cycle 19,999
     - 10 runs pass
     - 9 of 10 fail; underrun_trace ends before that cycle

Mutants on the repaired RTL: 28 of 30 and 19 of 20 in control, coverage
99.25% of lines and 97.14% of branches. The survivors:

- 18: the core reset of the new line-stop synchronizer stuck inactive. The
  synchronizer then follows the line side through a core reset, and differs
  from the RTL only in the two cycles after the core's release, when the
  word queue holds no frame and the sweep keeps ``frm_ready`` at 0 for 261
  cycles, so no port can show it.
- 24: bit 3 of the gearbox's end position inverted when a word leaves. The
  position is only compared with 64 and reduced by 64, which reads and
  changes bits 7 and 6 alone, so the mutant is equivalent; the sign-off
  proof did not decide it within its time.
- 95: the key-stream entry's redundant write-pointer compare, as in release
  2.2.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow, after the repairs (1.25 GHz)
     - What failed
   * - repair-1
     - both slices from the repaired netlist (45,314 cells, 9,413 flops)
     - standard: setup +20.5 ps at SS, hold +8.5 ps at FF; narrow: setup
       +29.8 ps, hold +5.0 ps
     - the narrow slice's spare field: 25.03 um from a NOR2 spare at
       (100.09, 23.62), limit 25 um
   * - repair-2
     - a spare module also in each tile with at least 15% rows whose lattice
       point falls on a macro (was a quarter)
     - standard: unchanged (placed DEF byte-identical); narrow: setup
       +22.0 ps, hold +5.2 ps, 47 modules, 21.2 um
     - nothing; the release layouts

The narrow slice's two tiles below the table field hold 18.8% rows; the
release 2.2 layout had reached 24.95 um there, and the new placement of
the spare cells put the nearest NOR2s 25.03 um away in Manhattan distance.
The standard slice has no tile between 15% and 25% rows on a macro point.

Both slices' pins are placed exactly as in release 2.2's layouts (every pin
of the placed DEFs compared, position, orientation and layer), and two
builds of each slice, in the working build folder and from a clean
checkout, gave byte-identical final DEFs (a3fef5ba for the standard slice,
851b9848 for the narrow one).

Sign-off (repair-1250, repair-1125, repair-narrow-1250, repair-narrow-1125)
-------------------------------------------------------------------------

Each configuration gave SIGNOFF PASS with 28 checks and its figures were
recorded (``--record``); the record check of the release run then compares
them.

.. list-table::
   :header-rows: 1

   * - Figure (1.25 GHz unless stated)
     - Standard 2.2 (gate-1250)
     - Standard 2.3 (repair-1250)
     - Narrow 2.2 (narrow5-1250)
     - Narrow 2.3 (repair-narrow-1250)
   * - Func setup at SS; at 1.125 GHz
     - +46.2; +132.4 ps
     - +23.0; +109.2 ps
     - +25.6; +111.9 ps
     - +31.1; +117.3 ps
   * - Hold at SS, TT, FF
     - +20.1, +11.6, +2.8 ps
     - +23.6, +13.7, +7.6 ps
     - +22.1, +13.8, +8.3 ps
     - +17.9, +10.5, +5.0 ps
   * - Shift setup at SS
     - +423.4 ps
     - +424.4 ps
     - +379.1 ps
     - +397.4 ps
   * - Power at the workload; at 1.125 GHz
     - 41.45; 37.74 mW
     - 41.44; 37.73 mW
     - 41.42; 37.70 mW
     - 41.02; 37.36 mW
   * - Sign-off drop, worst rail
     - 12.77 mV
     - 12.90 mV
     - 13.6 mV
     - 13.07 mV
   * - Own IR at 1.25 times; at shift
     - 15.33; 6.17 mV
     - 15.48; 6.20 mV
     - 15.04; 5.76 mV
     - 15.43; 5.78 mV
   * - Port skew of ``clk_core`` at SS
     - 29.8 ps
     - 27.7 ps
     - 27.9 ps
     - 31.0 ps
   * - Synthesized; placed instances
     - 45,143; 53,071
     - 45,303; 53,217
     - 45,143; 53,410
     - 45,303; 52,752
   * - Cell area; SLVT
     - 7,714.4 um2; 3.9%
     - 7,706.2 um2; 5.2%
     - 7,760.5 um2; 2.1%
     - 7,693.0 um2; 2.7%
   * - Scan chains
     - 292 to 293 flops
     - 294 to 295 flops
     - 292 to 293 flops
     - 294 to 295 flops
   * - Spare field, farthest site
     - 23.2 um
     - 23.3 um
     - 24.95 um
     - 21.2 um
   * - Coverage; mutants
     - 99.36%, 97.21%; 30 of 30, 19 of 20
     - 99.25%, 97.14%; 28 of 30, 19 of 20
     - same as standard
     - same as standard
   * - Hand-off hold at FF, func and shift
     - +1.9, +4.1 ps
     - +7.6, +2.3 ps
     - +7.0, +8.6 ps
     - +4.0, +5.2 ps
   * - Passing bus window, late; early at 1.25 GHz
     - 81.6; 266.1 ps
     - 90.9; 198.3 ps
     - 79.2; 336.3 ps
     - 74.3; 330.0 ps

The repair adds 160 cells to synthesis and two flops to each chain. The
standard slice's bus inputs lost 23 ps of setup against release 2.2's
layout: 70 of them read under +25 ps in the flow's timer (87 in the release
2.0 baseline), all met. Its slowest ``pass_out`` bit at SS is 29 ps slower
and its largest ``pass_in`` setup time 38 ps larger in the views, which
takes 68 ps from the early side of the channel window (198.3 ps at 1.25
GHz is still more than the 149 ps that the port budgets leave). The narrow
slice's hand-off func hold at FF, +4.0 ps on ``pass_out`` bits, and the
standard slice's shift hold at FF, +2.3 ps on ``scan_in[20]``, are under
the flow's 5 ps aim; sign-off reads +5.0 and +7.6 ps.

Own checks on both layouts in the working build: floorplan, SLVT share,
passing bus structure, spare field, chains placed and final, scan shift
simulation, four-state reset simulation of the netlist (1,239 gated flops
known), key residue (0 of 1,568 bits), IR in both grades (8 of 8 within the
limit each), setup classes, and the hand-off with every view checked. The
gate enable proof (196 of 196) and the four-state reset simulation of the
RTL ran on the repaired RTL. Not run again: the timer comparison (``make
timer-difference``) and ``make hold-classes``.

Release run (release-2.3)
-------------------------

``make signoff`` in a clean clone of 515c3dd with an empty build folder and
the lock folder beside it (report lines in release_2_3.txt): synthesis
once, then both slices side by side, every step passed in 147
minutes, with a CI run on the same machine for 18 of them. Each slice
took 7 minutes to GDS, 41 to 47 minutes for each grade's sign-off run, under 2 minutes for its own steps, 3 or 4 minutes for
the hand-off and 38 or 40 minutes for the release run. SIGNOFF PASS with 29
checks (record included) for all four configurations and for ``--release``
on ``alcor_dstx_1250.toml`` and ``alcor_dstx_narrow_1250.toml``. The final
DEFs are a3fef5ba (the standard slice) and 851b9848 (the narrow slice),
equal to those of the record runs in the working build.

CI on a clean clone of 515c3dd with an empty HOME, beside the release run:
25 passed, 0 failed in 17.9 minutes.
