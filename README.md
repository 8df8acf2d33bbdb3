# Alcor-DSTX

Alcor-DSTX is the downstream transmitter of one 10G-EPON OLT port. It takes
frames from the queue manager, encrypts and authenticates each with
GCM-AES-128 under the key of its association, adds a 10G-EPON preamble and a
MACsec SecTAG and ICV, encodes the line in 64B/66B, scrambles it, protects it
with RS(255,223) stream FEC and sends it to the SerDes as 64-bit words. It
also carries the traffic manager's 576-bit bus from its north edge to its
south edge. It is one flat block in ASAP7 with 11 SRAM macros and staggered
scan shift, one of eight slices on the line card chip, and one layout serves
two speed grades of the core clock: 1.25 GHz and 1.125 GHz.

![Routed layout](runs/alcor_dstx.png)

**Release 2.0** is the block's next full-layer revision and its 1.25 GHz
speed grade. The patch sets of releases 1.2 and 1.3 are folded into the RTL,
bench and model, so the function is release 1.3's, and the whole flow runs
again from that RTL with `clk_core` at 0.8 ns. The slice keeps its site:
outline, macros, bump array and the pin order of every edge equal release
1.3's. The spare field of release 1.3 is now part of the placement stage,
before the clock trees. The one final layout is signed off in both grades:
`signoff/alcor_dstx_1250.toml` at 1.25 GHz and `signoff/alcor_dstx.toml` at
1.125 GHz, both SIGNOFF PASS (runs grade-1250 and grade-1125, on the layout
built at commit 797a5e3, whose layout inputs the later commits keep;
runs/release_2_0.rst). **Release 2.0** is commit 2e3969d: from a clean
checkout with an empty build folder, `make signoff` built the layout (its
final DEF byte-identical to that of grade-1250), passed every step in 137
minutes on 8 threads, and gave SIGNOFF PASS in both grades and for
`--release` on the 1.25 GHz configuration (run release-2.0). Later commits
touch only the integration notes, runs/ and this README.

Releases 1.0 to 1.3 build from their own commits (see Building).

## Targets and results

Figures come from the sign-off runs grade-1250 and grade-1125 of the release
2.0 layout, recorded in runs/signoff.csv and equal in run release-2.0, and
from our own checks on the same layout (run layout-2, and again in
release-2.0). Figures through the SRAM macros rest on
typical-only views and are estimates.

| Target | Limit | 1.25 GHz (grade-1250) | 1.125 GHz (grade-1125) | State |
|---|---|---|---|---|
| Func setup at SS | slack >= 0 | +43.1 ps | +129.3 ps | met |
| Shift and capture setup at SS | slack >= 0 | +1,088.3 ps, +2,259.1 ps | same layout and test clocks | met |
| Hold in every mode at SS and TT | slack >= 0 | +21.1 ps, +6.1 ps | +21.1 ps, +6.1 ps | met |
| Hold in every mode at FF | slack >= 0 | +5.0 ps | +5.0 ps | met |
| Port skew of `clk_core` at SS | 40 ps at 1.25 GHz, 44.4 ps at 1.125 GHz | 33.2 ps | 33.2 ps | met |
| Power at the workload, TT | under 57 mW at 1.25 GHz; 80 mW budget at 1.125 GHz | 53.49 mW (18.67 mW macros) | 48.61 mW (16.81 mW macros) | met |
| Static IR at the workload (sign-off) | 2.4% per rail | 2.21% (15.50 mV) | 2.01% (14.09 mV) | met |
| Static IR at 1.25 times the workload, both bump phases (own check) | 3% per rail | 17.85 mV, 2.55% of 0.7 V | 16.17 mV, 2.31% | met |
| Static IR at shift activity, both bump phases (own check) | 3% per rail | 6.20 mV, 0.89% | 5.72 mV, 0.82% | met |
| SLVT share (own check) | at most 28% of instances | 5.9% of 52,318 | same layout | met |
| `underrun_blocks` at the grade's core period | 0 | 0 (core at 0.8 ns) | 0 (core at 0.889 ns) | met |
| Passing bus latency | at most 4 cycles | 2 | 2 | met |
| Outline (locked goal) | at most 24,320 um2 | 24,319 um2, aspect 1.08 | same | met |
| Pin order of every edge | release 1.3's | equal at all four edges and both neighbours (layout-2) | same | met |
| Instances | about 49,000 | 45,129 synthesized; 52,318 placed, of which 2,913 hold cells and 660 spares | same | see note |
| Scan chains | 32 in four groups, within 5% | 32, 292 to 293 flops (0.3%), 2 lockups | same | met |
| Spare field (own check) | every site within 25 um of a free spare of each function; 1 to 1.5% | 23.2 um; 1.26% | same | met |
| No key after zeroize or core reset (own scan unload) | 0 of 1,568 bits | 0 | same | met |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | met |
| Coverage | 90% of lines and branches | 99.3%, 99.0% | 99.3%, 99.0% | met |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% | 90%, 90% | met |
| Gate-level bench, synthesized and final netlists | every run | 24 of 24 | 24 of 24 | met |

