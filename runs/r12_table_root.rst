Table clock root (R12)
======================

R12 asks every table macro to lead the flops that drive it by 45 ps at FF.
Release 1.0 reached 20.8 ps at the worst driver, with the macros on a branch
from the group-2 root multiplexer at the north edge, about 110 um of thin
wire from the field. The third design, a root of the table's own beside the
field, was reviewed first (design review, table clock root) and built in
layout only, as the review's T4 proposes. Each variant was judged at the
clock tree stage, where ``macro_clock.rpt`` gives each macro's lead against
the mean clock of its 44 drivers, and the best went on to the final
database.

Variants
--------

- a: a BUFx16f 4 um west of the field, half-way up, on the group-2 root net,
  carrying the clock pins of the 648 table flops on that root; the tree
  builder builds the table's subtree under it, and the nine macro branch
  buffers hang on its output.
- c: as a, with two more BUFx16f in series on the flop side.
- d1, d2: the branch buffers on the group-2 leaf net that feeds the table
  root, one stage ahead of it, with one or two flop-side stages.
- e1: the branches one net higher still, one flop-side stage.
- g2: one shared buffer for the nine branches, two flop-side stages.
- h2: one BUFx16f for each row of three macros, on the net ahead of the
  buffer that feeds the table root, two flop-side stages.

.. list-table::
   :header-rows: 1

   * - Variant
     - Worst lead at SS / FF, tree stage (ps)
     - Macros short of 45 ps at FF
     - Group 2 against the other core roots at SS
   * - release flow
     - 54.2 / 26.6
     - 6
     - -1 to +6 ps
   * - a
     - 39.1 / 21.9
     - 9
     - table flops 22 ps behind the rest of group 2
   * - c
     - 67.0 / 36.4
     - 6
     - table flops 18 ps behind the rest of group 2
   * - d1
     - 76.1 / 45.2
     - 0
     - 10 to 28 ps late
   * - d2
     - 86.2 / 48.3
     - 0
     - 5 to 13 ps late
   * - e1
     - 117.0 / 71.8
     - 0
     - about 28 ps late
   * - g2
     - 71.9 / 42.5
     - 5
     - in line
   * - h2
     - 93.4 / 55.7
     - 0
     - 0 to 8 ps late

In a, the lead is the table's local tree against one branch buffer, as the
review's T1 predicted (21 to 36 ps). Stages on the flop side raise it, but
the tree builder balances the rest of group 2 to the table's flops, so
group 2 falls behind the other core roots. Hung on the leaf that feeds the
table root (d), the nine branches loaded a buffer above the whole group-2
tree and made group 2 about 14 ps later. h2 takes the branches one net
higher through three row buffers, which leaves that buffer's load as it was.

All figures rest on the SRAMs' typical-only views and are estimates.

On the final database
---------------------

h2 was taken to the final database and became the released layout. On the
routed layout with extracted wires, ``make hold-classes`` gives each macro's
lead against each of its 44 drivers at FF in func:

.. list-table::
   :header-rows: 1

   * - Layout
     - Mean lead by macro
     - Least lead at a driver
     - Hold cells on table inputs
     - Hold cells in all
   * - h1 (release 1.1 without the table root)
     - 24.1 to 48.2 ps
     - 20.8 ps
     - 60
     - 2,527
   * - d2
     - 49.3 to 62.9 ps
     - 41.8 ps
     - 1
     - 2,742
   * - h2 (release 1.1)
     - 56.7 to 78.0 ps
     - 47.5 ps
     - 0
     - 2,736

The frame buffer's macros lead by 68.3 ps at least. In shift, 27 table
flops hang on the group-1 or group-3 root and run a quarter of the shift
period away from the macros' clock, so their lead in that mode says nothing
about hold; every driver on the group-2 tree leads by at least 52.6 ps.

Group 2 runs 7 to 16 ps behind the other core roots at SS on the final
layout, because the tree builder balances it to the table's flops. That
costs about 209 hold cells, mostly at ``pass_in`` registers of group 2
(runs, hold classes). Sign-off's setup and hold pass in every mode and
corner on this layout.

