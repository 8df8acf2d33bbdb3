# Alcor-DSTX

Alcor-DSTX is the downstream transmitter of one 10G-EPON OLT port. It takes
frames from the queue manager, encrypts and authenticates each with
GCM-AES-128 under the key of its association, adds a 10G-EPON preamble and a
MACsec SecTAG and ICV, encodes the line in 64B/66B, scrambles it, protects it
with RS(255,223) stream FEC and sends it to the SerDes as 64-bit words. It
also carries the traffic manager's 576-bit bus from its north edge to its
south edge. It is one flat block in ASAP7 at 1.125 GHz, with 11 SRAM macros
and staggered scan shift, and one of eight slices on the line card chip.

![Routed layout](runs/alcor_dstx.png)

**Release 1.3** adds a field of spare cells to the release 1.2 layout and
makes one functional change with them as a metal-only ECO: a core packet
number threshold of 0 now turns the threshold event off. The spare field
(44 modules of 15 cells on a 20 um lattice, 660 cells, 1.27% of the
instances) is a base-layer stage on the release 1.2 final database that
moves no cell, judged by `signoff/alcor_dstx_spares.toml`; the change maps
its patched RTL onto 13 spares by a netlist edit and routes only the 53
changed nets, judged by `signoff/alcor_dstx_metal.toml` with a [frozen]
table that keeps the base layers and every mask from V5 and M6 up
(runs/spares_1_3.rst, runs/metal_1_3.rst). **Release 1.3** is commit
c38eae8: from a clean
checkout with an empty build folder, `make signoff` rebuilt releases 1.1 and
1.2 byte for byte, made both stages and passed every step in 123 minutes,
with SIGNOFF PASS for both new configurations and for `--release` on the
metal ECO (run release-1.3).

**Release 1.2** (commit b646bca) added the packet number threshold event as
a functional ECO on release 1.1 (runs/change_1_2.rst), **release 1.1** is
commit c62606b (runs/release_1_1.rst) and **release 1.0** commit 8c1c524
(runs/release_1_0.rst); each still builds from its own commit, and this one
rebuilds the release 1.1 and 1.2 databases byte for byte on the way to
release 1.3. The RTL of release 1.1 is frozen at commit 0cc508c, and the
outline at 162.00 x 150.12 um.

## Targets and results

Figures come from the sign-off of the release 1.3 layout (run metal-1,
recorded in runs/signoff.csv, and equal in run release-1.3); the release 1.2 and 1.1 figures are in
runs/change_1_2.rst and runs/release_1_1.rst. Figures through the SRAM macros
rest on typical-only views and are estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Func setup at SS, 1.125 GHz | slack >= 0 | +109.0 ps | met |
| Shift and capture setup at SS | slack >= 0 | +743.4 ps, +2,246.9 ps | met |
| Hold in every mode at SS and TT | slack >= 0 | +19.8 ps, +11.5 ps | met |
| Hold in every mode at FF | slack >= 0 | +5.7 ps | met |
| SLVT share | at most 28% of instances | 2.8% of 52,104 (own check) | met |
| Static IR at the workload (sign-off) | 2.4% per rail | 1.97% of 0.7 V (13.8 mV), 2.19% of 0.63 V | met |
| Static IR at 1.25 times peak, both bump phases (own check) | 3% per rail | 16.03 mV worst: 2.29% of 0.7 V, 2.54% of 0.63 V | met |
| Static IR at shift activity, both bump phases (own check) | 3% per rail | 5.68 mV worst: 0.81% of 0.7 V, 0.90% of 0.63 V | met |
| Passing bus latency, registered at both edges | at most 4 cycles | 2 cycles | met |
| `underrun_blocks` | 0 | 0 | met |
| Outline (locked goal) | at most 24,320 um2 | 24,319 um2, aspect 1.08 | met |
| Instances | about 49,000 | 45,124 synthesized; 52,104 placed, of which 2,743 hold cells and 660 spares | see note |
| Scan chains | 32 in four groups, within 5% | 32, 288 to 302 flops (4.9%), 5 lockups | met |
| No key after zeroize or core reset (own scan unload) | 0 of 1,568 bits | 0 | met |
| Router violations, DRC, LVS | none | 0, 0, pass (metal-2) | met |
| Coverage | 90% of lines and branches | 99.3%, 99.0% (RTL with both patch sets) | met |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% (RTL with both patch sets) | met |
| Gate-level bench, synthesized and final netlists | every run | 24 of 24 | met |
| Peak functional power | 80 mW budget at TT | 48.6 mW (16.8 mW macros), 0.076 mW leakage | met |
| Macro clock lead over driving flops at FF (design review R12) | 45 ps | unchanged from release 1.1: table 47.5 ps at the least driver | met |
| Spare field: farthest site from a free spare of each function (own check) | 25 um | 24.3 um (spare base); 42 um for AND4 and 28 um for AND2 near the change, against 45 and 30 | met |
| Spare base: cells added, removed, resized, moved; nets rerouted | goals 660, 0, 0, 0; 88 | 660, 0, 0, 0; 88 | met |
| Metal ECO: cells added, removed, resized, moved; nets rerouted | goals 0, 0, 0, 0; 53 | 0, 0, 0, 0; 53 | met |
| Metal ECO: masks kept | V5 to V8, M6 to M9, V9, Pad and the base layers | unchanged | met |

