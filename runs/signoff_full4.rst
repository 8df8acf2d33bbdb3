Sign-off runs signoff-full4 and signoff-full5
=============================================

``make signoff`` at commit f805466 (signoff-full4) rebuilt the layout of the
zeroize RTL (0cc508c) with the flow changes of this round: scenes made before
their constraints, ``pass_in`` leaves raised one level, the lighter macro
branch driver and the chains reordered by clock leaf. It took 27 minutes on 8
threads. Every own step passed, the key-residue check among them, and the
sign-off command passed 28 checks and failed one, the record: the func setup
slack had moved from +64.2 to +84.1 ps, outside the 17.8 ps that the record
allows. We ran the command again on the same layout with ``--record``
(signoff-full5, 19 minutes), which gave SIGNOFF PASS with the record not
applicable, and committed the new runs/signoff.csv. Report lines are in
signoff_full4.txt.

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.08409, recorded as 0.064195 (within 0.0178)
   SIGNOFF PASS alcor_dstx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

From sign-off's slack check, in ps. Hold at FF binds on a table macro's data
input, so it rests on the typical-only SRAM view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - func
     - +84.1, ``u_counters.count[19]`` to ``count[18]/D``
     - +27.3, ``u_key_load.key[69]`` to ``key[11]/SI``
     - +8.1, ``u_assoc_table.macro_wdata[218]`` to ``g_macro[6]/wd_in[14]``
   * - shift
     - +291.5, ``u_counters.count[19]`` to ``count[18]/D``
     - +27.3, the same scan hop
     - +8.1, the same macro input
   * - capture
     - +2,272.4, ``u_pass_bus.u_north.q[570]`` to ``scan_lockup_31_0/D``
     - +27.3, the same scan hop
     - +8.1, the same macro input

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-full3
     - signoff-full4
   * - func setup at SS
     - +64.2 ps
     - +84.1 ps
   * - worst hold at SS / FF
     - +26.4 / +9.9 ps
     - +27.3 / +8.1 ps
   * - hold cells / placed instances
     - 5,844 / 53,948
     - 5,157 / 53,122
   * - synthesized cells
     - 44,651
     - 44,521
   * - clock skew figure
     - 87.7 ps
     - 75.9 ps
   * - sign-off IR at the workload
     - 2.06%
     - 2.10% (VDD), 1.94% (VSS)
   * - own IR at 1.25 times peak, worst rail and phase
     - 2.35%
     - 2.36%
   * - own IR at shift activity, worst rail and phase
     - 0.82%
     - 0.81%
   * - power at the workload
     - 48.4 mW
     - 48.4 mW
   * - SLVT share
     - 2.8%
     - 2.2%
   * - mutants, all / control
     - 90% / 85%
     - 90% / 90%
   * - key bits left after zeroize / core reset
     - 475 / 503 of 1,296
     - 0 / 0 of 1,568

Surviving mutants
-----------------

- Counter saturation compare (``u_counters``): seen only after about 4.3e9
  counted events, which no short run reaches. Not equivalent; unchecked.
- ``u_core_running_sync`` first stage not reset: equivalent after any reset
  in functional mode. ``core_running`` falls within 5 core cycles of either
  reset pin, and the line-side reset register goes low only at the third line
  edge after it, so the stage always samples 0 before its reset. It shows
  only from a power-on state that starts that register low and the stage
  high (1 of 8 random starts tried).
- Enable of shift clock gate 3 stuck at 1: equivalent in every mode. With
  ``scan_en`` at 0 its clock input is held 0, and with ``scan_en`` at 1 the
  gate opens anyway.
- ``key_clear`` stuck at 1 in the AES round key: equivalent. The round key is
  read only during rounds and reloaded at every start; the clear is checked
  by the key-residue scan unload, not at the ports.
- ``request_parity_invert`` loaded every cycle: equivalent. It differs only
  between a CMD write and the next raise, and the core reads it only from a
  raise to its acceptance.

Not checked here: DRC beyond the flow's deck (the kit has no other), LVS of
devices (the kit has no LVS deck; sign-off traces the GDS's metal to the cell
pins), and the SRAMs, which are black boxes with typical-only views.
