Reset and key-residue checks for clock gating
=============================================

Release 2.1 clocks most register banks through clock gates. The flops have no
asynchronous reset, so a gate whose enable leaves out the synchronous reset,
zeroize or a clear keeps a flop unknown after reset or a key bit set after a
zeroize. Two of our own checks were extended to catch this before the gated
RTL lands. They were run on the release 2.0 final netlist
(``build/final/alcor_dstx.v``, no bank gates) and on hand-made gated copies of
it, with every result folder under ``/var/cache/alcor_dstx/vg_*``.

Reset simulation
----------------

``make reset-sim`` (final netlist) and the new ``make reset-sim-rtl`` (RTL)
run the same bench, ``tests/reset_sim/reset_sim_tb.sv``, with every register
starting unknown. After all three resets, and again after each reset alone,
every flop that has a synchronous reset and is clocked through a bank gate
must be 0 or 1. The run names the first ten that are not, and prints how many
were checked.

- In the netlist such a flop is found from the netlist itself: its name
  carries ``$_SDFF``, and its clock pin is reached from the GCLK output of a
  clock gate other than ``u_clk_ctrl.u_gate_shift*``, through buffers,
  inverters and further gates.
- The RTL run takes the same list from the synthesized netlist
  (``build/synth/alcor_dstx.v``, or ``RESET_SIM_REGISTERS``). Synthesis keeps
  every register under its RTL name, so each flop name is turned back into an
  RTL reference: the instance path is followed through the RTL's
  instantiations, unpacked indices come first, and the last index is the bit
  of the packed register counted from its LSB. A name that matches no RTL
  register stops the run. On release 2.0 all 2,309 flops with a synchronous
  reset map and are known in both runs (checked once with ``--every-flop``).
- ``RESET_SIM_MIN_GATED`` (default 1) is the fewest such flops that a run
  accepts. Release 2.0 is run with 0.

The clock gate model of both runs passes no edge while its latched enable is
unknown. The kit's flop models and the RTL take a clock that goes from 0 to X
as an edge, so a gate held by the unknown state that it guards would
otherwise reset its own bank. We saw this on the case ``self`` below, which
passes with the open model and fails with the closed one.

Key residue
-----------

``make key-residue`` gains a third pass. It resets, loads a key into entry
201, sends one frame on it, waits 2 us for the frame to leave and another 500
core cycles, reads STATUS with PENDING and BUSY at 0, and only then writes
ZEROIZE. No other command is issued between the load and the zeroize (the
first pass issues SNAPSHOT there). The scan unload that follows must show 0 in
every key register bit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Flops checked
     - Result
   * - release 2.0 final netlist, floor 0
     - reset-sim
     - 0 (2 capture gates, 256 flops, none with a reset)
     - pass
   * - release 2.0 RTL, synthesized netlist, floor 0
     - reset-sim-rtl
     - 0
     - pass
   * - release 2.0 final netlist, default floor 1
     - reset-sim
     - 0
     - fails before simulation
   * - release 2.0 final netlist
     - key-residue
     - 1,568 key bits in each of three passes
     - pass
   * - ``good``: ``u_key_load.key`` behind 14 gates, enable 1
     - reset-sim
     - 128
     - pass
   * - ``bad``: the same gates with enable 0, as a load-only enable gives
       while no command comes
     - reset-sim
     - 128
     - fail, 128 unknown
   * - ``self``: the same gates with enable taken from ``key[0]``
     - reset-sim
     - 128
     - fail, 128 unknown (pass with the open gate model)
   * - RTL with ``u_key_load``'s copy behind ``dstx_clock_gate``, enable
       load, reset and clear
     - reset-sim-rtl
     - 128
     - pass
   * - the same RTL with enable load alone
     - reset-sim-rtl
     - 128
     - fail, 128 unknown
   * - ``u_framer.u_gcm.key`` behind 14 gates, enable load or clear
     - key-residue
     - 1,568
     - pass in all three passes
   * - the same gates with enable the frame start alone
     - key-residue
     - 1,568
     - fail in all three passes, 64 to 65 bits of ``u_gcm.key`` at 1

The gated copies keep one gate for each clock net that the bank's flops hung
on, so that every flop stays on its own shift group's tree. A first copy that
put all 128 flops behind one gate broke the shift order and was discarded.

Lines from the failing runs:

.. code-block:: text

   ERROR after all three resets: flop u_key_load.key[0]$_SDFFE_PP0P_ is x
   reset sim: 128 gated flops with a synchronous reset checked in the netlist after all three resets, 128 unknown
   reset sim: 128 gated flops with a synchronous reset checked in the RTL after each reset alone, 128 unknown
   reset sim: 0 gated flops with a synchronous reset found, fewer than the floor of 1
   ERROR after idle zeroize: u_framer.u_gcm.key[0]$_DFFE_PP_ (chain 18 flop 220) unloaded as 1
   key residue after idle zeroize: 1568 key register bits checked, 64 nonzero, 0 unknown

What is not covered
-------------------

- On the release 2.0 RTL the idle-zeroize pass finds nothing that the first
  pass misses. The first pass's zeroize also comes with the key load idle, and
  the key load clears its own copy when the entry is written. The third pass
  guards against a gated RTL that keeps the copy until the zeroize.
- The reset check covers flops whose synchronous reset synthesis kept as such
  (``$_SDFF`` in the name). A reset that synthesis folds into plain logic, or
  a register that is cleared only by a functional clear, is not in the list.
  Such a register is covered by the key-residue unload where it holds key
  material.
- On the release 2.1 layout (gate-1) both reset runs checked 1,239 gated
  flops with a synchronous reset (108 gates other than the shift gates in
  the final netlist, 73 in the synthesized one), all known, and the key
  residue found 0 of 1,568 key bits in all three passes.

Gate enables
------------

``make check-gate-enables`` reads the RTL flat with Yosys (processes as
registers whose D input is the whole next state, the kit's gates and the
memories as black boxes) and proves, for every register whose clock is a
bank gate's output, that (D == Q) | ENA holds for every value of the inputs
and of every register: where D differs from Q the register would change on
this edge, so its gate must be open. Each proof takes the logic that drives
that one register (about 40 s for the whole design).

- A toy module with a clear that the gate's enable leaves out: the register
  behind it fails with a counterexample (``clear`` = 1, ``load`` = 0), the
  other passes.
- The first merge of the gated RTL gated the frame buffer's SRAM write data
  and read data registers, which load on every cycle, with the write enable
  and the capture strobe. Both failed ("can change while ... is closed"):
  between writes the write data register no longer followed ``wr_data``.
  Those two banks went back to the free-running clock, as the plan asks of
  banks without a load enable, and the check then proved all 196 registers
  behind the 71 bank gates.
