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

The last full run of `make signoff` gave **SIGNOFF PASS** (29 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable), in
functional, shift and capture modes at SS, TT and FF, on the RTL frozen at
commit dce374c.

## Targets and results

Figures come from run signoff-full3 (`make signoff` at commit fa32f6e, whose
RTL is that of dce374c and whose flow is unchanged since); records are in
`runs/`. Figures through the SRAM macros rest on typical-only views and are
estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Func setup at SS, 1.125 GHz | slack >= 0 | +64.2 ps | met |
| Shift and capture setup at SS | slack >= 0 | +256.1 ps, +2,207.3 ps | met |
| Hold in every mode | slack >= 0 at SS and FF | +26.4 ps (SS), +9.9 ps (FF) | met |
| SLVT share | at most 28% of instances | 2.8% (own check) | met |
| Static IR at the workload (3% at 1.25 times peak) | 2.4% per rail | 2.06%, 14.4 mV | met |
| Static IR at 1.25 times peak and at shift activity, both bump phases | 3% per rail | own check, see runs/signoff_full3.rst | see record |
| Passing bus latency, registered at both edges | at most 4 cycles | 2 cycles | met |
| `underrun_blocks` | 0 | 0 | met |
| Instances | about 49,000 | 44,651 synthesized, 53,948 placed with hold cells | see note |
| Utilization at floorplan, aspect | 53%, at most 1.3 | 53.7%, 1.08 | met |
| Scan chains | 32 in four groups, within 5% | 32, 288 to 289 flops | met |
| Router violations, DRC, LVS | none | 0, 0, pass | met |
| Coverage | 90% of lines and branches | 99.3%, 98.9% | met |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 85% | met |
| Gate-level bench, synthesized and final netlists | every run | 24 of 24 | met |
| Peak functional power | 80 mW budget at TT | 48.4 mW (16.8 mW macros) | met |
| Macro clock lead over driving flops (plan, R12) | 45 ps at FF | 3.5 to 31 ps on the table macros | open |

The GHASH digit is 16 bits, the accepted width that came nearest 49,000
instances after placement; the hold cells that repair adds bring the placed
count above it.

## Open items

- The table macros lead the flops that drive them by only 3.5 to 31 ps at
  FF, short of the 45 ps that the plan sets, so their hold rests on delay
  cells. Sign-off hold passes.
- Five mutants survive (a counter's saturation bit, the line side's start
  synchronizer reset value, a shift-only gate enable, and three in control
  logic); each is listed with its reason in runs/signoff_full3.rst.
- The three SPEF files of the hand-off are one extraction, because the kit
  has one set of RC rules.

## Building

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout's Python module,
Verilator and Python 3 with `cryptography` and `pytest`. The synthesis,
layout, simulation and equivalence tools, and which step each runs, are in
[tools/README.rst](tools/README.rst). Make `build/` a link to a folder
outside the checkout if you want results kept apart.

| Command | What it does |
|---|---|
| `make ci` | the test command: flow through placement with its checks, equivalence, scan chains, the model's tests, the own layout checks, `signoff run --early` on the placed DEF, and `signoff run --only lock,design,bench,coverage,mutants`; ends with `N passed, N failed` |
| `make place` | synthesis, floorplan, scan, placement |
| `make picture` | everything through routing, the GDS and the picture |
| `make scan-sim` | scan shift simulation through every chain |
| `make pin-order` | pin order of each edge, for both neighbours |
| `make model` | the Murphi models of the table protocol (needs the Debian package rumur; outside CI) |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/alcor_dstx.toml` and every own check (scan, reset, IR, hand-off); fails unless the verdict is SIGNOFF PASS |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF, resolved SDC and pin order |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks,
  floorplan, scan and power grid
- [doc/interface.rst](doc/interface.rst): ports, line format, registers,
  commands and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/README.rst](runs/README.rst): the runs and their records
