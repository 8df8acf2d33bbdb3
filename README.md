# Alcor-DSTX

Alcor-DSTX is the downstream transmitter of one 10G-EPON OLT port. It takes
frames from the queue manager, encrypts and authenticates each with
GCM-AES-128 under the key of its association, adds a 10G-EPON preamble and a
MACsec SecTAG and ICV, encodes the line in 64B/66B, scrambles it, protects it
with RS(255,223) stream FEC and sends it to the SerDes as 64-bit words. It
also carries the traffic manager's 576-bit bus from its north edge to its
south edge. It is one flat block in ASAP7 with 11 SRAM macros and staggered
scan shift, one of eight slices on the line card chip. One netlist is laid
out on two outlines, the standard slice (162.00 x 150.12 um) and the narrow
slice for slice columns at most 137 um wide (136.89 x 177.66 um), and each
layout serves two speed grades of the core clock: 1.25 GHz and 1.125 GHz.

![Routed layouts: the standard slice (left) and the narrow slice (right), at one scale](runs/slices.png)

**Release 2.2** adds the narrow slice, a derivative of release 2.1 with the
same RTL, bench runs, constraints, clocks, modes, port budgets, macros, scan
rules and clock gates, under its own cell name `alcor_dstx_narrow`. The
flow takes the slice from `DESIGN` (`standard` or `narrow`), each with its
own settings and build folder, and the standard slice's final DEF rebuilt
from the same inputs is byte-identical to release 2.1's. Both layouts are
signed off in both grades: `signoff/alcor_dstx_1250.toml`,
`signoff/alcor_dstx.toml`, `signoff/alcor_dstx_narrow_1250.toml` (with the
power and outline goals) and `signoff/alcor_dstx_narrow.toml`.

**Release 2.2** is commit 339fa76: from a clean checkout with an empty build
folder, `make signoff` built both layouts (the standard slice's final DEF
byte-identical to release 2.1's, the narrow slice's to that of run
narrow5-1250), passed every step of both slices in 99 minutes, and gave
SIGNOFF PASS on all four configurations (29 checks each, record included)
and for `--release` on both 1.25 GHz configurations (run release-2.2,
runs/release_2_2.rst). Later commits touch only README, runs/ and doc/.

Releases 1.0 to 2.1 build from their own commits (see Building).

## Targets and results

