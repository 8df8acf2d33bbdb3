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

**Release 2.3** mends three faults at the ports of release 2.2 and lays out
both slices again from the mended netlist, with the same outlines, pins,
clocks, modes, port budgets and scan protocol (runs/release_2_3.rst):

- The seventh preamble byte is now the CRC-8 sent crc[7] first, as IEEE
  802.3 sends a CRC (LLID 0x0000 gives 0x07, not 0xE0), so an ONU that
  checks the preamble accepts the frames.
- A frame counts in CNT_SENT only once its last word has left on
  `tx_data`. Every frame that a line reset cuts, in the framer or in the
  line path, counts once in CNT_LINE and sets DROP_LINE.
- While the line is held in reset the framer starts no frame and cuts
  every frame it had started, so ZEROIZE and the commands behind it no
  longer wait for the line.

The bench checks each rule at the ports and its passing bus check now
fails on every wrong cycle with its own data on every bit; the interface
specification states the rules that a reader had to guess.

**Release 2.3** is commit 515c3dd: from a clean checkout with an
empty build folder, `make signoff` built both layouts, passed every step of
both slices in 147 minutes, and gave SIGNOFF PASS on all four
configurations (29 checks each, record included) and for `--release` on
both 1.25 GHz configurations (run release-2.3, runs/release_2_3.rst).
Later commits touch only README, runs/ and doc/.

Releases 1.0 to 2.2 build from their own commits (see Building).

## Targets and results

Figures come from the sign-off runs of release 2.3's layouts (built from
commit 515c3dd's inputs), recorded in runs/signoff.csv: repair-1250 and repair-1125 for the standard slice,
repair-narrow-1250 and repair-narrow-1125 for the narrow slice; and from
our own checks on the same layouts. The release run release-2.3 gave the
same figures. Figures through the SRAM macros rest on typical-only views
and are estimates.

| Target | Limit | Standard, 1.25 GHz | Standard, 1.125 GHz | Narrow, 1.25 GHz | Narrow, 1.125 GHz | State |
|---|---|---|---|---|---|---|
| Outline (locked goals) | at most 24,320 um2; narrow slice at most 137 um wide, aspect at most 1.3 | 162.00 x 150.12 um, 24,319 um2 | same | 136.89 x 177.66 um, 24,320 um2, aspect 1.298 | same | met |
| Power at the workload, TT (locked goal at 1.25 GHz) | at most 48.6 mW at 1.25 GHz | 41.44 mW | 37.73 mW | 41.02 mW | 37.36 mW | met |
| Func setup at SS | slack >= 0 | +23.0 ps | +109.2 ps | +31.1 ps | +117.3 ps | met |
| Shift and capture setup at SS | slack >= 0 | +424.4, +2,189.2 ps | same | +397.4, +2,226.8 ps | same | met |
| Hold in every mode at SS, TT, FF | slack >= 0 | +23.6, +13.7, +7.6 ps | same | +17.9, +10.5, +5.0 ps | same | met |
| Port skew of `clk_core` at SS | 40 ps at 1.25 GHz, 44.4 ps at 1.125 GHz | 27.7 ps | 27.7 ps | 31.0 ps | 31.0 ps | met |
| Clock slew at register pins | 60 ps | 35.4 ps | 35.4 ps | 34.3 ps | 34.3 ps | met |
| Static IR at the workload (sign-off) | 2.4% per rail | 1.84% (12.90 mV) | 1.67% (11.70 mV) | 1.87% (13.07 mV) | 1.69% (11.85 mV) | met |
| Static IR at 1.25 times the workload, both bump phases (own check) | 3% per rail | 2.21% (15.48 mV) | 2.00% (14.03 mV) | 2.21% (15.43 mV) | 2.00% (14.03 mV) | met |
| Static IR at shift activity, both bump phases (own check) | 3% per rail | 0.89% (6.20 mV) | 0.82% (5.72 mV) | 0.83% (5.78 mV) | 0.77% (5.37 mV) | met |
| SLVT share (own check) | at most 28% of instances | 5.2% | same | 2.7% | same | met |
| `underrun_blocks` at the grade's core period | 0 | 0 | 0 | 0 | 0 | met |
| Passing bus latency | at most 4 cycles | 2 | 2 | 2 | 2 | met |
| Scan chains | 32 in four groups, within 5%, lockups | 294 to 295 flops, 2 lockups | same | 294 to 295 flops, 2 lockups | same | met |
| Spare field (own check) | every site within 25 um of a free spare of each function; 1 to 1.5% | 23.3 um; 1.24% | same | 21.2 um; 1.34% | same | met |
| Pin sites (own count, ahead of every floorplan) | a free site for each pin on every edge and layer | north M5 838 for 576 | same | north M5 706 for 576 | same | met |
| Gated flops known after reset; bank gate proof; key residue (own checks) | all; all; 0 bits | 1,239; 196; 0 of 1,568 | same | 1,239; 196; 0 of 1,568 | same | met |
| Router violations, DRC, LVS | none | 0, 0, pass | same | 0, 0, pass | same | met |
| Coverage | 90% of lines and branches | 99.25%, 97.14% | same | 99.25%, 97.14% | same | met |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 95% | same | 93.3%, 95% | same | met |
| Gate-level bench, synthesized and final netlists | every run | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | met |
| Instances | about 49,000 | 45,303 synthesized; 53,217 placed | same | 45,303 synthesized; 52,752 placed | same | see note |

