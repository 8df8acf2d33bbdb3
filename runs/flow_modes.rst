Flow timing in shift and between modes
======================================

The port budgets in the constraints measure the mean clock arrival at the
registers, in whatever scenes exist when the constraints are read. The flow
read each mode's constraints first and made its scenes after, so the shift
constraints, read behind the functional ones, found no shift scene and put
the scan ports' budgets at the ideal edge. The flow's repair then acted on
constraints that sign-off never reads: it padded ``scan_in`` with about 300
hold cells, and it could not see the ``scan_out`` hold paths that sign-off
times. Each mode also took some of the mode read before it.

We now make a mode's scenes before reading its constraints
(flow/scenes.tcl), and the hand-off's resolved constraints are written the
same way.

Before and after, on one layout
-------------------------------

The signed-off layout of signoff-full3, with its extraction, loaded in the
old order and in the new one, all modes together or each mode alone (ps,
setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Scene
     - Old order, together
     - New order, together
     - New order, alone
     - Sign-off (signoff-full3)
   * - func setup / hold
     - 58.4 / 10.1
     - 58.4 / 10.1
     - 58.4 / 10.1
     - 64.2 / 9.9
   * - func_ff setup
     - 224.5
     - 225.4
     - 225.4
     -
   * - shift setup / hold
     - 220.5 / 10.1
     - 220.5 / -31.2
     - 220.5 / -31.2
     - 256.1 / 9.9
   * - capture setup / hold
     - 2,160.3 / 10.1
     - 2,160.3 / 10.1
     - 2,160.3 / 10.1
     - 2,207.3 / 9.9

In the new order every mode times the same alone as with the others. The
shift hold of -31.2 ps is ``scan_out[31]``, whose last flop sits on the line
tree and is timed against a register of the core tree: the ideal edge had
hidden it. Sign-off gave that path +16.3 ps, because with one corner loaded
it picks a different register near the mean, with more common clock path to
share. The flow now repairs it, so the flow is the stricter of the two there.

Flow against sign-off, final layout
-----------------------------------

Run signoff-full4 (commit f805466), the flow's extracted figures against
sign-off's (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, flow / sign-off
     - Hold at SS, flow / sign-off
     - Hold at FF, flow / sign-off
   * - func
     - 76.2 / 84.1
     - 27.5 / 27.3
     - 10.2 / 8.1
   * - shift
     - 262.7 / 291.5
     - 27.2 / 27.3
     - 10.2 / 8.1
   * - capture
     - 2,219.9 / 2,272.4
     - 27.5 / 27.3
     - 10.2 / 8.1

Setup is read more harshly by the flow, which holds both corners in one
session. Hold at FF is 2.1 ps better in the flow; sign-off's worst there is a
table macro's data input (``wd_in[14]`` of ``g_macro[6]``), which it times
with its own derate on the typical-only macro view, so that figure is an
estimate. The flow's 10 ps hold margin covers the difference. A separate
timing of each mode and corner alone, as ``make hold-classes`` does, gives
func hold at FF of 5.2 ps on ``scan_out[0]``, whose reference register
changes with the corners loaded; sign-off gave that path 32.0 ps.
