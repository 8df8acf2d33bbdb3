Alcor-DSTX interface
====================

Alcor-DSTX takes Ethernet frames from the queue manager, encrypts and
authenticates each one with GCM-AES-128 under the key of its association,
wraps it in a MACsec SecTAG and ICV behind a 10G-EPON preamble, and sends it
on the line as 64B/66B blocks protected by RS(255,223) stream FEC. This note
gives what is seen at the ports and registers, fully enough to verify the
block from. The plan (doc/plan.rst) gives how it is built.

Ports
-----

All ports are active high unless the name ends in ``_n``. Every output that
switches comes from a register. ``ahb_hreadyout`` is tied to 1 and
``ahb_hresp`` to 0. ``scan_out`` is tied to 0 in the RTL, and after the scan
step it carries the last flop of each chain in every mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.25 GHz or 1.125 GHz (the two speed grades); the test
       clock in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset
   * - ``frm_valid``
     - in
     - 1
     - core
     - a frame word is offered
   * - ``frm_ready``
     - out
     - 1
     - core
     - the word is taken in a cycle with ``frm_valid``
   * - ``frm_data``
     - in
     - 64
     - core
     - frame bytes, byte *i* of the word in bits ``8i+7:8i``, byte 0 first
   * - ``frm_sop``
     - in
     - 1
     - core
     - first word of a frame
   * - ``frm_eop``
     - in
     - 1
     - core
     - last word of a frame
   * - ``frm_empty``
     - in
     - 3
     - core
     - unused bytes at the top of the last word (0 to 7)
   * - ``frm_llid``
     - in
     - 16
     - core
     - LLID of the frame, read with ``frm_sop``
   * - ``frm_sa``
     - in
     - 8
     - core
     - association (table entry) of the frame, read with ``frm_sop``
   * - ``clk_line``
     - in
     - 1
     -
     - line clock from the SerDes, 161.13 MHz
   * - ``rst_line_n``
     - in
     - 1
     - async
     - line reset
   * - ``tx_data``
     - out
     - 64
     - line
     - line word, ``tx_data[0]`` sent first
   * - ``clk_ahb``
     - in
     - 1
     -
     - AHB clock (HCLK), 750 MHz at most, any lower frequency allowed
   * - ``rst_ahb_n``
     - in
     - 1
     - ahb
     - AHB reset (HRESETn), synchronous to ``clk_ahb``
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - ahb
     - AHB-Lite slave inputs (HSEL, HADDR[11:0], HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ahb
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ahb
     - interrupt, level
   * - ``pass_in``
     - in
     - 576
     - core
     - passing bus from the traffic manager
   * - ``pass_out``
     - out
     - 576
     - core
     - passing bus to the next slice
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode, 1 in both test modes
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 only in scan shift
   * - ``scan_in``
     - in
     - 32
     - shift
     - chain inputs, eight a shift group
   * - ``scan_out``
     - out
     - 32
     - shift
     - chain outputs (tied low in the RTL; the scan step connects them)

In functional mode ``test_mode`` and ``scan_en`` are 0.

Frame input
-----------

A word is transferred in each ``clk_core`` cycle in which ``frm_valid`` and
``frm_ready`` are both 1. A frame is the sequence of words from one with
``frm_sop`` to one with ``frm_eop`` (both may be set on one word). The frame
holds the Ethernet frame from the destination address to the end of the
payload, without FCS. ``frm_empty`` counts the unused bytes at the top of the
``frm_eop`` word and is 0 on other words. ``frm_llid`` and ``frm_sa`` are
read from the ``frm_sop`` word.

The frame length (the Ethernet frame with its FCS) is 64 to 2000 bytes, so a
frame holds 60 to 1996 bytes at this port. The queue manager may hold
``frm_valid`` low anywhere in a frame.

- A frame is sent only once it is wholly in the frame buffer (store and
  forward). The buffer holds 8,192 bytes, over four frames of the largest
  length, so a legal frame never waits for its own end.
- A frame of more than 1996 bytes is not stored past byte 1996. Its
  remaining words are taken as ``frm_ready`` allows and discarded up to
  ``frm_eop``, and the frame is dropped as oversize. A frame of under 60
  bytes is dropped as undersize.
- A ``frm_sop`` inside a frame ends the open frame, which is dropped as
  malformed, and starts a new one. Words outside a frame (no ``frm_sop``
  seen) are taken and discarded.
- ``frm_ready`` is 0 while the core is in reset and until the sweep that
  follows it has ended, during every zeroize sweep, and while the buffer has
  no room for a word or the descriptor queue (16 frames) is full. The buffer
  is 512 lines of 16 bytes. Each frame takes whole lines from its first word,
  and its lines are free once the framer has read them. ``frm_ready`` is 1
  within 8 cycles whenever at least four lines are free and the queue holds
  fewer than 16 frames.
- Frames leave in the order in which they arrived.

Line output
-----------

``tx_data`` carries one 64-bit word a ``clk_line`` cycle, bit 0 first. The
words are a gearbox of 66-bit blocks. Bit ``b[0]`` of a block is sent first.

Blocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Block
     - ``b[1:0]``
     - Payload ``b[65:2]``
   * - data
     - ``b[0]=0, b[1]=1``
     - eight data bytes, byte 0 in ``b[9:2]``
   * - start (type 0x78)
     - ``b[0]=1, b[1]=0``
     - type byte 0x78, then the seven preamble bytes
   * - terminate T\ *k* (k = 0 to 7)
     - ``b[0]=1, b[1]=0``
     - type byte (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF for k = 0
       to 7), then *k* data bytes, then zeros
   * - idle (type 0x1E)
     - ``b[0]=1, b[1]=0``
     - type byte 0x1E, then zeros
   * - parity *j* (j = 0 to 3)
     - 00, 11, 11, 00 for j = 0 to 3
     - 64 parity bits

A payload byte's bit 0 is sent first. The payload of every block except
parity blocks is scrambled by the self-synchronising scrambler
x\ :sup:`58` + x\ :sup:`39` + 1 in the order sent. Its 58-bit state is all
ones when the line path starts, after any reset.

Frames on the line
~~~~~~~~~~~~~~~~~~

A frame is sent as a start block, data blocks and one terminate block, whose
bytes in order are:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 7 (in the start block)
     - preamble
     - 0x55, 0xD5, 0x55, 0x55, LLID[15:8], LLID[7:0], CRC-8
   * - 12
     - DA, SA
     - bytes 0 to 11 of the input frame
   * - 2
     - MACsec EtherType
     - 0x88, 0xE5
   * - 1
     - TCI and AN
     - 0x2C, or 0x2D where ``frm_sa[0]`` is 1
   * - 1
     - SL
     - 0x00
   * - 4
     - PN
     - the packet number, most significant byte first
   * - 8
     - SCI
     - SCI_MAC[47:0] then LLID[15:0], most significant byte first
   * - L - 12
     - secure data
     - bytes 12 to L-1 of the input frame, encrypted
   * - 16
     - ICV
     - the GCM tag
   * - 4
     - FCS
     - CRC-32 of DA to ICV, as Ethernet sends it

L is the input frame's length in bytes (60 to 1996), so the secure data
always holds at least 48 bytes and SL is 0. TCI has SC=1 (SCI included), E=1
and C=1, and AN is ``{1'b0, frm_sa[0]}``.

CRC-8 uses x\ :sup:`8` + x\ :sup:`2` + x + 1 with a start value of 0 over the
five bytes from 0xD5 to LLID[7:0], each byte taken bit 0 first: for each bit,
``f = crc[7] ^ bit``, ``crc = {crc[6:0], 1'b0} ^ (f ? 8'h07 : 8'h00)``.
The seventh preamble byte is the register with crc[7] sent first (its bit i
is crc[7-i]), as IEEE 802.3 sends a CRC, so LLID 0x0000 gives 0x07.

GCM follows NIST SP 800-38D with a 96-bit IV:

- K is the entry's key, whose byte 0 is KEY0[31:24]; H = AES(K, 0) is the
  entry's hash subkey.
- IV is SCI (8 bytes) followed by PN (4 bytes).
- The additional data are the 28 bytes from DA to the end of the SCI.
- The plaintext is the secure data, and the tag is 16 bytes.

The terminate block is the first block that is not full of frame bytes (T0
where the frame's byte count is a multiple of 8).

Gap rule: after a terminate block T\ *k* the framer sends at least one idle
block where k <= 3 and at least two where k >= 4, so that the gap between
frames is at least 12 bytes. It sends idle blocks at no other time, except
when no frame is ready.

FEC and rate
~~~~~~~~~~~~

With FEC on (CTRL.FEC_EN = 1) the line is a sequence of codewords of 31
block slots: 27 blocks from the encoder path, then the four parity blocks.
The encoder path is stalled in parity slots, so the scrambler and the FEC
encoder see only the 27 blocks that are sent. This is the same as a MAC that
runs at the full line rate and has one idle block deleted for each parity
block sent.

Each codeword's message is 223 symbols of 8 bits: 29 zero bits, then the 27
blocks, each as its 65 bits ``b[1]`` to ``b[65]`` after scrambling. The first
bit of each group of eight is the symbol's bit 0, and the first symbol is the
highest coefficient. The field is GF(2\ :sup:`8`) with x\ :sup:`8` +
x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1, and the generator is the
product of (x - a\ :sup:`i`) for i = 0 to 31, with a = 0x02. The 32 parity
symbols, highest coefficient first, bit 0 of each first, make the 256 bits of
parity blocks 0 to 3. The 29 zero bits are not sent.

With FEC off, every slot carries a block from the encoder path.

Codewords start at the first block after a reset of either the core or the
line. Slots are counted in groups of 31 from that block whether FEC is on or
off, and a change of CTRL.FEC_EN takes effect at the start of the next group,
so turning FEC on can wait up to 31 blocks.

Figures
~~~~~~~

``underrun_blocks`` counts idle blocks between one frame's terminate block and
the next frame's start block, beyond those that the gap rule requires, where
the next frame was wholly in the buffer, with a usable entry, before that
terminate block entered the encoder. Latency at the start of traffic and after
a pause is not counted. It must be 0.

``pass_latency_cycles`` is the number of ``clk_core`` cycles from a value on
``pass_in`` to the same value on ``pass_out``. It is 2, within the four that
the specification allows.

Line side during resets
~~~~~~~~~~~~~~~~~~~~~~~

While the line reset is asserted ``tx_data`` is 0. While the core is in
reset, or when the TX FIFO runs empty, the line sends all-zero words. After
it was empty the line side waits until the FIFO holds four words and then
reads one word a cycle.

The line side is held in reset with the core, so ``tx_data`` is 0 from the
fourth rising edge of ``clk_line`` after ``rst_core_n`` falls.

With the core running on its functional clock, the first word after a line
reset is on ``tx_data`` after the tenth rising edge of ``clk_line`` that
samples ``rst_line_n`` high. This holds also where ``clk_core`` stopped
during the line reset, with the core out of reset, and runs again before
the release.
That word starts an idle block. The ten edges are made up as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
   * - reset synchronizer of ``rst_line_n``
     - 2
   * - core state seen in the line domain, and the line-side reset register
     - 3
   * - core state seen by the FIFO reader
     - 2
   * - write pointer synchronizer
     - 2
   * - output register
     - 1

``rst_line_n`` is asynchronous. A release inside the setup and hold window
of an edge may be taken one edge later, so counted from the pin the first
word comes after 10 or 11 edges.

Association table
-----------------

The table holds 256 entries, addressed by ``frm_sa``, each with a 128-bit key,
its 128-bit hash subkey and a 32-bit packet number. Entry *2n* and *2n+1*
serve as the current and next key of LLID slot *n*; the choice is the queue
manager's.

- An entry is usable when its packet number is not 0 and all nine words pass
  their parity check. Each 32-bit word carries two even parity bits, one for
  bits 15:0 and one for bits 31:16, so an all-zero word is valid.
- A frame on a usable entry is sent with the entry's packet number P, and P+1
  is written back, or 0 where P is 0xFFFFFFFF, so that a number is never used
  twice under a key.
- A frame on an unusable entry is dropped and the entry is left unchanged, so
  every later frame on it is dropped too, until a key load. A frame on an
  entry whose parity check fails counts in CNT_PARITY and sets DROP_PARITY,
  whatever its packet number.
- The read of an entry and its write-back are one atomic step against key
  loads and zeroize. Back-to-back frames on one entry get consecutive packet
  numbers.
- A key load writes the key, the hash subkey AES(K, 0) and the initial packet
  number into the entry, all nine words together.
- Zeroize writes 0 into every word of every entry. The end of each core reset
  runs the same sweep, with ``frm_ready`` at 0 and commands held until it
  ends.
- No key survives a zeroize or a core reset anywhere in the block. Every
  register that holds a key, a hash subkey or a round key (the table's read
  register, the frame's key and subkey in GCM control, the AES round key,
  state and output, and the command crossing's key) reads 0 once
  ZEROIZE_DONE is set, and once the sweep after a core reset has ended. A
  scan unload then shows 0 in every bit of them.
- Software cannot read an entry's packet number, so after a zeroize or a core
  reset it loads new keys. A key loaded again with a PN_INIT already used
  repeats packet numbers.

Registers
---------

The AHB-Lite slave answers every transfer with zero wait states and an OKAY
response. Registers are 32 bits, at word addresses. A read of an unmapped
address returns 0 and a write to one is ignored. Transfers other than 32 bits
are ignored on write and read the whole word. Register bits that the table
below does not name read 0. A read whose address phase falls in the data
phase of a write returns the registers as they were before that write, so a
STATUS read right behind a CMD write can still show PENDING at 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44535458
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 FEC_EN
   * - 0x008
     - SCI_HI
     - RW
     - 0
     - SCI_MAC[47:16]
   * - 0x00C
     - SCI_LO
     - RW
     - 0
     - bits 15:0 SCI_MAC[15:0]
   * - 0x010 to 0x01C
     - KEY0 to KEY3
     - WO, read 0
     - 0
     - staged key, KEY0 holds key bytes 0 to 3 with byte 0 in bits 31:24
   * - 0x020
     - PN_INIT
     - WO, read 0
     - 0
     - staged initial packet number
   * - 0x024
     - CMD
     - WO, read 0
     -
     - bits 7:0 INDEX, bits 10:8 OP, bit 16 PARITY_INVERT
   * - 0x028
     - STATUS
     - RO
     - 0
     - bit 0 PENDING, bit 1 BUSY, bit 2 CORE_READY, bit 3 LINE_READY
   * - 0x02C
     - EVENTS
     - RW1C
     - 0
     - bit 0 LOAD_DONE, 1 ZEROIZE_DONE, 2 DROP_UNUSABLE, 3 DROP_PARITY,
       4 DROP_LENGTH, 5 DROP_LINE, 6 CMD_ERROR, 7 SNAPSHOT_DONE
   * - 0x030
     - IRQ_EN
     - RW
     - 0
     - one enable for each EVENTS bit
   * - 0x040
     - CNT_SENT
     - RO
     - 0
     - frames sent, from the last snapshot
   * - 0x044
     - CNT_UNUSABLE
     - RO
     - 0
     - frames dropped on an unusable entry
   * - 0x048
     - CNT_PARITY
     - RO
     - 0
     - frames dropped on a parity error
   * - 0x04C
     - CNT_LENGTH
     - RO
     - 0
     - frames dropped as oversize, undersize or malformed
   * - 0x050
     - CNT_LINE
     - RO
     - 0
     - frames cut by a line reset

``ahb_irq`` is the OR of the EVENTS bits whose IRQ_EN bit is set, one cycle
after the change. An event and a write that clears the same bit in one cycle
leave the bit set.

Each EVENTS bit is set at most 4 ``clk_core`` and then 4 ``clk_ahb`` cycles
after the core raises its event, or 10 ``clk_core`` and 12 ``clk_ahb`` cycles
where the same bit was raised less than that before, as for bit 8. The core
raises DROP_LENGTH with the word that decides it (``frm_eop``, or a
``frm_sop`` inside a frame), DROP_UNUSABLE and DROP_PARITY at the frame's
entry read, and LOAD_DONE when the entry is written. It raises DROP_LINE for
each frame that a line reset cuts: when it sees the reset for a frame that
is being sent, when the line side has stopped for a frame whose end was
still in the line path, and when its first word is due for a frame started
but not yet sending. CMD_ERROR is set at the end of the write's data phase.

Counters
~~~~~~~~

The core counts frames in 32-bit counters that stop at 0xFFFFFFFF. Each frame
counts once: a frame cut by a line reset counts only in CNT_LINE. A frame
counts in CNT_SENT once its last word has left on ``tx_data``. The
CNT registers hold a snapshot, taken by the command SNAPSHOT. A core reset
clears the core's counters, and an AHB reset clears the snapshot.

Commands
~~~~~~~~

A write to CMD issues one command to the core. OP selects it:

.. list-table::
   :header-rows: 1

   * - OP
     - Command
     - Action
   * - 1
     - LOAD
     - write KEY0 to KEY3, their hash subkey and PN_INIT into entry INDEX;
       with PARITY_INVERT, every parity bit of the entry is written inverted
   * - 2
     - ZEROIZE
     - write 0 into every word of the table
   * - 3
     - CONFIG
     - the core takes CTRL, SCI_HI and SCI_LO
   * - 4
     - SNAPSHOT
     - copy the core's counters into the CNT registers
   * - 0, 5 to 7
     -
     - none; CMD_ERROR is set and PENDING stays 0

STATUS.PENDING is 1 from the write of CMD until the core accepts the command.
The core accepts one command at a time, when the previous one has ended and
no sweep runs. STATUS.BUSY is 1 while the core runs a command or a sweep.

- A LOAD copies the staging registers at acceptance, and KEY0 to KEY3 and
  PN_INIT clear in the cycle of acceptance. The entry is written once the
  hash subkey is ready and the handshake has closed, at most 40 core cycles
  after acceptance with the wait for the AES core included, or 8 core cycles
  after the handshake has closed where that is later. LOAD_DONE is set after
  that.
- A ZEROIZE is accepted only when no load runs. It also clears the staging
  registers when written. ZEROIZE_DONE is set when the sweep (256 core
  cycles) has ended and no frame that read its entry before then still has
  words to send. A zeroize cut short by a core reset sets no ZEROIZE_DONE,
  since the reset's own sweep clears the table.
- A CONFIG takes CTRL, SCI_HI and SCI_LO as they were when CMD was written.
  SCI_MAC and PN_THRESHOLD apply from the first frame whose entry the core
  reads after it accepts the CONFIG (the entry is read after the frame's last
  word is taken and before its start block leaves). FEC_EN takes effect at
  the start of the next group of 31 slots, inside a frame too. After a core
  reset the core uses FEC_EN = 1 and SCI_MAC = 0 until the next CONFIG.
- SNAPSHOT sets SNAPSHOT_DONE when the CNT registers hold the new values. It
  does not clear the core's counters.
- The staging registers clear only when a LOAD is accepted or a ZEROIZE is
  written.
- STATUS.CORE_READY rises when the sweep after a core reset ends and stays 1
  through later zeroize sweeps, which show in STATUS.BUSY.

Where requests meet:

- A write of CMD, KEY0 to KEY3 or PN_INIT while PENDING is 1 is ignored and
  sets CMD_ERROR. Software waits for PENDING to fall before it writes the
  next key.
- A frame and a key load on one entry: the load is written either wholly
  before the frame's read or wholly after its write-back. The order is free.
- A zeroize issued right after a load's acceptance waits for the load to be
  written and then clears it, so no key survives a zeroize.
- Two frames back to back on one entry get P and P+1.
- A command written while the core is in reset or sweeping stays pending and
  is accepted after the sweep.

The command handshake needs the core clock faster than a third of the AHB
clock (f\ :sub:`core` > f\ :sub:`ahb` / 3). After an AHB reset the AHB side
holds its first request for nine ``clk_ahb`` cycles, which is long enough for
an older request to leave the core's synchronizer only at that ratio.
``clk_ahb`` may otherwise run at any lower frequency, and it may stop low
between two cycles, because every crossing to and from the AHB side waits for
its own handshake.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles
     - every core register, the frame buffer's contents, the counters; the
       table sweep runs after it
   * - ``rst_line_n``
     - 8 ``clk_line`` cycles
     - the line side of the TX FIFO and the output register
   * - ``rst_ahb_n``
     - 2 ``clk_ahb`` cycles
     - every AHB register

``rst_core_n`` and ``rst_line_n`` are asserted asynchronously and released
synchronously inside the block. Each acts through a two-flop synchronizer, so
``frm_ready`` and ``tx_data`` reach 0 within four cycles of their clock after
the pin falls, and a port is counted as in reset from then on. ``rst_ahb_n`` is an AHB input, sampled on
``clk_ahb``. The core reset's minimum covers three ``clk_line`` cycles, so
that the line side sees it.

Each reset alone:

- Core reset: frames in the buffer are lost. A load accepted but not yet
  written is lost too: PENDING has already fallen and no LOAD_DONE comes, so
  software repeats a load whose LOAD_DONE does not arrive. ``frm_ready`` is
  0 until the sweep ends, after the 261st rising edge of ``clk_core`` that
  samples ``rst_core_n`` high. The line sends zeros, as given under Line
  side during resets. STATUS.CORE_READY is 0, and a pending command waits.
- Core reset and commands: PENDING, read once the reset has ended, tells
  what happens to a command that met the reset. A command still pending is
  accepted after the sweep, and a load then sets LOAD_DONE after
  STATUS.CORE_READY rises. PENDING is read with CORE_READY: a command no
  longer pending while CORE_READY is 0 was accepted before the reset, and a
  load of it sets no LOAD_DONE after the sweep. While CORE_READY is 1 it may
  instead have been accepted after the sweep, and a load of it then sets
  LOAD_DONE. An event that the core raises less than one ``clk_ahb`` period
  before the reset takes effect, three core cycles after the pin falls, may
  be lost.
- Line reset: ``tx_data`` is 0. The core sees the reset, holds its line path
  (encoder, scrambler, FEC, rate loop, gearbox, FIFO write side) in reset, and
  cuts every frame that the framer has started and that has not wholly left
  on ``tx_data``. Each counts once, in CNT_LINE, and sets DROP_LINE. The
  framer starts no frame while it sees the line reset, so buffered frames
  wait unread and commands do not wait for the line. After the release the
  line path starts a new codeword, with the first word at the time given
  under Line side during resets. STATUS.LINE_READY follows ``rst_line_n`` two
  ``clk_line`` edges late and shows in STATUS within 3 ``clk_ahb`` cycles.
- AHB reset: the registers take their reset values, and a command whose
  handshake has not closed is withdrawn. A load withdrawn so is not written
  and sets no LOAD_DONE, even where PENDING had already fallen. The core and
  the line carry on, with the core's configuration unchanged. Software that
  had not read a load's LOAD_DONE before an AHB reset cannot tell from
  EVENTS whether the load was written, so it repeats such a load only with a
  new key. The slave takes a transfer in the first cycle after ``rst_ahb_n``
  rises.
- AHB reset and commands: a load is withdrawn when ``rst_ahb_n`` is first
  sampled low at or before the edge of ``clk_ahb`` at which PENDING falls.
  It is written, and sets LOAD_DONE, when that sample comes two ``clk_core``
  periods or more after that edge. In between either can happen.
- AHB reset and events: an event of the core that has not reached EVENTS
  when ``rst_ahb_n`` is first sampled low is set in EVENTS after the reset.
  One that has is cleared with the register and may be set once more.
  STATUS reads 0 in every read whose address phase is in one of the first
  three ``clk_ahb`` cycles after ``rst_ahb_n`` rises, while its
  synchronizers restart, and follows the core and the line after that.

No port takes a transfer while the logic behind it is in reset.

Passing bus
-----------

``pass_out`` is ``pass_in`` two ``clk_core`` cycles later, through a register
at the north edge and one at the south edge. The bus has no reset.
``pass_out[i]`` sits at the same x as ``pass_in[i]``.

Test
----

``test_mode`` = 1 and ``scan_en`` = 1 select scan shift, in which the test
clock on ``clk_core`` drives four shift clocks of 200 MHz, each a quarter
period after the one before. ``scan_in[8g+c]`` and ``scan_out[8g+c]`` are
chain *c* of group *g*, timed against ``clk_shift<g>``. ``test_mode`` = 1 and
``scan_en`` = 0 select scan capture with the functional clocks at 200 MHz. The
tester stops ``clk_core`` low before it changes ``scan_en``.

From release 2.1 most register banks are clocked through clock gates that
open only on the cycles in which the bank loads, resets or clears. Nothing
at the ports changes: the registers, their values in every cycle, the
reset lengths and the timing at the pins are as before. Shift opens every
gate (``scan_en`` is each gate's test enable), so every flop shifts on its
group's clock; capture takes the functional enables.

Packet number threshold
-----------------------

This section was added in release 1.2, as a functional change of the
release 1.1 layout, and is part of the RTL from release 2.0. The rules below
add to those above, and no port changes.

Software rolls an association over to its next key before its packet numbers
run out. The core warns it when a frame is sent with a packet number at or
above a threshold.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x02C
     - EVENTS
     - RW1C
     - 0
     - bit 8 PN_THRESHOLD, besides bits 0 to 7 above
   * - 0x030
     - IRQ_EN
     - RW
     - 0
     - bit 8 enables EVENTS bit 8 into ``ahb_irq``
   * - 0x034
     - PN_THRESHOLD
     - RW
     - 0xC0000000
     - packet number threshold, taken by the core with CONFIG
   * - 0x038
     - PN_INDEX
     - RO
     - 0
     - bits 7:0 the association (``frm_sa``) of the first frame that set
       EVENTS bit 8 since the bit was last 0

Normal operation:

- The core compares each frame whose packet number P it takes with its
  threshold T. It takes P when it reads the frame's entry and finds it
  usable. Where P >= T, unsigned, EVENTS bit 8 is set. This holds for a frame
  that a line reset cuts later too, which counts in CNT_LINE rather than
  CNT_SENT, because its number was used. Frames dropped on an unusable entry,
  on a parity error or for their length are never compared, and P = 0 is
  never usable.
- So with T = 0 every frame sent sets the bit, and with T = 0xFFFFFFFF only a
  frame sent with P = 0xFFFFFFFF does, the last number of its key. With the
  reset value, a frame with P = 0xBFFFFFFF does not set it and one with
  P = 0xC0000000 does.
- CONFIG takes PN_THRESHOLD with CTRL, SCI_HI and SCI_LO, as it was when CMD
  was written, and the core takes all of them in one cycle. Each frame is
  compared with the threshold of the same CONFIG as the SCI that the frame
  carries on the line. A CONFIG written in mid-frame therefore applies from
  the first frame that carries its SCI.
- A write of PN_THRESHOLD alone changes only the register. It is taken
  while PENDING is 1 as well, with no CMD_ERROR, and a CONFIG then pending
  keeps the value of its own CMD write. After a core reset the core uses
  0xC0000000 until the next CONFIG.
- PN_INDEX takes the frame's ``frm_sa`` when the event sets bit 8 from 0, or
  in the cycle of a write that clears bit 8 (the event then counts as the
  first after the clear). While bit 8 stays 1, later events leave PN_INDEX
  as it is. A write to PN_INDEX is ignored.
- Bit 8 is set, with PN_INDEX, at most 4 ``clk_core`` cycles and then 4
  ``clk_ahb`` cycles after the frame's entry is read. Where another event of
  this kind came less than 10 ``clk_core`` and 12 ``clk_ahb`` cycles before,
  it can take up to 10 ``clk_core`` and 12 ``clk_ahb`` cycles, while the
  crossing returns to rest. The entry is read before the frame's start block
  is sent, so a testbench can look for the bit 12 ``clk_ahb`` cycles after
  that block leaves on ``tx_data``.
- An event that comes while an earlier one is still crossing is held, with
  its index, and sent once the crossing is at rest. Further events that come
  while one is held are merged into it. Two frames on different associations
  that cross the threshold back to back (frames on entries A then B) leave
  PN_INDEX at A, and ``ahb_irq`` rises once. Where software clears bit 8
  before B's held event arrives, that event sets the bit again with PN_INDEX
  at B, and so does a later event on B.
- A write that clears bit 8 leaves PN_INDEX as it is.

Where requests meet:

- An event and a write that clears bit 8 in one cycle leave bit 8 set, as
  for the other bits, and PN_INDEX takes the event's index.
- A write of PN_THRESHOLD in the transfer just before a CMD write with
  CONFIG is taken by that CONFIG, and a write after it is not, since CONFIG
  takes the register as it is in the data phase of the CMD write.
- An event that comes while the crossing returns to rest after an earlier
  one is held and sent once it is at rest, so no event is lost while both
  sides are out of reset.

Resets:

- Core reset alone: the core's threshold returns to 0xC0000000, and an event
  that has not reached EVENTS may be lost, as for the other bits.
  PN_THRESHOLD, EVENTS and PN_INDEX keep their values.
- AHB reset alone: PN_THRESHOLD returns to 0xC0000000, and EVENTS, IRQ_EN and
  PN_INDEX to 0. The core keeps the threshold of the last CONFIG that it
  took. A CONFIG takes effect when the core accepts it, and one that meets
  an AHB reset while PENDING is 1 may or may not have taken effect, so
  software repeats CONFIG after an AHB reset. An event
  that had not reached EVENTS when ``rst_ahb_n`` was first sampled low is set
  after the reset, with its index; one that had may be set once more.
- The slave takes a transfer in the first cycle after ``rst_ahb_n`` rises,
  and a read of PN_THRESHOLD or PN_INDEX then returns the reset value.

Threshold 0 turns the event off (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This rule was added in release 1.3 as a metal-only change on spare cells,
and is part of the RTL from release 2.0. No port, address, register, reset
value or latency changes.

- From release 1.3 a core threshold T = 0 turns the compare off: no frame
  sets EVENTS bit 8 for it, and PN_INDEX is left as it is. Every other
  threshold works as above, and the reset value stays 0xC0000000. In release
  1.2, T = 0 made every frame set the bit.
- The rule is decided per frame, with the threshold of the same CONFIG as
  the frame's SCI, as the compare above is. The frame that carries the SCI of
  a CONFIG is the first under that CONFIG's threshold, whether it turns the
  compare off or on.

Cases:

- T = 0, frames at P = 1 and at P = 0xFFFFFFFF: neither sets bit 8, and
  PN_INDEX keeps its value.
- T = 1: every frame whose P is taken sets bit 8, since P = 0 is never
  usable.
- A CONFIG from T = 0 to a live threshold, written in mid-frame: the frame
  then on the line and every frame before the first that carries the new SCI
  set no bit; from that frame on, P >= T sets it.
- A CONFIG from a live threshold to T = 0, written in mid-frame: frames up to
  the last with the old SCI are still compared with the old threshold; from
  the first frame with the new SCI on, none sets the bit.
- A CONFIG to T = 0 while an earlier event is still crossing, or held: that
  event still arrives, sets bit 8 and, where the bit was 0, PN_INDEX.
- A core reset after a CONFIG with T = 0: the core uses 0xC0000000 again
  until the next CONFIG, so a frame with P >= 0xC0000000 sets bit 8.
- PN_THRESHOLD may be written with 0 at any time, as any other value; it
  takes effect only with a CONFIG.
