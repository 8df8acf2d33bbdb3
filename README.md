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

**Release 1.0** is commit 8c1c524. From a clean checkout with an empty build
folder, `make signoff` passed every step, and the sign-off command gave
**SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, levels and
faults not applicable) in functional, shift and capture modes at SS, TT and
FF, both in that run and with `--release` on its result. The RTL is frozen at
commit 0cc508c, and the outline at 162.00 x 150.12 um. The record is
runs/release_1_0.rst.

## Targets and results

Figures come from the release run at commit 8c1c524, whose layout equals
that of runs signoff-full4 and signoff-full5; records are in `runs/`. Figures through the SRAM macros rest on
typical-only views and are estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Func setup at SS, 1.125 GHz | slack >= 0 | +84.1 ps | met |
| Shift and capture setup at SS | slack >= 0 | +291.5 ps, +2,272.4 ps | met |
| Hold in every mode at SS | slack >= 0 | +27.3 ps | met |
| Hold in every mode at FF | slack >= 0 | +8.1 ps (a table macro input, estimate) | met |
| SLVT share | at most 28% of instances | 2.2% of 53,111 (own check) | met |
| Static IR at the workload (sign-off) | 2.4% per rail | VDD 2.10%, VSS 1.94% (14.7 mV) | met |
| Static IR at 1.25 times peak, both bump phases (own check) | 3% per rail | VDD 2.36% / 2.27%, VSS 2.19% / 2.32% (16.5 mV worst) | met |
| Static IR at shift activity, both bump phases (own check) | 3% per rail | VDD 0.78% / 0.76%, VSS 0.81% / 0.79% | met |
| Passing bus latency, registered at both edges | at most 4 cycles | 2 cycles | met |
| `underrun_blocks` | 0 | 0 | met |
| Outline (locked goal) | at most 24,320 um2 | 24,319 um2, aspect 1.08 | met |
| Instances | about 49,000 | 44,521 synthesized; 53,122 placed, of which 5,157 hold cells (47,965 without) | see note |
| Utilization at floorplan | 53% | 53.6% | met |
| Scan chains | 32 in four groups, within 5% | 32, 288 to 289 flops, 2 lockups | met |
| No key after zeroize or core reset (own scan unload) | 0 of 1,568 bits | 0 | met |
| Router violations, DRC, LVS | none | 0, 0, pass | met |
| Coverage | 90% of lines and branches | 99.3%, 99.0% | met |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% | met |
| Gate-level bench, synthesized and final netlists | every run | 24 of 24 | met |
| Peak functional power | 80 mW budget at TT | 48.4 mW (16.8 mW macros) | met |
| Macro clock lead over driving flops (plan, R12) | 45 ps at FF | frame buffer 76 ps; table 20 ps least, 23 to 47 ps mean | open |

The GHASH digit is 16 bits, the accepted width that came nearest 49,000
instances after placement; the hold cells that repair adds bring the placed
count above it. Hold cells fell from 5,844 to 5,157 this round, by class in
runs/hold_classes.rst.

## Open items

- R12: one of the nine table macros leads its driving flops by 45 ps at FF;
  the least lead is 20 ps. The branch from the root multiplexer at the north
  edge runs about 110 um of thin wire to the field, which does not speed up
  at FF. Closing it needs a root multiplexer of the table's own beside the
  field. 68 hold cells stand on the table's inputs. Sign-off hold passes.
- Five mutants survive. Four are equivalent at the ports (a synchronizer
  stage's reset value after any reset, a shift-only gate enable, the AES
  round key cleared while idle, and a request field loaded every cycle) and
  one, the counters' saturation, needs about 4.3e9 events. Reasons are in
  runs/signoff_full4.rst.
- The three SPEF files of the hand-off are one extraction, because the kit
  has one set of RC rules.
- In shift, data pins between the line or AHB tree and a core tree are timed
  although `scan_en` deselects them, which costs about 260 hold cells; we
  left them timed rather than add an exception.

## Release notes

Release 1.0 holds the RTL and bench, the flow from synthesis to GDS, the
sign-off configuration and the hand-off views, which `make handoff` builds
from the final database into `build/handoff`: GDS, LEF abstract, final
netlist, SPEF of each corner, resolved SDC of each mode, timing models of
each mode at SS, TT and FF, pin order of each edge and for each neighbour,
the chain order, hold reports at SS and FF and IR reports with drop maps.
The integration notes (doc/integration.rst) tell the chip team how to place
eight slices and sign them off together.

Since the previous sign-off:

- No key survives a zeroize or a core reset: the key registers are cleared,
  and a scan unload of the final netlist checks it.
- Hold cells fell from 5,844 to 5,157: the flow times the shift budgets as
  sign-off does, ``pass_in`` registers are clocked one level early, and the
  chains are reordered by clock leaf after the tree.
- The bench resets every crossing in every cycle of its transfer, from
  random starts as well, and the specification gives the line start-up and
  the command crossing's clock-ratio rule.

Known limits:

- R12 is open: the table macros lead their driving flops by 20 ps at least,
  not 45 ps, at FF.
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
Verilator and Python 3 with `cryptography` and `pytest`. The synthesis,
layout, simulation and equivalence tools, and which step each runs, are in
[tools/README.rst](tools/README.rst). Make `build/` a link to a folder
outside the checkout if you want results kept apart.

| Command | What it does |
|---|---|
| `make ci` | the test command: flow through placement with its checks, equivalence, scan chains, the model's tests, the reset runs from random starts, the own layout checks, `signoff run --early` on the placed DEF, and `signoff run --only lock,design,bench,coverage,mutants`; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan, placement |
| `make picture` | everything through routing, the GDS and the picture |
| `make scan-sim` | scan shift simulation through every chain of the final netlist |
| `make key-residue` | scan unload after a zeroize and after a core reset; fails on any key bit left |
| `make reset-random` | the bench's reset runs from random two-state starts (in CI) |
| `make hold-classes` | hold cells of the final layout by the class of endpoint they protect |
| `make pin-order` | pin order of each edge, for both neighbours |
| `make model` | the Murphi models of the table protocol (needs the Debian package rumur; outside CI) |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/alcor_dstx.toml` and every own check (chains, scan, reset, key residue, IR, hand-off); fails unless the verdict is SIGNOFF PASS |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, resolved SDC, pin order for each edge and each neighbour, chain order, hold reports at SS and FF and IR reports with drop maps, each checked |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks,
  floorplan, scan and power grid
- [doc/interface.rst](doc/interface.rst): ports, line format, registers,
  commands and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/README.rst](runs/README.rst): the runs and their records
