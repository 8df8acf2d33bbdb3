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

**Release 2.1** brings the 1.25 GHz grade back under the power that release
1.3 drew at 1.125 GHz: 71 clock gates, written in the RTL behind the clock
gate wrapper, clock 6,122 flops of the banks that load rarely, and the clock
tree is built again with buffers sized by load. Function, bench, outline,
macros, bump array, the pin order of every edge and the port budgets are
release 2.0's. At the workload the 1.25 GHz grade draws 41.45 mW against the
48.6 mW goal (53.49 mW in release 2.0), and the 1.125 GHz grade 37.74 mW.
The one final layout is signed off in both grades:
`signoff/alcor_dstx_1250.toml` (with the power goal) and
`signoff/alcor_dstx.toml` (runs gate-1250 and gate-1125 in
runs/release_2_1.rst, on the layout built from the inputs of commit
2c41142, which later commits keep). **Release 2.1** is commit 1851bdd: from
a clean checkout with an empty build folder, `make signoff` built the layout
(its final DEF byte-identical to that of gate-1250), passed every step in
130 minutes on 8 threads, and gave SIGNOFF PASS in both grades (29
checks each, record included) and for `--release` on the 1.25 GHz
configuration (run release-2.1). Later commits touch only README, runs/ and
the integration notes.

Releases 1.0 to 2.0 build from their own commits (see Building).

## Targets and results

Figures come from the sign-off runs gate-1250 and gate-1125 of the release
2.1 layout, recorded in runs/signoff.csv, and from our own checks on the same
layout. Figures through the SRAM macros rest on typical-only views and are
estimates.

| Target | Limit | 1.25 GHz (gate-1250) | 1.125 GHz (gate-1125) | State |
|---|---|---|---|---|
| Power at the workload, TT (locked goal at 1.25 GHz) | at most 48.6 mW at 1.25 GHz; 80 mW budget at 1.125 GHz | 41.45 mW (18.67 mW macros) | 37.74 mW (16.81 mW macros) | met |
| Func setup at SS | slack >= 0 | +46.2 ps | +132.4 ps | met |
| Shift and capture setup at SS | slack >= 0 | +423.4 ps, +2,218.7 ps | same layout and test clocks | met |
| Hold in every mode at SS and TT | slack >= 0 | +20.1 ps, +11.6 ps | +20.1 ps, +11.6 ps | met |
| Hold in every mode at FF | slack >= 0 | +2.8 ps | +2.8 ps | met |
| Port skew of `clk_core` at SS | 40 ps at 1.25 GHz, 44.4 ps at 1.125 GHz | 29.8 ps | 29.8 ps | met |
| Clock slew at register pins | 60 ps | 31.3 ps | 31.3 ps | met |
| Static IR at the workload (sign-off) | 2.4% per rail | 1.82% (12.77 mV) | 1.66% (11.60 mV) | met |
| Static IR at 1.25 times the workload, both bump phases (own check) | 3% per rail | 15.33 mV, 2.19% of 0.7 V | 13.93 mV, 1.99% | met |
| Static IR at shift activity, both bump phases (own check) | 3% per rail | 6.17 mV, 0.88% | 5.69 mV, 0.81% | met |
| SLVT share (own check) | at most 28% of instances | 3.9% of 53,071 | same layout | met |
| `underrun_blocks` at the grade's core period | 0 | 0 (core at 0.8 ns) | 0 (core at 0.889 ns) | met |
| Passing bus latency | at most 4 cycles | 2 | 2 | met |
| Outline (locked goal) | at most 24,320 um2 | 24,319 um2, aspect 1.08 | same | met |
| Pin order of every edge | release 2.0's | equal at all four edges and both neighbours | same | met |
| Instances | about 49,000 | 45,143 synthesized; 53,071 placed, of which 3,315 hold cells, 660 spares and 112 clock gates | same | see note |
| Scan chains | 32 in four groups, within 5% | 32, 292 to 293 flops (0.3%), 2 lockups | same | met |
| Spare field (own check) | every site within 25 um of a free spare of each function; 1 to 1.5% | 23.2 um; 1.24% | same | met |
| Gated flops known after reset (own four-state simulation, RTL and final netlist) | all | 1,239 of 1,239 | same | met |
| No register changes behind a closed bank gate (own proof on the RTL) | all | 196 of 196 registers | same | met |
| No key after zeroize (also with the key load idle) or core reset (own scan unload) | 0 of 1,568 bits | 0 | same | met |
| Router violations, DRC, LVS | none | 0, 0, pass | 0, 0, pass | met |
| Coverage | 90% of lines and branches | 99.4%, 97.2% | 99.4%, 97.2% | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | 96.7%, 95% | met |
| Gate-level bench, synthesized and final netlists | every run | 24 of 24 | 24 of 24 | met |

