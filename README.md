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

**Release 1.1** is commit c62606b. It recovers about half of release 1.0's
hold cells at their causes and closes design review R12 with a clock root
of the table's own, on the frozen RTL and outline. From a clean checkout
with an empty build folder, `make signoff` passed every step, and the
sign-off command gave **SIGNOFF PASS** (29 checks passed; frozen, antenna,
rebuilt, levels and faults not applicable) in functional, shift and capture
modes at SS, TT and FF, both in that run and with `--release` on its
result. The record is runs/release_1_1.rst. **Release 1.0** is
commit 8c1c524 (runs/release_1_0.rst) and still builds from its commit. The
RTL is frozen at commit 0cc508c, and the outline at 162.00 x 150.12 um.

## Targets and results

Figures come from the release run at commit c62606b, whose layout equals
that of runs hb and release-1.1b; records are in `runs/`. Figures through the SRAM macros
rest on typical-only views and are estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Func setup at SS, 1.125 GHz | slack >= 0 | +108.5 ps | met |
| Shift and capture setup at SS | slack >= 0 | +745.2 ps, +2,264.7 ps | met |
| Hold in every mode at SS and TT | slack >= 0 | +21.5 ps, +11.9 ps | met |
| Hold in every mode at FF | slack >= 0 | +7.7 ps | met |
| SLVT share | at most 28% of instances | 2.8% of 50,703 (own check) | met |
| Static IR at the workload (sign-off) | 2.4% per rail | 1.95% of 0.7 V (13.7 mV), 2.17% of 0.63 V | met |
| Static IR at 1.25 times peak, both bump phases (own check) | 3% per rail | 15.86 mV worst: 2.27% of 0.7 V, 2.52% of 0.63 V | met |
| Static IR at shift activity, both bump phases (own check) | 3% per rail | 5.67 mV worst: 0.81% of 0.7 V, 0.90% of 0.63 V | met |
| Passing bus latency, registered at both edges | at most 4 cycles | 2 cycles | met |
| `underrun_blocks` | 0 | 0 | met |
| Outline (locked goal) | at most 24,320 um2 | 24,319 um2, aspect 1.08 | met |
| Instances | about 49,000 | 44,521 synthesized; 50,703 placed, of which 2,736 hold cells (47,967 without) | see note |
| Utilization at floorplan | 53% | 53.6% | met |
| Scan chains | 32 in four groups, within 5% | 32, 288 to 289 flops, 2 lockups | met |
| No key after zeroize or core reset (own scan unload) | 0 of 1,568 bits | 0 | met |
| Router violations, DRC, LVS | none | 0, 0, pass | met |
| Coverage | 90% of lines and branches | 99.3%, 99.0% | met |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% | met |
| Gate-level bench, synthesized and final netlists | every run | 24 of 24 | met |
| Peak functional power | 80 mW budget at TT | 48.4 mW (16.8 mW macros), 0.075 mW leakage | met |
| Macro clock lead over driving flops at FF (design review R12) | 45 ps | table 47.5 ps at the least driver, 56.7 to 78.0 ps mean; frame buffer 68.3 ps (func and capture; see note) | met |
| Hold cells (release 1.1 aim) | at most 2,578, half of release 1.0 | 2,736 | missed |

In shift, 27 of the table's driving flops hang on the roots of groups 1 and
3 and run a quarter of the shift period away from the macros' clock, so
their lead in that mode bears no relation to hold; every driver on the
group-2 tree leads by at least 52.6 ps there too. Drop percentages are of
the supply named: sign-off and our IR check measure at TT, 0.7 V, and the
drop is also given against the slow corner's 0.63 V. The GHASH digit is 16 bits, the accepted width that came nearest
49,000 instances after placement; the hold cells bring the placed count
above it.

## Release 1.1 against release 1.0

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold cells | 5,157 | 2,736 |
| Placed instances (sign-off's count), without hold cells | 53,111, 47,954 | 50,703, 47,967 |
| Cell area | 7,558.2 um2 | 7,449.8 um2 |
| Power at the workload, TT | 48.43 mW | 48.36 mW |
| Leakage at TT | 72.2 uW | 74.7 uW |
| Setup at SS: func, shift, capture | +84.1, +291.5, +2,272.4 ps | +108.5, +745.2, +2,264.7 ps |
| Func setup at TT and FF | +205.7, +250.8 ps | +192.6, +239.3 ps |
| Hold at SS, TT, FF, every mode | +27.3, +15.4, +8.1 ps | +21.5, +11.9, +7.7 ps |
| Table macro lead at FF, least driver | 20.8 ps | 47.5 ps |

Hold cells by class, with their causes, are in runs/hold_classes.rst.

## Open items

- The hold-cell aim of release 1.1 (half of release 1.0, 2,578) is missed
  by 158. Without the table's clock root the flow keeps 2,527, but the tree
  builder balances the rest of group 2 a few ps later to match the table's
  flops, which costs about 209 cells, mostly at `pass_in` registers of
  group 2. We kept the root, which closes R12.
- Five mutants survive. Four are equivalent at the ports (a synchronizer
  stage's reset value after any reset, a shift-only gate enable, the AES
  round key cleared while idle, and a request field loaded every cycle) and
  one, the counters' saturation, needs about 4.3e9 events. Reasons are in
  runs/signoff_full4.rst.
- The three SPEF files of the hand-off are one extraction, because the kit
  has one set of RC rules.
- Report sessions of the router on the final layout time some port paths
  apart from sign-off: on `scan_out[0]` at FF, `make hold-classes` and
  `make timer-difference` read -0.05 ps of hold slack where sign-off reads
  +30.4 ps, and the flow's final stage reads +8.2 ps as its worst anywhere.
  The port budgets count from the register that the sign-off helper finds
  nearest the mean clock arrival when the constraints are read, and we
  suspect that the sessions pick different registers; we have not traced
  it. Sign-off decides, and it passes.

## Release notes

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
| `make hold-classes` | hold cells of the final layout by the class of endpoint they protect, and each macro's clock lead |
| `make timer-difference` | the flow's hold slack at every endpoint against a sign-off run of the same layout |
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
