signoff-full3: make signoff, SIGNOFF PASS
=========================================

``make signoff`` at commit fa32f6e (RTL of dce374c, the halved M5 strap pitch
of the grid) rebuilt nothing that had not changed, ran the sign-off command
and every own check. The sign-off verdict was SIGNOFF PASS, with 29 checks
passed and frozen, antenna, rebuilt, levels and faults not applicable. Lines
of the report are in signoff_full3.txt, and the own IR check's table in
ir_check_full3.txt.

Between signoff-full1 and this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - full1
     - full3
   * - func setup WNS, SS
     - +53.6 ps
     - +64.2 ps
   * - hold WNS, FF, every mode
     - +9.7 ps
     - +9.9 ps
   * - IR drop, worst rail at the workload
     - 2.66% (VSS)
     - 2.06%
   * - mutants, all and control
     - not judged
     - 90%, 85%
   * - gate-level runs
     - 21 of 22
     - 24 of 24
   * - placed cells
     - 54,047
     - 53,948

The mutant baseline failed in full1 because the flattened netlist let a
parity byte be sign-extended in simulation; the RS remainder is now a packed
array. The IR drop fell when the M5 straps went from 5.4 to 2.7 um pitch,
since the last strap had stood 4.9 um short of the east edge.

Own checks, all passed: floorplan and scan targets (12 items, 53.7%
utilization at the floorplan), SLVT share 2.8%, passing bus structure, 32
chains of 288 to 289 flops with 2 lockup latches, scan shift simulation,
four-state reset simulation of the final netlist, IR at 1.25 times the
workload's power and at shift activity with the bumps as signed off and
swapped (worst 2.35% functional, 0.82% shift, limit 3%), and the hand-off
views with their checks.

Surviving mutants, each with the reason no port check sees it:

- counter saturation comparison (needs about 2^32 frames);
- reset value of the line side's core-running synchronizer (the core side
  always restarts before the line side leaves reset, and the specification
  fixes no start-up latency);
- enable of shift clock gate 3 stuck at 1 (its phase flop is clear whenever
  ``scan_en`` is 0, so no mode can see it);
- ``request_parity_invert`` loaded on every cycle (it can change only on a
  new CMD, which waits for the core to have copied it);
- ``handshake_open`` cleared one cycle early (shows only when an AHB reset
  falls between a load's acceptance and the handshake's close; no test
  reaches that cycle);
- ``subkey_pending`` inverted (needs a second load within about 10 core
  cycles of the first one's subkey; not shown unreachable).

Still open: the table macros lead their driving flops by 3.5 to 31 ps at FF,
short of the 45 ps of the plan, so their hold rests on delay cells.
