signoff-full1: first full sign-off run
======================================

``signoff run signoff/alcor_dstx.toml -j 8`` on the route-d16 layout, at
commit b93abc4 of the RTL, took about 22 minutes. 23 checks passed, among
them slack in every mode and corner, clocks, electrical, routing, DRC, LVS,
equivalence, the RTL proof, coverage (99.3% of lines, 98.9% of branches) and
power (48.0 mW at the workload, 16.8 mW of it the macros). The verdict was
FAIL. Lines of the report are in signoff_full1.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - bench
     - pending rows stale
     - every run passed; the rows were removed
   * - crossings
     - 1 unlisted crossing
     - the registered AHB reset into the core's synchronizer, added by the
       model check's decision; now listed
   * - ir
     - VSS 2.66% (limit 2.4%)
     - 18.6 mV at the north bus registers in the north-east corner; grid
       work follows
   * - mutants
     - no baseline
     - every bench run fails at 10501.6 ns on the RTL as Yosys reads it
   * - gatesim
     - 21 of 22
     - reset_min fails on the synthesized netlist, not on the final one
   * - record
     - no runs/signoff.csv
     - written by the first run that passes the rest

Figures: setup +53.6 ps (func, SS), hold +9.7 ps (FF, every mode), clock
skew 82.6 ps, port skew 69.2 ps, clock-pin slew 27.2 ps, 0 router
violations, 0 DRC markers beyond the stock ones, utilization 57.0%,
``underrun_blocks`` 0, ``pass_latency_cycles`` 2.
