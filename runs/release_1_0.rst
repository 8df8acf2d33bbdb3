Release 1.0
===========

Release 1.0 is commit 8c1c524. We cloned it into an empty folder, with no
build folder, ran ``make signoff`` there, and then
``signoff run signoff/alcor_dstx.toml --release`` on its result. Both passed.
Report lines are in release_1_0.txt.

.. list-table::
   :header-rows: 1

   * - Step
     - Duration (8 threads)
     - Result
   * - ``make signoff``: flow from synthesis to GDS and picture
     - 4 min
     - done
   * - ``make signoff``: sign-off command
     - 21 min
     - SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, levels and
       faults not applicable
   * - ``make signoff``: own steps (floorplan, SLVT, pass bus, chains on the
       placed and final layouts, scan simulation, four-state reset
       simulation, key residue, IR at both phases and activities, hand-off
       and its checks)
     - 4 min
     - every step passed
   * - ``signoff run ... --release``
     - 20 min
     - SIGNOFF PASS, 29 checks passed, nothing open

The whole ``make signoff`` took 29 minutes. Its figures equal those of run
signoff-full4 (same sources, same thread count) to the last digit, but for
the bench's own run time.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - outline
     - 162.00 x 150.12 um, 24,319 um2, aspect 1.08
   * - cells
     - 44,521 synthesized, 53,111 placed (sign-off's count), 5,157 hold
       cells
   * - utilization
     - 53.6% at the floorplan, 56.8% placed
   * - setup at SS, func / shift / capture
     - +84.1 / +291.5 / +2,272.4 ps
   * - setup at TT and FF, func
     - +205.7 and +250.8 ps
   * - hold at SS, every mode
     - +27.3 ps
   * - hold at TT, every mode
     - +15.4 ps
   * - hold at FF, every mode
     - +8.1 ps, at a table macro input (estimate)
   * - clock skew figure, port skew, clock slew
     - 75.9 ps, 66.5 ps (shift, limit 250), 24.1 ps
   * - power at the workload, TT
     - 48.4 mW, of which macros 16.8 mW and clock 6.8 mW
   * - sign-off IR at the workload (limit 2.4%)
     - VDD 2.10%, VSS 1.94%
   * - own IR at 1.25 times peak (60.5 mW), as signed off / swapped
     - VDD 2.36% / 2.27%, VSS 2.19% / 2.32%
   * - own IR at shift activity, as signed off / swapped
     - VDD 0.78% / 0.76%, VSS 0.81% / 0.79%
   * - SLVT share
     - 2.2%
   * - wire, vias, router violations, DRC
     - 436 mm, 531,889, 0, 0
   * - scan
     - 32 chains of 288 or 289 flops, 2 lockup latches
   * - key bits left after zeroize / core reset
     - 0 / 0 of 1,568
   * - coverage, lines / branches
     - 99.3% / 99.0%
   * - mutants, all / control
     - 90% / 90%
   * - underrun blocks, pass latency
     - 0, 2 cycles
   * - pending list
     - empty

Left open at the release: the table macros' clock lead (R12, 20 ps least
against 45 ps at FF), five surviving mutants (signoff_full4.rst), and the
limits listed under release notes in the README.
