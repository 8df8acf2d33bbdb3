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

The block is **not signed off yet**: the last full sign-off run ended in
FAIL, and its misses are listed in `signoff/pending` and below.

## Targets and results

Figures come from the run named in each row (records in `runs/`), on the RTL
of commit b93abc4 and the flow of commit 088afc1. Figures through the SRAM
macros rest on typical-only views and are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, func setup at SS | 1.125 GHz, slack >= 0 | +53.6 ps | signoff-full1 | met |
| Setup, shift and capture at SS | slack >= 0 | +265.8 ps, +2,232.6 ps | signoff-full1 | met |
| Hold at SS and FF, every mode | slack >= 0 | +9.7 ps (FF), +26.4 ps (SS) | signoff-full1 | met |
| SLVT share | at most 28% of instances | 1.2% | route-d16, own check | met |
| Static IR at 1.25 times peak (workload at 2.4%) | 2.4% per rail | VDD within, VSS 2.66% | signoff-full1 | open |
| Static IR at shift activity | 3% per rail | not measured | | open |
| Passing bus latency, registered at both edges | at most 4 cycles | 2 cycles | signoff-full1 bench | met |
| `underrun_blocks` | 0 | 0 | signoff-full1 bench | met |
| Instances | about 49,000 | 44,611 synthesized, 54,047 placed with hold cells | signoff-full1 | see note |
| Utilization at floorplan, aspect | 53%, at most 1.3 | 53.3%, 1.08 | route-d16 | met |
| Scan chains | 32, lengths within 5% | 32, 288 to 289 flops | own chain check | met |
| Router violations, DRC, LVS | none | 0, 0, pass | signoff-full1 | met |
| Coverage | 90% of lines and branches | 99.3%, 98.9% | signoff-full1 | met |
| Mutants | 26 of 30, 14 of 20 | not judged | signoff-full1 | open |
| Gate-level bench | every run | 21 of 22 | signoff-full1 | open |
| Peak functional power | 80 mW budget at TT | 48.0 mW | signoff-full1 | met |

The GHASH digit is 16 bits, the width of the three accepted that came
nearest 49,000 instances after placement; the hold cells added by repair
bring the placed count above it.

## Open items

- Mutants: the bench fails on the RTL as Yosys reads it, so no mutant is
  judged yet.
- Gate-level: the minimum-length reset run fails on the synthesized netlist.
- IR: VSS drops 2.66% at the north-east corner; the own IR script at 1.25
  times the peak, at shift activity and at both bump phases is not written
  yet.
- The table macros lead their driving flops by 3.5 to 31 ps at FF, short of
  the 45 ps planned, so their hold rests on delay cells.
- Hand-off views other than the GDS and the pin order (LEF, Liberty, SPEF,
  netlist and SDC as a set) are not built yet, and the RTL is not frozen.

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
| `signoff run signoff/alcor_dstx.toml` | the full sign-off, on the layout built by `make picture` |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with units, clocks,
  floorplan, scan and power grid
- [doc/interface.rst](doc/interface.rst): ports, line format, registers,
  commands and resets
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/integration.rst](doc/integration.rst): integration notes
- [runs/README.rst](runs/README.rst): the runs and their records