The GHASH digit is 16 bits, as in release 2.0; the hold cells, the spares
and the gates bring the placed count above the planned 49,000. Drop
percentages are of 0.7 V at TT; the own IR reports also give them against
the slow corner's 0.63 V.

## Release 2.0 against release 2.1

| Figure | Release 2.0 at 1.25 GHz (grade-1250) | Release 2.1 at 1.25 GHz (gate-1250) | Release 2.1 at 1.125 GHz (gate-1125) |
|---|---|---|---|
| Power at the workload | 53.49 mW | 41.45 mW | 37.74 mW |
| of which macros | 18.67 mW | 18.67 mW | 16.81 mW |
| sequential | 16.48 mW | 8.04 mW | 7.35 mW |
| clock network | 7.48 mW | 3.85 mW | 3.50 mW |
| combinational | 10.86 mW | 10.89 mW | 10.08 mW |
| leakage (inside the groups above) | 88.9 uW | 86.9 uW | 86.7 uW |
| Func setup at SS, TT, FF | +43.1, +121.2, +166.1 ps | +46.2, +125.7, +165.8 ps | +132.4, +212.0, +252.1 ps |
| Shift setup at SS, TT, FF | +1,088.3, +1,128.4, +1,149.4 ps | +423.4, +601.9, +697.0 ps | same |
| Capture setup at SS, TT, FF | +2,259.1, +2,284.2, +2,299.5 ps | +2,218.7, +2,254.6, +2,274.8 ps | same |
| Hold at SS, TT, FF (func and capture; shift) | +21.1, +6.1, +5.0 ps; +21.1, +11.2, +6.4 ps | +20.1, +11.6, +2.8 ps; +20.1, +11.6, +7.0 ps | same |
| Synthesized cells; placed instances | 45,129; 52,318 | 45,143; 53,071 | same |
| Clock gates | 6 | 112: 71 bank gates of the RTL, 35 copies for other scan groups, 4 shift and 2 capture gates | same |
| Clock tree cells (flow's count) | 431, BUFx12f and BUFx16f | 829, BUFx4f to BUFx16f by load | same |
| Hold cells | 2,913 | 3,315 | same |
| Cell area | 7,580.1 um2 | 7,714.4 um2 | same |
| SLVT share | 5.9% | 3.9% | same |
| Sign-off drop | 15.50 mV | 12.77 mV | 11.60 mV |
| Own IR at 1.25 times the workload; at shift | 17.85 mV; 6.20 mV | 15.33 mV; 6.17 mV | 13.93 mV; 5.69 mV |
| Chain lengths; lockup latches | 292 to 293; 2 | 292 to 293; 2 | same |

The power comes from the flops' clock pins and the tree: sequential power
halves and the clock network's falls by half, while the combinational power
stays. Power by group for each layout attempt is in runs/release_2_1.rst.

## Worst paths

- Setup at 1.25 GHz, SS: the bus input `pass_in[146]` to its north
  register, +46.2 ps. The AES round (release 2.0's worst, +43.1 ps) is gated
  and no longer the worst; the four one-cycle loops (GHASH digit step, RS
  remainder, rate loop, AES round) stay one cycle.
- Shift setup at SS: a clock gate's enable, `u_ghash.steps_left[1]` to the
  GCM mask gate, +423.4 ps; the gates' enables are timed against the shift
  clocks.
- Hold: `pass_in[432]` to its north register at FF, +2.8 ps in func and
  capture. In shift, the scan hop from `u_key_load.key[56]` to `key[55]`,
  +7.0 ps at FF.
- The flow's timer read the same layout at +49.3 ps setup at SS and +5.8 ps
  hold at FF; sign-off reads +46.2 ps and +2.8 ps.

## Open items

- Hold at FF is +2.8 ps at sign-off (`pass_in[432]`), under the 5 ps that
  the flow aims at, which it read as +5.8 ps on the same layout; the
  hand-off's own hold reports read +1.9 ps there, since the handed-off
  constraints fix the port budgets' reference register.
- The four-state reset check covers the 1,239 gated flops that have a
  synchronous reset; the other gated flops hold data without a reset, as
  they did ungated, and are not expected to be known after reset.
- The bank-hold assertions of the gated modules hold from the first reset
  on; from a random start they can fire in the cycles before the reset
  reaches a unit, so the bench's reset runs from random starts drop them
  (they run in every run from reset). Sign-off's mutant reader drops
  assertions, so there they kill no mutant; a widened gate enable is proved
  harmless there instead.
- Mutant survivors (within the bars): the line side's core-running
  synchronizer reset value (a test that holds the core in reset, pulses
  the line reset and checks `tx_data` would kill it) and a redundant compare
  of the key-stream queue's write pointer inside a gated entry, which no
  test can reach since the gate already holds the entry.
- The bench's weaknesses noted at release 1.3 stay: the one-cycle-lag
  mutation of the threshold compare is caught by only two rounds in each
  direction of the against-frame sweep, and the event watcher can give one
  index to two events that come within about 5 `clk_ahb` cycles of each
  other, which the tests' traffic never does. The bench is locked.
- The audit of the shift constraints in sign-off takes about 35 minutes at
  SS with the clock gates, so each sign-off run takes about 50 minutes.
- The 157 line, AHB and test pins are drawn 1 nm longer than release 1.3's
  (70 nm against 69 nm on M6 and M7); pin order and centres are equal.
- The three SPEF files of the hand-off are one extraction, because the kit
  has one set of RC rules.
- The SRAM views are typical-only, so every figure through the macros is an
  estimate, and the GDS holds the macros as empty cells.
- The spare flops cannot be used by a metal-only change with the clock tree
  kept (design review, S5).
- `make model` (the Murphi models, Debian package rumur) runs outside CI.

## Release notes

Release 2.1, since release 2.0:

- Clock gates on 71 register banks in the RTL (plan, Power recovery at
  1.25 GHz; design review, P1 to P5 and Q1 to Q7). The wrapper's `LOAD`
  parameter picks the gate's drive; each enable ORs the load, the
  synchronous reset, zeroize and the bank's clears; each gated module
  asserts its banks hold while the unit is idle.
- The clock tree sizes its buffers by load (BUFx4f to BUFx12f).
- `make power-estimate` gives the flow's own power at the workload on any
  stage; `make check-gate-enables` proves on the RTL that no register
  behind a bank gate changes while its gate is closed; `make reset-sim-rtl`
  runs the four-state reset simulation on the RTL; the key residue also
  unloads after a zeroize issued with the key load idle.
- `make handoff` also writes the passing bus's window across the channel
  from the views (`make pass-window`).
- The four scripts that load one corner's libraries share one procedure.

Release 2.0 added the 1.25 GHz speed grade on a new layout
(runs/release_2_0.rst); release 1.3 the spare field and a metal-only change,
release 1.2 the packet number threshold event as a functional ECO, release
1.1 the hold repair on extracted wires and the table's clock root; their
records are runs/metal_1_3.rst, runs/spares_1_3.rst, runs/change_1_2.rst and
runs/release_1_1.rst.

## Building

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, KLayout's Python
module, Verilator, Tcl with tcllib, and Python 3 with `cryptography` and
`pytest`. The synthesis, layout, simulation and equivalence tools, and which
step each runs, are in [tools/README.rst](tools/README.rst). Make `build/` a
link to a folder outside the checkout if you want results kept apart.

| Release | Commit | Command, in a checkout of its own with an empty build folder |
|---|---|---|
| 2.1 | 1851bdd | `make signoff` |
| 2.0 | 2e3969d | `make signoff` |
| 1.3 | c38eae8 | `make signoff` (or `make metal-gds`) |
| 1.2 | b646bca | `make signoff` (or `make change-gds`) |
| 1.1 | c62606b | `make signoff` (or `make gds`) |
| 1.0 | 8c1c524 | `make signoff` (or `make gds`) |

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow through placement at 0.8 ns with its checks, equivalence of the placed netlist, scan chains and the spare field on the placed layout, the model's tests, the spare field check's tests, the reset runs from random starts, the four-state reset simulation on the RTL, the gate enable proof, the own layout checks, `signoff run --early` on the placed DEF for the 1.25 GHz configuration, and `signoff run --only lock,design,bench,coverage,mutants` on it; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan, placement and the spare field |
| `make picture` | everything through routing, the GDS and the picture |
| `make signoff` | builds the layout to GDS, runs `signoff run` on both configurations and every own check (gate enables, spare field, chains, scan shift simulation, reset simulation of the netlist and the RTL, key residue, IR for each grade, setup classes, hand-off), then `--release` on the 1.25 GHz configuration; fails unless all three verdicts are SIGNOFF PASS |
| `make signoff-run-1250`, `make signoff-run-1125` | sign-off of one grade |
| `make power-estimate POWER_STAGE=place\|cts\|route\|final` | the flow's power at the workload on one stage's database, by group and by cell class |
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
  floorplan, scan, power grid, the speed grade and the power recovery
- [doc/interface.rst](doc/interface.rst): ports, line format, registers,
  commands and resets
- [doc/design_review.rst](doc/design_review.rst): the review tables
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/README.rst](runs/README.rst): the runs and their records
