Port budgets in the flow's timer
================================

On the release 1.1 layout the flow's report sessions (``make hold-classes``
and ``make timer-difference``) read -0.05 ps of hold at the output
``scan_out[0]`` in func at FF, where sign-off reads +30.4 ps. The change
stages of release 1.2 repair hold with the same timer, so such a difference
adds delay where sign-off needs none, or misses one that it needs. We traced
it to the port budgets, which count from the clock arrival at a reference
register, and checked every port endpoint of the block.

What was run
------------

All runs used the release 1.1 database and its parasitics, with 4 threads:

- the session of ``make timer-difference`` (six scenes in one session) and
  the six one-scene sessions of ``make hold-classes``, before and after the
  fix;
- sign-off's own timing scripts of the release run, for func, shift and
  capture at FF and SS, run again on the same database, extraction and
  constraints, which gave the release's slacks exactly;
- in both timers, the worst hold and setup path of every port: 1,422 ports
  in func and capture and 64 in shift, where the others are held by case
  analysis.

Cause
-----

The constraints give each port delay a reference pin, the clock pin of the
register nearest the mean clock arrival. Sign-off reads one mode at one
corner and times the delay from the reference's arrival on the data's side,
early for hold and late for setup, with no credit for a clock path shared
with the other register except, on a generated clock, the path up to the
clock's source pin. The flow's timer differed in three ways:

- It timed an output's reference pin as a capturing clock pin, late for hold
  with the shared path credited. At ``scan_out[0]`` the reference arrived at
  162.7 ps early and 197.1 ps late. The flow asked up to 32 ps more hold
  than sign-off at the core clock's outputs at FF and up to 51 ps at SS.
- On an input with a generated clock (the scan inputs in shift) it gave no
  credit for the path up to the clock's source pin, 32.3 ps at FF, so the
  scan inputs read 43 ps less hold than in sign-off at FF and 81 ps at SS.
- The reference register was picked in a session of six scenes, of which
  only the first had parasitics when the constraints were read, and the
  register was ranked over every scene. At SS the clock mean read 221 ps
  without wires against 290 ps with them. New wire values also drop
  estimated parasitics, and an extraction reaches the timer only when it is
  made for timing.

Lines from the two timers at ``scan_out[0]``, func, FF, hold. The flow
before the fix (ps)::

   197.117 ^ u_pass_bus.u_north.q[339]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.000  205.117   clock uncertainty
    -2.455  202.662   clock reconvergence pessimism
            202.612   data arrival time
            -0.050   slack (VIOLATED)

Sign-off (ns)::

    0.0006    0.1643 ^ u_line_path.u_tx_fifo.memory[1][23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.0080    0.1723   clock uncertainty
    0.0000    0.1723   clock reconvergence pessimism
              0.2030   data arrival time
              0.0304   slack (MET)

Fix
---

flow/port_budgets.tcl sets the budgets again while each scene's constraints
are read. Each port delay with a reference pin takes the register nearest the
scene's own mean arrival, on the scene's own parasitics. A hold delay becomes
a plain delay on the clock, offset by that register's early arrival after the
start of the clock (for a generated clock, its source pin). A setup delay
keeps the reference pin, because a plain delay there would also move the bound
of the ``set_max_delay -ignore_clock_latency`` crossings that end at outputs.
``read_scenes_on_wires`` makes every scene, sets the wire values, loads the
parasitics and reads the constraints last.

The change stages (change-scan, change-route) and the hold reports
(hold-classes, timer-difference) use it. The release's stages keep
``read_scenes``, so that release 1.1 rebuilds as it was.

Results
-------

Hold at the ports, flow minus sign-off, in ps, largest difference with the
two slacks of that port:

.. list-table::
   :header-rows: 1

   * - Scene and ports
     - Before
     - After
   * - func FF, 720 inputs
     - -3.4 (``frm_data[46]``: 28.0, 31.4)
     - -3.4 (``frm_data[46]``: 28.0, 31.4)
   * - func FF, 702 outputs
     - -32.4 (``scan_out[26]``: 28.6, 60.9)
     - +5.0 (``pass_out[448]``: 81.7, 76.8)
   * - shift FF, 32 inputs
     - -42.8 (``scan_in[14]``: 24.7, 67.5)
     - -11.3 (``scan_in[22]``: 58.5, 69.8)
   * - shift FF, 32 outputs
     - -44.4 (``scan_out[31]``: 33.3, 77.7)
     - +6.0 (``scan_out[23]``: 72.8, 66.8)
   * - func SS, inputs
     - -7.9 (``ahb_hwdata[5]``: 61.7, 69.6)
     - -7.6 (``ahb_hwdata[5]``: 62.0, 69.6)
   * - func SS, outputs
     - -50.9 (``scan_out[18]``: 134.0, 184.9)
     - +7.4 (``pass_out[448]``: 167.1, 159.7)
   * - shift SS, inputs
     - -81.2 (``scan_in[14]``: 42.3, 123.5)
     - -20.3 (``scan_in[14]``: 103.2, 123.5)
   * - shift SS, outputs
     - -76.3 (``scan_out[21]``: 104.7, 181.0)
     - +9.8 (``scan_out[23]``: 179.6, 169.8)

``make timer-difference`` on the release 1.1 layout after the fix::

   scene         common missing   near   mean    p99    max  least flow WNS sign-off WNS
   func_ff        19824       0  10378   0.23   1.30   3.42  -8.83     8.17         7.72
   shift_ff        9940       0   8988   0.39   1.14   3.42  -1.17     8.17         7.72
   func_ss        19824       0     98   0.60   2.43   2.43  -0.13    22.43        21.48
   largest optimism of the flow at endpoints near hold: 3.42 ps

``scan_out[0]`` now reads 31.9 ps against sign-off's 30.4, and the hold WNS
of both report sessions is 8.2 ps at FF in every mode, against sign-off's
7.7.

What is left
------------

- At FF in func every port agrees within the 5 ps hold margin, the largest
  being +5.0 ps at ``pass_out[448]``. Four scan outputs in shift
  (``scan_out[21]`` to ``[23]`` and ``[31]``) read up to 6.0 ps kinder than
  sign-off, and outputs at SS up to 9.8 ps; sign-off passes each of them by
  62 ps or more. The cause is extraction: with sign-off's SPEF read in place
  of the flow's, every output agrees within 0.6 ps in func and 4.8 ps in
  shift (at ``pass_out[448]`` the flow loads the launching flop with 12.3 fF
  against 11.6 fF).
- Inputs read up to 11.3 ps stricter than sign-off in shift at FF and
  20.3 ps at SS. The flow's timer gives the root clock multiplexer a later
  late edge than sign-off (51.5 against 44.8 ps on the shift arc at FF),
  with sign-off's SPEF too, so the cause is the timer. It errs toward more
  repair.
- Setup at the ports is unchanged on purpose: the flow stays up to 35 ps
  stricter at the outputs at FF and 85 ps at the scan ports in shift. No
  port is near a setup miss.
- The release's own stages (clock tree, route, ECO, finish) keep the old
  reading. Their summaries, and the repair of release 1.1's ECO stage, carry
  the difference above, and that stage's first "routed" line (hold WNS
  -32.1 ps) was timed without wires, since its extraction does not reach
  the timer. They are left so that release 1.1 rebuilds unchanged.
- The hand-off constraint session reads the SPEF before it makes its two
  scenes, so the hand-off SDC's reference registers are ranked partly
  without wires. Not changed.