The goals of the spare base and the metal ECO are derived in their run
records. The GHASH digit is 16 bits, the accepted width that came nearest
49,000 instances after placement; the hold cells and the spares bring the
placed count above it. Drop percentages are of the supply named: sign-off
and our IR check measure at TT, 0.7 V, and the drop is also given against
the slow corner's 0.63 V.

## Release 1.3 against release 1.2

| Figure | Release 1.2 (change-5) | Spare base (spares-1) | Release 1.3 (metal-1) |
|---|---|---|---|
| Placed instances (sign-off's count) | 51,444 | 52,104 | 52,104 |
| Cell area | 7,547.1 um2 | 7,623.5 um2 | 7,623.5 um2 |
| Power at the workload, TT; leakage | 48.63 mW; 75.6 uW | 48.63 mW; 76.4 uW | 48.64 mW; 76.4 uW |
| Setup at SS: func, shift, capture | +108.9, +743.4, +2,247.0 ps | +109.2, +743.4, +2,247.0 ps | +109.0, +743.4, +2,246.9 ps |
| Func setup at TT and FF | +192.4, +239.4 ps | +192.3, +239.1 ps | +192.3, +239.4 ps |
| Hold at SS, TT, FF, every mode | +19.8, +11.5, +5.7 ps | +19.9, +11.5, +5.8 ps | +19.8, +11.5, +5.7 ps |
| Sign-off drop at the workload | 13.81 mV | 13.81 mV | 13.81 mV |
| Chain lengths, lockups | 288 to 302, 5 | unchanged | unchanged |

## Open items

- The hold-cell aim of release 1.1 (half of release 1.0, 2,578) was missed
  by 158, for the table's clock root that closes R12
  (runs/release_1_1.rst). The change adds 7.
- The change's chains reach 302 flops against a shortest of 288, a spread
  of 4.9% against the 5% limit: shift group 2 takes all 77 new AHB flops.
  A later change with more AHB flops must restitch group 2's chains.
- Hold at FF fell from +7.7 ps to +5.7 ps. The change's hold repair aims at
  the 5 ps margin and buffers only the ends under it.
- Mutants of the patched RTL: 3 of 30 and 2 of 20 survive, within the
  bars. The one in a changed file (the command crossing's request register
  loading its parity-invert field every cycle) is release 1.1's survivor
  too, and no port shows it, since the field changes only after the core
  has read it. The release's survivors are listed in
  runs/signoff_full4.rst.
- The port timing of the flow's report sessions and of the change's stages
  now follows sign-off (runs/port_timing.rst). At FF in func every port
  agrees within the 5 ps hold margin; four scan outputs in shift differ by
  up to 6.0 ps and outputs at SS by up to 9.8 ps, from extraction, and
  inputs in shift read up to 11.3 ps stricter, from the timer. The
  release's own stages keep their reading so that release 1.1 rebuilds
  unchanged.
- The three SPEF files of the hand-off are one extraction, because the kit
  has one set of RC rules.
- The spare flops cannot be used by a metal-only change with the clock tree
  kept: using one means a clock leaf and a chain position (design review,
  S5). The field's other functions serve metal-only fixes.
- The spare and metal stages read their database back from the DEF that
  sign-off judges. The flow's timing of such a database is up to 1.1 ps
  more pessimistic at FF hold than that of the database the DEF was written
  from (plan, Spare field and metal-only change of release 1.3).

## Release notes

Release 1.3, since release 1.2:

- A spare field in the base layers (plan, Spare field and metal-only change
  of release 1.3; design review, S1 to S8): `make spares-gds` places 44
  modules in free sites of the release 1.2 database with every start cell
  held, ties their inputs to each module's own tie cells and routes only
  those tie nets, every other wire held. `make spare-field` measures it.
- A core threshold of 0 turns the packet number threshold event off
  (interface specification, Threshold 0 turns the event off). The RTL, bench
  and model changes are a second patch set in `eco/metal/`; the layout
  change is `make metal-gds`, a netlist edit onto spares with only the
  changed nets routed. No cell is added, removed, resized or moved, and the
  ECO changes only the masks M1 to M5 and V1 to V4.
- `make handoff` hands off the metal ECO's layout; `make handoff-change`
  and `make handoff-release` make release 1.2's and 1.1's views. The
  hand-off constraints are now resolved with the wires loaded before the
  constraints.

Release 1.2, since release 1.1:

- The packet number threshold event: PN_THRESHOLD (0x034, taken by the
  core with CONFIG), PN_INDEX (0x038), EVENTS and IRQ_EN bit 8, specified in
  doc/interface.rst and reviewed before its RTL (design review, E1 to E6).
  No port changes.
- The change is an ECO on the release 1.1 database: `make change-gds` runs
  the patched synthesis, copies the changed registers' cones into the
  release's final database, sweeps the dead gates, places, scans and clocks
  the new cells with every start cell held, routes the changed nets and
  repairs only what the change touches. In the release run its stages took
  3.6 minutes on 8 threads (2.3 of them in incremental routing), against 4.8
  for the release's flow from synthesis to the final database.
- `make signoff` judges both layouts, and `make handoff` hands off the
  change's layout (`make handoff-release` makes release 1.1's views).