The GHASH digit is 16 bits, the accepted width that came nearest 49,000
instances after placement; the hold cells and the spares bring the placed
count above it. Drop percentages are of 0.7 V at TT; the own IR reports also
give them against the slow corner's 0.63 V.

## Release 1.3 against release 2.0

| Figure | Release 1.3 (release-1.3, 1.125 GHz) | Release 2.0 at 1.25 GHz (grade-1250) | Release 2.0 at 1.125 GHz (grade-1125) |
|---|---|---|---|
| Func setup at SS, TT, FF | +109.0, +192.3, +239.4 ps | +43.1, +121.2, +166.1 ps | +129.3, +207.5, +252.3 ps |
| Shift setup at SS, TT, FF | +743.4, +834.9, +885.2 ps | +1,088.3, +1,128.4, +1,149.4 ps | same |
| Capture setup at SS, TT, FF | +2,246.9, +2,275.8, +2,292.8 ps | +2,259.1, +2,284.2, +2,299.5 ps | same |
| Hold at SS, TT, FF (func, shift, capture) | +19.8, +11.5, +5.7 ps | +21.1, +6.1, +5.0 ps (shift +21.1, +11.2, +6.4) | as at 1.25 GHz |
| Synthesized cells; placed instances | 45,124; 52,104 | 45,129; 52,318 | same |
| Hold cells | 2,743 | 2,913 | same |
| Cell area | 7,623.5 um2 | 7,580.1 um2 | same |
| SLVT share | 2.8% | 5.9% | same |
| Power at the workload; leakage | 48.64 mW; 76.4 uW | 53.49 mW; 88.9 uW | 48.61 mW; 88.7 uW |
| Sign-off drop | 13.81 mV | 15.50 mV | 14.09 mV |
| Own IR at 1.25 times the workload; at shift | 16.03 mV; 5.68 mV | 17.85 mV; 6.20 mV | 16.17 mV; 5.72 mV |
| Chain lengths; lockup latches | 288 to 302; 5 | 292 to 293; 2 | same |

## Worst paths

- Setup at 1.25 GHz, SS: the AES round, `u_aes.round_key[21]` to
  `u_aes.state[26]`, +43.1 ps. The round is one of the four one-cycle loops
  (GHASH digit step, RS remainder, rate loop, AES round), which stay one
  cycle. At TT and FF the worst is the bus input `pass_in[119]`.
- Hold: `pass_in[197]` to its north register at FF, +5.0 ps, the flow's
  5 ps hold margin. In shift, the scan hop from `u_key_load.key[18]` to
  `key[30]`, +6.4 ps at FF.
- The flow's timer reads the same layout more pessimistically than sign-off
  (+32.8 against +43.1 ps at SS), so its repairs aim past sign-off.

## Open items

- The bench's weaknesses noted at release 1.3 stay: the one-cycle-lag
  mutation of the threshold compare is caught by only two rounds in each
  direction of the against-frame sweep, and the event watcher can give one
  index to two events that come within about 5 `clk_ahb` cycles of each
  other, which the tests' traffic never does. The bench is locked for this
  release.
- Mutant survivors (5, within the bars): a counter saturation compare bit,
  the line side's core-running synchronizer reset value, a shift clock
  gate's enable, the key-load clear in the AES round key register and the
  AHB command request's raise, listed in the sign-off reports.
- The 157 line, AHB and test pins are placed from the release 1.3 site
  table by `place_pin`, whose pin shapes are 1 nm taller than those that
  the pin placer drew in release 1.3 (70 nm against 69 nm on M6 and M7);
  the pin order and pin centres are equal.
- The three SPEF files of the hand-off are one extraction, because the kit
  has one set of RC rules.
- The SRAM views are typical-only, so every figure through the macros is an
  estimate, and the GDS holds the macros as empty cells.