Figures come from the sign-off runs of each layout, recorded in
runs/signoff.csv: gate-1250 and gate-1125 for the standard slice (release
2.1's layout, rebuilt unchanged), narrow5-1250 and narrow5-1125 for the
narrow slice; and from our own checks on the same layouts. The release run
release-2.2 gave the same figures on both. Figures through
the SRAM macros rest on typical-only views and are estimates.

| Target | Limit | Standard, 1.25 GHz | Standard, 1.125 GHz | Narrow, 1.25 GHz | Narrow, 1.125 GHz | State |
|---|---|---|---|---|---|---|
| Outline (locked goals) | at most 24,320 um2; narrow slice at most 137 um wide, aspect at most 1.3 | 162.00 x 150.12 um, 24,319 um2 | same | 136.89 x 177.66 um, 24,320 um2, aspect 1.298 | same | met |
| Power at the workload, TT (locked goal at 1.25 GHz) | at most 48.6 mW at 1.25 GHz | 41.45 mW | 37.74 mW | 41.42 mW | 37.70 mW | met |
| Func setup at SS | slack >= 0 | +46.2 ps | +132.4 ps | +25.6 ps | +111.9 ps | met |
| Shift and capture setup at SS | slack >= 0 | +423.4, +2,218.7 ps | same | +379.1, +2,248.9 ps | same | met |
| Hold in every mode at SS, TT, FF | slack >= 0 | +20.1, +11.6, +2.8 ps | same | +22.1, +13.8, +8.3 ps | same | met |
| Port skew of `clk_core` at SS | 40 ps at 1.25 GHz, 44.4 ps at 1.125 GHz | 29.8 ps | 29.8 ps | 27.9 ps | 27.9 ps | met |
| Clock slew at register pins | 60 ps | 31.3 ps | 31.3 ps | 34.0 ps | 34.0 ps | met |
| Static IR at the workload (sign-off) | 2.4% per rail | 1.82% (12.77 mV) | 1.66% (11.60 mV) | 1.95% (13.6 mV) | 1.76% (12.3 mV) | met |
| Static IR at 1.25 times the workload, both bump phases (own check) | 3% per rail | 2.19% (15.33 mV) | 1.99% (13.93 mV) | 2.15% (15.04 mV) | 1.95% (13.62 mV) | met |
| Static IR at shift activity, both bump phases (own check) | 3% per rail | 0.88% (6.17 mV) | 0.81% (5.69 mV) | 0.82% (5.76 mV) | 0.76% (5.32 mV) | met |
| SLVT share (own check) | at most 28% of instances | 3.9% | same | 2.1% | same | met |
| `underrun_blocks` at the grade's core period | 0 | 0 | 0 | 0 | 0 | met |
| Passing bus latency | at most 4 cycles | 2 | 2 | 2 | 2 | met |
| Scan chains | 32 in four groups, within 5%, lockups | 292 to 293 flops, 2 lockups | same | 292 to 293 flops, 2 lockups | same | met |
| Spare field (own check) | every site within 25 um of a free spare of each function; 1 to 1.5% | 23.2 um; 1.24% | same | 24.95 um; 1.26% | same | met |
| Pin sites (own count, ahead of every floorplan) | a free site for each pin on every edge and layer | north M5 838 for 576 | same | north M5 706 for 576 | same | met |
| Gated flops known after reset; bank gate proof; key residue (own checks) | all; all; 0 bits | 1,239; 196; 0 of 1,568 | same | 1,239; 196; 0 of 1,568 | same | met |
| Router violations, DRC, LVS | none | 0, 0, pass | same | 0, 0, pass | same | met |
| Coverage | 90% of lines and branches | 99.4%, 97.2% | same | 99.4%, 97.2% | same | met |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | same | 100%, 95% | same | met |
| Gate-level bench, synthesized and final netlists | every run | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | met |
| Instances | about 49,000 | 45,143 synthesized; 53,071 placed | same | 45,143 synthesized; 53,410 placed | same | see note |

The GHASH digit is 16 bits; the hold cells, the spares and the gates bring
the placed count above the planned 49,000. Drop percentages are of 0.7 V at
TT; the own IR reports also give them against the slow corner's 0.63 V. The
bench of release 2.2, with its added tests, catches 30 of 30 mutants in
every run (29 of 30 in release 2.1).

## Standard slice against narrow slice

| Figure (1.25 GHz unless stated) | Standard slice (gate-1250) | Narrow slice (narrow5-1250) |
|---|---|---|
| Outline | 162.00 x 150.12 um, aspect 1.08, 16 bumps | 136.89 x 177.66 um, aspect 1.298, 12 bumps centred |
| Channel to the next slice | 49.88 um | 22.34 um |
| Power at the workload; at 1.125 GHz | 41.45 mW; 37.74 mW | 41.42 mW; 37.70 mW |
| Sequential, combinational, clock network, macros | 8.04, 10.89, 3.85, 18.67 mW | 7.91, 10.87, 3.96, 18.68 mW |
| Func setup at SS, TT, FF | +46.2, +125.7, +165.8 ps | +25.6, +112.3, +158.5 ps |
| Func setup at 1.125 GHz, SS, TT, FF | +132.4, +212.0, +252.1 ps | +111.9, +198.5, +244.8 ps |
| Shift setup at SS, TT, FF | +423.4, +601.9, +697.0 ps | +379.1, +594.0, +712.5 ps |
| Capture setup at SS, TT, FF | +2,218.7, +2,254.6, +2,274.8 ps | +2,248.9, +2,278.8, +2,293.8 ps |
| Hold at SS, TT, FF (every mode) | +20.1, +11.6, +2.8 ps | +22.1, +13.8, +8.3 ps |
| Placed instances; hold cells | 53,071; 3,315 | 53,410; 3,378 and 128 scan input delay cells |
| Clock tree cells (flow's count); clock gates | 829; 112 | 907; 112 |
| Cell area; SLVT | 7,714.4 um2; 3.9% | 7,760.5 um2; 2.1% |
| Sign-off drop; own IR at 1.25 times; at shift | 12.77; 15.33; 6.17 mV | 13.6; 15.04; 5.76 mV |
| Chains; lockup latches | 292 to 293; 2 | 292 to 293; 2 |
| Wire length | 444,988 um | 449,899 um |
| Hand-off hold at FF, func and shift | +1.9, +4.1 ps | +7.0, +8.6 ps |
| Passing bus window across the channel, late (FF); early (SS, 1.25 GHz) | 81.6 ps; 266.1 ps | 79.2 ps; 336.3 ps |

The narrow slice loses about 20 ps of setup on the same bus inputs, whose
576 registers spread over ten rows at each edge instead of eight, and its
tree needs 78 more buffers for the taller span; power and drop stay within a
few percent. The attempts and the measurements are in runs/release_2_2.rst.

## Worst paths of the narrow slice

- Setup at 1.25 GHz, SS: the bus input `pass_in[81]` to its north register,
  +25.6 ps (+111.9 ps at 1.125 GHz). The flow's timer reads seven bus
  inputs under +25 ps, the worst +20.8 ps; no internal path comes near.
- Shift setup at SS: a clock gate's enable, `u_line_path.u_tx_fifo.wr_pointer[2]`
  to a TX FIFO entry's gate, +379.1 ps.
- Hold: +8.3 ps at FF, on a scan hop between framer read entries; +22.1 ps
  at SS on a framer builder path.

## Open items

- The standard slice's hold at FF is +2.8 ps at sign-off (`pass_in[432]`),
  under the 5 ps that the flow aims at, and its hand-off hold reports read
  +1.9 ps there, since the handed-off constraints fix the port budgets'
  reference register. The narrow slice reads +8.3 and +7.0 ps.
- The hand-off's resolved constraints time each clock's port budgets
  against one register clock pin, picked with both corners loaded. On the
  narrow slice that pin lay 33 ps ahead of the mean of shift group 2 at FF,
  and four scan inputs read down to -4.3 ps in the hand-off's hold reports
  while sign-off read them near +28 ps; each scan input of the narrow slice
  now carries four delay cells for that margin (runs/release_2_2.rst). The
  chip should time the scan inputs with its own latencies.
- The narrow slice's spare field reaches 24.95 um at its farthest site
  (limit 25 um), in the tiles below the table field that hold 24% rows and
  no module.
- Mutant survivor (within the bars): a redundant compare of the key-stream
  queue's write pointer inside a gated entry, which no test at the ports
  can reach, because the entry's gate already holds it outside reset and the
  value loaded in reset is never read (runs/release_2_2.rst, Bench). The
  line output's survivor of release 2.1 is now killed by a line reset with
  `clk_core` stopped, a case the interface specification now states.
- The event watcher of the older threshold tests can still give one index
  to two events within about 5 `clk_ahb` cycles; those tests' events come
  at least 6 cycles apart, and the new back-to-back test uses a watcher
  that reads the index in the clear's data phase. The one-cycle-lag
  mutation of the threshold compare is still caught by only two rounds in
  each direction of the against-frame sweep.
- The bank-hold assertions hold from the first reset on, so the bench's
  reset runs from random starts drop them, and sign-off's mutant reader
  drops assertions; a widened gate enable is proved harmless by the gate
  enable proof instead.
- The four-state reset check covers the 1,239 gated flops with a
  synchronous reset; the other gated flops hold data without a reset.
- `make signoff` runs the RTL's own steps (gate enable proof, reset
  simulation of the RTL) once for each slice.
- The 157 line, AHB and test pins of the standard slice are drawn 1 nm
  longer than release 1.3's; pin order and centres are equal.
- The three SPEF files of each hand-off are one extraction, because the kit
  has one set of RC rules.
- The SRAM views are typical-only, so every figure through the macros is an
  estimate, and the GDS holds the macros as empty cells.
- The spare flops cannot be used by a metal-only change with the clock tree
  kept (design review, S5).
- `make model` (the Murphi models, Debian package rumur) runs outside CI.

## Release notes

Release 2.2, since release 2.1:

- The narrow slice (plan, Narrow slice derivative; design review, N1 to
  N10): its own settings (`flow/slice_narrow.tcl`: outline, centred table
  field, 16 um line band, bumps centred, ten bus rows, scaled pin site
  table, scan input delay cells), sign-off configurations and bump feeds,
  and hand-off views named `alcor_dstx_narrow`.
- `DESIGN` picks the slice; synthesis is shared; `make signoff` builds and
  judges both slices side by side and runs `--release` on both 1.25 GHz
  configurations.
- `scripts/pin_sites.py count` runs ahead of every floorplan and stops it
  where an edge and layer have fewer free pin sites than pins between the
  straps; `tests/pin_sites` shows it failing on a short edge.
- The floorplan check holds the narrow slice to its width and its centred
  table field; a spare module goes to the centre of the rows of a tile
  whose centre falls on a macro.
- `make ir-estimate` gives the flow's own drop before routing;
  `make picture-pair` draws both slices side by side.
- The passing bus window loads each bit with the channel's own wire.
- The bench gains three tests inside two existing runs (a line reset inside
  a core reset, a line reset with `clk_core` stopped, and back-to-back
  threshold events), and the interface specification states the line start
  with `clk_core` stopped.

Release 2.1 gated the clocks of 71 register banks at 1.25 GHz
(runs/release_2_1.rst); release 2.0 added the 1.25 GHz speed grade on a new
layout (runs/release_2_0.rst); release 1.3 the spare field and a metal-only
change, release 1.2 the packet number threshold event as a functional ECO,
release 1.1 the hold repair on extracted wires and the table's clock root;
their records are runs/metal_1_3.rst, runs/spares_1_3.rst,
runs/change_1_2.rst and runs/release_1_1.rst.

## Building

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, KLayout's Python
module, Verilator, Tcl with tcllib, and Python 3 with `cryptography` and
`pytest`. The synthesis, layout, simulation and equivalence tools, and which
step each runs, are in [tools/README.rst](tools/README.rst). Make `build/` a
link to a folder outside the checkout if you want results kept apart. The
standard slice builds in `build`, the narrow slice in `build/narrow`; add
`DESIGN=narrow` to any layout, check or hand-off target for the narrow
slice.

| Release | Commit | Command, in a checkout of its own with an empty build folder |
|---|---|---|
| 2.2 | 339fa76 | `make signoff` (both slices) |
| 2.1 | 1851bdd | `make signoff` |
| 2.0 | 2e3969d | `make signoff` |
| 1.3 | c38eae8 | `make signoff` (or `make metal-gds`) |
| 1.2 | b646bca | `make signoff` (or `make change-gds`) |
| 1.1 | c62606b | `make signoff` (or `make gds`) |
| 1.0 | 8c1c524 | `make signoff` (or `make gds`) |

| Command | What it does |
|---|---|
| `make ci` | the test command: the standard slice's flow through placement at 0.8 ns with its checks, equivalence of the placed netlist, scan chains and the spare field on the placed layout, the model's tests, the spare field and pin site checks' tests, the reset runs from random starts, the four-state reset simulation on the RTL, the gate enable proof, the own layout checks and `signoff run --early` on the placed DEF for the 1.25 GHz configuration; then the narrow slice's placement with its checks, chains, spare field, own layout checks and `signoff run --early`; and `signoff run --only lock,design,bench,coverage,mutants`; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan, placement and the spare field |
| `make picture` | everything through routing, the GDS and the picture |
| `make signoff` | synthesizes once, then for both slices side by side builds the layout to GDS, runs `signoff run` on both grades' configurations and every own check (floorplan, gate enables, spare field, chains, scan shift simulation, reset simulation of the netlist and the RTL, key residue, IR for each grade, setup classes, hand-off), then `--release` on the slice's 1.25 GHz configuration; fails unless all six verdicts are SIGNOFF PASS |
| `make signoff-run-1250`, `make signoff-run-1125` | sign-off of one grade |
| `make power-estimate POWER_STAGE=place\|cts\|route\|final` | the flow's power at the workload on one stage's database, by group and by cell class |
| `make ir-estimate POWER_STAGE=cts` | the flow's own functional drop at 1.25 times that power estimate, both bump phases |
| `make picture-pair` | both slices' layouts side by side at one scale (`build/slices.png`) |
| `make check-gate-enables` | proof on the RTL that no register behind a bank clock gate changes while the gate is closed |
| `make ir-check-1250`, `make ir-check-1125` | own IR check at both activities and both bump phases for one grade |
| `make setup-classes` | the final layout's setup endpoints at SS by class, in each grade |
| `make scan-sim` | scan shift simulation through every chain of the final netlist |
| `make reset-sim`, `make reset-sim-rtl` | four-state reset simulation of the final netlist or the RTL; fails on an unknown control output or an unknown gated flop with a reset |
| `make key-residue` | scan unload after a zeroize, after a zeroize with the key load idle and after a core reset; fails on any key bit left |
| `make reset-random` | the bench's reset runs from random two-state starts (in CI) |
| `make hold-classes` | hold cells of the final layout by the class of endpoint they protect, and each macro's clock lead |
| `make timer-difference` | the flow's hold slack at every endpoint against a sign-off run of the same layout |
| `make pin-order` | pin order of each edge, for both neighbours |
| `make model` | the Murphi models of the table protocol (needs the Debian package rumur; outside CI) |
| `make handoff` | the hand-off views: GDS, LEF, netlist, SPEF of each corner, resolved SDC and timing models of each mode for each grade, pin order for each edge and each neighbour, chain order, hold reports at SS and FF, IR reports with drop maps for each grade and the passing bus window, each checked |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks,
  floorplan, scan, power grid, the speed grade, the power recovery and the
  narrow slice
- [doc/interface.rst](doc/interface.rst): ports, line format, registers,
  commands and resets
- [doc/design_review.rst](doc/design_review.rst): the review tables
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/README.rst](runs/README.rst): the runs and their records