Release 1.1, since release 1.0:

- Hold is repaired once, in the ECO stage on extracted wires, with a 5 ps
  margin measured as the most that the flow's timer is kinder than sign-off
  near hold (`make timer-difference`, runs/hold_margin.rst).
- The constraints are read after the parasitics, one corner per mode, so
  the flow's port budgets count from sign-off's reference register.
- In shift, the scan flops' unconditioned data check is disabled, since
  `scan_en` deselects every data input; the flow checks prove the case on
  all 9,239 flops.
- The association table has a clock root of its own beside the field, in
  layout only, reviewed first (design review, table clock root): every table
  macro leads its drivers by 45 ps at FF.
- The layout scripts keep to OpenROAD's commands; the router's own commands
  are reached through hook procs in tools/. The own IR report gives the drop
  against 0.63 V as well.

Release 1.0 holds the RTL and bench, the flow from synthesis to GDS, the
sign-off configuration and the hand-off views, which `make handoff` builds
from the final database into `build/handoff`: GDS, LEF abstract, final
netlist, SPEF of each corner, resolved SDC of each mode, timing models of
each mode at SS, TT and FF, pin order of each edge and for each neighbour,
the chain order, hold reports at SS and FF and IR reports with drop maps.
The integration notes (doc/integration.rst) tell the chip team how to place
eight slices and sign them off together.