The GHASH digit is 16 bits; the hold cells, the spares and the gates bring
the placed count above the planned 49,000. Drop percentages are of 0.7 V at
TT; the own IR reports also give them against the slow corner's 0.63 V.

## Standard slice against narrow slice

| Figure (1.25 GHz unless stated) | Standard slice (repair-1250) | Narrow slice (repair-narrow-1250) |
|---|---|---|
| Outline | 162.00 x 150.12 um, aspect 1.08, 16 bumps | 136.89 x 177.66 um, aspect 1.298, 12 bumps centred |
| Channel to the next slice | 49.88 um | 22.34 um |
| Power at the workload; at 1.125 GHz | 41.44 mW; 37.73 mW | 41.02 mW; 37.36 mW |
| Sequential, combinational, clock network, macros | 8.14, 10.89, 3.74, 18.67 mW | 7.95, 10.66, 3.74, 18.67 mW |
| Func setup at SS, TT, FF | +23.0, +112.4, +157.6 ps | +31.1, +119.4, +158.3 ps |
| Func setup at 1.125 GHz, SS, TT, FF | +109.2, +198.6, +243.8 ps | +117.3, +205.6, +244.5 ps |
| Shift setup at SS, TT, FF | +424.4, +624.8, +737.9 ps | +397.4, +597.6, +701.7 ps |
| Capture setup at SS, TT, FF | +2,189.2, +2,235.7, +2,261.9 ps | +2,226.8, +2,261.2, +2,281.8 ps |
| Hold at SS, TT, FF (every mode) | +23.6, +13.7, +7.6 ps | +17.9, +10.5, +5.0 ps |
| Placed instances; hold cells | 53,217; 3,216 | 52,752; 2,071 and 128 scan input delay cells |
| Cell area; SLVT | 7,706.2 um2; 5.2% | 7,693.0 um2; 2.7% |
| Sign-off drop; own IR at 1.25 times; at shift | 12.90; 15.48; 6.20 mV | 13.07; 15.43; 5.78 mV |
| Chains; lockup latches | 294 to 295; 2 | 294 to 295; 2 |
| Wire length | 462,781 um | 466,295 um |
| Hand-off hold at FF, func and shift | +7.6, +2.3 ps | +4.0, +5.2 ps |
| Passing bus window across the channel, late (FF); early (SS, 1.25 GHz) | 90.9 ps; 198.3 ps | 74.3 ps; 330.0 ps |

## Worst paths

- Setup at 1.25 GHz, SS: bus inputs to their north registers on both
  slices, `pass_in[106]` at +23.0 ps on the standard slice and `pass_in[85]`
  at +31.1 ps on the narrow one. The flow's timer reads 70 bus inputs of
  the standard slice under +25 ps (worst +18.3 ps) and one of the narrow
  slice (+24.6 ps); no internal path comes near.
- Shift setup at SS: clock gate enables, from a core reset register on the
  standard slice (+424.4 ps) and from the frame builder on the narrow one
  (+397.4 ps).
- Hold at FF: scan hops, into the pack stage's CRC on the standard slice
  (+7.6 ps) and between word queue entries on the narrow one (+5.0 ps).

## Open items

- Hold margins under the flow's 5 ps aim: the narrow slice reads +5.0 ps at
  FF at sign-off and +4.0 ps in its hand-off reports (func and capture,
  `pass_out` bits), and the standard slice's hand-off shift report reads
  +2.3 ps on `scan_in[20]`, where sign-off reads +7.6 ps. The hand-off's
  resolved constraints time each clock's port budgets against one register
  clock pin, picked with both corners loaded, so the chip should time the
  ports with its own latencies.
