Key residue after a zeroize
===========================

The interface specification says that no key survives a zeroize. The table
was cleared, but the registers that carry a frame's key through the pipeline
have no reset and kept the last key. We added a check that shows it: on the
final netlist, ``make key-residue`` loads a key over AHB-Lite, sends one
64-byte frame on it, issues ZEROIZE and waits for ZEROIZE_DONE, then stops
the clocks, enters shift and unloads all 32 chains. A second pass does the
same with a core reset alone in place of the zeroize. Any bit of the listed
key registers that unloads as 1 or X fails, and a name that matches no flop
of the chains fails too.

Before
------

On the netlist of run signoff-full3 (RTL of dce374c) the check failed
(runs/key_residue_before.txt):

.. code-block:: text

   key residue after zeroize: 1296 key register bits checked, 475 nonzero, 0 unknown
   key residue after core reset: 1296 key register bits checked, 503 nonzero, 0 unknown

The unloaded bits decode to the key and its hash subkey in the table's read
register and in GCM control, a round key in the AES core, and, after the core
reset, the key in the command crossing's request register on the AHB side.

Fix
---

The key-load engine pulses ``key_clear`` in the cycle that sets
ZEROIZE_DONE, that is once the sweep has ended and no frame that read the old
key still has words to send, and holds it through the sweep after a core
reset. It clears the table's read register, GCM control's key and subkey,
and the AES round key, state and output register. The command crossing
clears its key once no request is up and the core is seen idle after the
settle count, the same condition under which it may raise a new request.
The list of checked registers gained the table's write register, which the
sweep already clears.

After
-----

On the netlist of run signoff-full4 (runs/key_residue_after.txt):

.. code-block:: text

   key residue after zeroize: 1568 key register bits checked, 0 nonzero, 0 unknown
   key residue after core reset: 1568 key register bits checked, 0 nonzero, 0 unknown

Cost: the clear is a lowest-priority branch of registers that already load
conditionally, and synthesis gave 44,521 cells against 44,651 before, so no
growth shows above the run-to-run spread. On a trial layout the AES round
loop's last gate became an AO332, about 20 ps slower at SS; the final func
setup slack is +84.1 ps against +64.2 ps before, on a counter path. No
metal change is measurable (436 mm of wire against 441 mm).

The mutant that clears the AES round key in every idle cycle survives, and
is equivalent: the round key is read only during rounds and reloaded at every
start. The clear is invisible at the ports by design, so the scan unload is
its only check.