- The spare flops cannot be used by a metal-only change with the clock tree
  kept (design review, S5).
- `make model` (the Murphi models, Debian package rumur) runs outside CI.

## Release notes

Release 2.0, since release 1.3:

- The 1.25 GHz speed grade: `clk_core` at 0.8 ns with the port delays of
  1.125 GHz (plan, Speed grade 1.25 GHz; design review, G1 to G12).
  `constraints/grade.tcl` sets the core period and what derives from it for
  each grade, and both sign-off configurations judge the one layout.
- The release 1.2 and 1.3 patch sets are folded into the RTL, bench, model
  and design list, and the change, spare-base and metal stages retire. The
  bench equals release 1.3's.
- The spare field (44 modules of 15 cells on a 20 um lattice) is placed by
  the placement stage, before the clock trees, and checked on the placed and
  final layouts (`make spare-field`).
- The line, AHB and test pins come from a site table, so that every edge
  keeps release 1.3's pin order.
- `make handoff` writes the functional constraints, timing models and hold
  reports for each grade, and IR reports for each grade.
- `make setup-classes` times a layout at SS in each grade and sorts its
  endpoints by class of path.

Release 1.3 added the spare field and a metal-only change (a core threshold
of 0 turns the packet number threshold event off), release 1.2 the packet
number threshold event as a functional ECO, release 1.1 the hold repair on
extracted wires and the table's clock root; their records are
runs/metal_1_3.rst, runs/spares_1_3.rst, runs/change_1_2.rst and
runs/release_1_1.rst.

## Building

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator, Tcl with tcllib, and Python 3 with `cryptography` and `pytest`.
The synthesis, layout, simulation and equivalence tools, and which step each
runs, are in [tools/README.rst](tools/README.rst). Make `build/` a link to a
folder outside the checkout if you want results kept apart.

| Release | Commit | Command, in a checkout of its own with an empty build folder |
|---|---|---|
| 2.0 | 2e3969d | `make signoff` |
| 1.3 | c38eae8 | `make signoff` (or `make metal-gds`) |
| 1.2 | b646bca | `make signoff` (or `make change-gds`) |
| 1.1 | c62606b | `make signoff` (or `make gds`) |
| 1.0 | 8c1c524 | `make signoff` (or `make gds`) |

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow through placement at 0.8 ns with its checks, equivalence of the placed netlist, scan chains and the spare field on the placed layout, the model's tests, the spare field check's tests, the reset runs from random starts, the own layout checks, `signoff run --early` on the placed DEF for the 1.25 GHz configuration, and `signoff run --only lock,design,bench,coverage,mutants` on it; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan, placement and the spare field |
| `make picture` | everything through routing, the GDS and the picture |
| `make signoff` | builds the layout to GDS, runs `signoff run` on both configurations and every own check on the layout (spare field, chains, scan shift simulation, reset simulation, key residue, IR for each grade, setup classes, hand-off), then `--release` on the 1.25 GHz configuration; fails unless all three verdicts are SIGNOFF PASS |
| `make signoff-run-1250`, `make signoff-run-1125` | sign-off of one grade |
| `make ir-check-1250`, `make ir-check-1125` | own IR check at both activities and both bump phases for one grade |
| `make setup-classes` | the final layout's setup endpoints at SS by class, in each grade |
| `make scan-sim` | scan shift simulation through every chain of the final netlist |
| `make key-residue` | scan unload after a zeroize and after a core reset; fails on any key bit left |
| `make reset-random` | the bench's reset runs from random two-state starts (in CI) |
| `make hold-classes` | hold cells of the final layout by the class of endpoint they protect, and each macro's clock lead |
| `make timer-difference` | the flow's hold slack at every endpoint against a sign-off run of the same layout |
| `make pin-order` | pin order of each edge, for both neighbours |
| `make model` | the Murphi models of the table protocol (needs the Debian package rumur; outside CI) |
| `make handoff` | the hand-off views: GDS, LEF, netlist, SPEF of each corner, resolved SDC and timing models of each mode for each grade, pin order for each edge and each neighbour, chain order, hold reports at SS and FF, and IR reports with drop maps for each grade, each checked |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks,
  floorplan, scan, power grid and the speed grade
- [doc/interface.rst](doc/interface.rst): ports, line format, registers,
  commands and resets
- [doc/design_review.rst](doc/design_review.rst): the review tables
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/README.rst](runs/README.rst): the runs and their records