- Mutant survivors, within the bars (runs/release_2_3.rst, Tests): the core
  reset of the new line-stop synchronizer stuck inactive, which differs
  only in the two cycles after a core reset while the sweep runs; bit 3 of
  the gearbox's end position, which nothing reads, an equivalent mutant
  that the sign-off proof did not decide; and the redundant compare of the
  key-stream queue's write pointer, as in release 2.2. No test at the ports
  can reach them.
- Release 2.3's bench tests leave some cases to reasoning: whether the
  framer had started the second frame of a counting trial cannot be seen at
  the ports (the test accepts either outcome and checks its packet number,
  a path seen only on the old RTL); the bound on frames counted in CNT_LINE
  in the streaming zeroize case is looser than the rule, since the cycle in
  which the core sees the reset is internal; 2 and 3 words to go are 4 of
  the 20 counting trials; and the SNAPSHOT check with the line held was
  never seen to fail on a bad input. The receiver now ends its lock on an
  all-zero word.
- The passing bus stimulus is one fixed sequence in every run and every
  gate-level start; a pair of bits crossed in one cycle only is caught about
  half the time, and a fault late in a run only by runs that reach it.
- The interface specification's figures for the latency of each EVENTS bit,
  the 8-cycle bound on `frm_ready` and the 40-cycle bound from a LOAD's
  acceptance to its write come from reading the RTL; no test measures them.
- With `clk_line` stopped through a line reset, the line side never stops,
  so frames whose end was in the line path stay uncounted until the line
  runs again, and are then counted as they leave.
- The event watcher of the older threshold tests can still give one index
  to two events within about 5 `clk_ahb` cycles; those tests' events come
  at least 6 cycles apart, and the back-to-back test uses a watcher that
  reads the index in the clear's data phase. The one-cycle-lag mutation of
  the threshold compare is still caught by only two rounds in each
  direction of the against-frame sweep.
- The bank-hold assertions hold from the first reset on, so the bench's
  reset runs from random starts drop them, and sign-off's mutant reader
  drops assertions; a widened gate enable is proved harmless by the gate
  enable proof instead.
- The four-state reset check covers the 1,239 gated flops with a
  synchronous reset; the other gated flops hold data without a reset.
- `make signoff` runs the RTL's own steps (gate enable proof, reset
  simulation of the RTL) once for each slice.
- The 157 line, AHB and test pins of the standard slice are drawn 1 nm
  longer than release 1.3's; pin order and centres are equal, and every pin
  of both slices is placed as in release 2.2.
- The three SPEF files of each hand-off are one extraction, because the kit
  has one set of RC rules.
- The SRAM views are typical-only, so every figure through the macros is an
  estimate, and the GDS holds the macros as empty cells.
- The spare flops cannot be used by a metal-only change with the clock tree
  kept (design review, S5).
- `make model` (the Murphi models, Debian package rumur) runs outside CI.

## Release notes

Release 2.3, since release 2.2:

- RTL: the preamble's CRC-8 byte reversed; a frame-end flag through the
  line path and TX FIFO, the line side's count of frame ends sent and its
  reset level brought back to the core, so CNT_SENT counts frames that left
  whole and CNT_LINE every frame a line reset cuts; no frame starts while
  the core sees a line reset, and frames started before it are cut; the
  core's line path is reset once the line domain has taken the reset.
- Bench and model: the CRC-8 byte as sent, three port-level tests in the
  kat and reset_line runs, CNT_SENT held to the frames received whole, and
  a passing bus check that fails on every wrong cycle with its own data on
  every bit. The known-answer frames and line streams are the new locked
  copies.
- Flow: a spare module also in each tile with 15% rows whose lattice point
  falls on a macro, which mends the narrow slice's field (21.2 um).
- Interface specification: the CRC-8 byte order, which frames a line reset
  cuts and that commands do not wait for the line, `frm_ready`, EVENTS
  latencies, read-after-write phases, CONFIG timing, the sweep length after
  a core reset, PENDING with CORE_READY, and recovery after an AHB reset.

Release 2.2 added the narrow slice, a derivative with its own settings,
sign-off configurations and hand-off views named `alcor_dstx_narrow`
(runs/release_2_2.rst). Release 2.1 gated the clocks of 71 register banks at 1.25 GHz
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
| 2.3 | 515c3dd | `make signoff` (both slices) |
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