Known limits:

- The SRAM views are typical-only, so every figure through the macros,
  hold at FF among them, is an estimate. The GDS holds the macros as empty
  cells.
- The three SPEF files are one extraction, since the kit has one set of RC
  rules, and the timing models are built on it.
- The drop was measured at 1.25 times the workload (60.5 mW), not at 1.25
  times the 80 mW budget of a slice.
- The passing bus's window across the channel is an estimate from the
  views, not a timing run of two slices.

## Building

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator, Tcl with tcllib, `patch`, and Python 3 with `cryptography` and
`pytest`. The synthesis,
layout, simulation and equivalence tools, and which step each runs, are in
[tools/README.rst](tools/README.rst). Make `build/` a link to a folder
outside the checkout if you want results kept apart.

Release 1.3 builds with `make signoff` (or `make metal-gds`) at its commit;
`make change-gds` and `make gds` at the same commit give the release 1.2 and
1.1 layouts, byte for byte. Release 1.2, 1.1 and 1.0 build the same way at
commits b646bca, c62606b and 8c1c524, in a checkout of their own with an
empty build folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: flow through placement with its checks, equivalence, scan chains, the model's tests and the patched model's, the reset runs from random starts, the spare field check's test, the own layout checks, `signoff run --early` on the placed DEF, `signoff run --only lock,design,bench,coverage,mutants`, and the bench of each patch set (1.2, and 1.2 with 1.3) with coverage and mutants on its patched RTL; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan, placement |
| `make picture` | everything through routing, the GDS and the picture |
| `make scan-sim` | scan shift simulation through every chain of the final netlist |
| `make key-residue` | scan unload after a zeroize and after a core reset; fails on any key bit left |
| `make reset-random` | the bench's reset runs from random two-state starts (in CI) |
| `make hold-classes` | hold cells of the final layout by the class of endpoint they protect, and each macro's clock lead |
| `make timer-difference` | the flow's hold slack at every endpoint against a sign-off run of the same layout |
| `make pin-order` | pin order of each edge, for both neighbours |
| `make model` | the Murphi models of the table protocol (needs the Debian package rumur; outside CI) |
| `make change-gds` | the functional change of release 1.2 on the release 1.1 database, to GDS (`build/change_final`) |
| `make spares-gds`, `make spare-field` | the spare field on the release 1.2 database, to GDS (`build/spares`), and its measurement |
| `make metal-gds` | the metal-only ECO of release 1.3 on the spare base, to GDS (`build/metal`) |
| `make signoff` | rebuilds release 1.1 and the release 1.2 change and checks both byte for byte (`runs/rebuilt.md5`), adds the spare field and makes the metal ECO, runs `signoff run` on `signoff/alcor_dstx_spares.toml` and `signoff/alcor_dstx_metal.toml` and every own check on both layouts (spare field, chains, scan, reset, key residue, IR, hand-off), then `--release` on the metal ECO; fails unless all three verdicts are SIGNOFF PASS |
| `make signoff-run`, `make change-signoff-run` | sign-off of the release 1.1 and 1.2 layouts (`signoff/alcor_dstx.toml`, `signoff/alcor_dstx_eco.toml`) |
| `make handoff` | the metal ECO's hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, resolved SDC, pin order for each edge and each neighbour, chain order, hold reports at SS and FF and IR reports with drop maps, each checked (`make handoff-change` and `make handoff-release` for the release 1.2 and 1.1 layouts) |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks,
  floorplan, scan and power grid
- [doc/interface.rst](doc/interface.rst): ports, line format, registers,
  commands and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/README.rst](runs/README.rst): the runs and their records
