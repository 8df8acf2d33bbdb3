Release 1.2: the packet number threshold change
================================================

Release 1.2 adds the packet number threshold event (PN_THRESHOLD,
PN_INDEX, EVENTS and IRQ_EN bit 8) to the frozen release 1.1 as a
functional ECO. The RTL, bench and model changes are patches in eco/, applied
to a copy in the build folder. The layout change is a set of scripted stages
on the release 1.1 final database (``make change-gds``), and
signoff/alcor_dstx_eco.toml judges it with the release's limits, a [frozen]
table against the release 1.1 final layout and targets of its own.

Targets of the change
---------------------

The goals in signoff/alcor_dstx_eco.toml were set from the structure of the
change, before its last run:

- cells_added at most 1,030. The logic copy gives 785 gates and 134 flops
  (the changed registers' cones in the patched synthesis, against 209 gates
  that they leave without loads). The chain plan may add one lockup latch to
  each of group 2's eight chains where a chain enters the AHB tree. Repair
  is allowed about 100 cells: the routed change misses the 5 ps hold margin
  at 8 ends by 10.3 ps at most, at 3 to 5 ps a hold cell, and setup and slew
  take a few more.
- cells_removed at most 209, the swept gates. Repair removes no start cell,
  because every start cell is dont_touch during it.
- cells_resized and cells_moved 0, for the same reason, and because the new
  cells are legalized with every start cell held.
- nets_rerouted at most 2,200. 553 start nets gain or lose a pin. In the
  three trial builds the router re-laid 3.4 to 4.0 start nets for each of
  them (1,858 to 2,267 in all), moving neighbours aside, so four times 553.

Trials
------

Each build ran the change stages from the logic copy to GDS on the same
release database; the flow's figures are its final summary, and sign-off's
those of a partial run where one was made.

.. list-table::
   :header-rows: 1

   * - Build
     - Change from the one before
     - Cells added
     - Setup SS, flow (sign-off)
     - Hold FF, flow (sign-off)
     - What it showed
   * - change-1
     - first build
     - 1,293
     - +24.2
     - +8.2
     - sign-off: 45 input ports meet new logic with no buffer; hold before
       repair -31.1 ps at the new AHB registers fed from those ports
   * - change-2
     - new loads of an input port taken behind its port buffer
     - 1,192
     - +7.3
     - +6.8
     - hold before repair +1.2 ps at SS; the threshold compare binds setup
   * - change-3
     - compare split over two cycles (RTL patch)
     - 1,199
     - +105.2 (+109.0)
     - +6.8 (+6.1)
     - every sign-off check but the bench (still the release's) passed;
       256 hold cells, most of them padding ends that met the margin
   * - change-4
     - port budgets timed as in sign-off (port timing record)
     - 1,563
     - +103.1
     - +4.8
     - 620 hold cells for 8 ends that missed the margin
   * - change-5
     - hold repair on the missed ends only
     - 950
     - +105.1 (+108.9)
     - +4.8 (+5.7)
     - 7 hold cells; frozen, equivalence, slack and electrical pass

In change-2 the 32-bit compare met setup at SS by 7.3 ps only. Synthesis
mapped it as a ripple of 20 gates (687 ps), and the table's read register is
clocked 56 ps after the scheduler's flops, on the table's own clock root. The
compare now registers its two 16-bit halves in the accept cycle and ends a
cycle later, within the four core cycles that the specification allows, and
the path left the worst list. Worst path of change-2 (flow's timer, func
SS)::

   Startpoint: u_assoc_table.read_word[274]$_DFFE_PP_
   Endpoint: u_framer.u_sched.ev_pn_threshold$_SDFF_PP0_
    328.57  328.57   clock network delay (propagated)
           1106.27   data arrival time
    272.82 1161.71   clock network delay (propagated)
              7.26   slack (MET)

The hold repair of the flow pads ends that meet its margin narrowly. With the
port budgets corrected, more ends lay just above the margin, and the padding
grew to 620 cells for 8 ends that missed it. The change's hold repair now
buffers only ends under the margin.
