#!/usr/bin/env python3
"""Proves that no register behind a bank clock gate can change while its gate is closed.

The RTL is read flat by Yosys, every process becomes a register whose D input is its whole next state (hold path
included), and the kit's clock gates and memories stay black boxes. For each register clocked by a clock gate's
output, the check adds (D == Q) | ENA and proves it true for every value of the inputs and of every register:
where D differs from Q, the register would take a new value on this edge, so its gate must be open. An enable
that leaves out a load, the reset, zeroize or a clear fails here with a counterexample. The shift-group gates,
which are not bank gates, and the frame buffer's capture gates, each its register's only load condition, are left
out by name, each with a reason.
"""

import argparse
import json
import os
import re
import subprocess
import sys

CELL = re.compile(r"^\s*cell (\S+) (\S+)$")
CONNECT = re.compile(r"^\s*connect \\(\w+) (.+)$")
PARAMETER = re.compile(r"^\s*parameter \\(\w+) (.+)$")
REGISTER_TYPES = ("$dff", "$dffe", "$sdff", "$sdffe", "$adff", "$dffsr", "$aldff", "$dlatch")


def black_boxes(path, cells):
    with open(path, "w") as stream:
        for name, ports in cells.items():
            stream.write(f"(* blackbox *) module {name} ({', '.join(ports)}); endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design description (design.json)")
    parser.add_argument("--exclude", action="append", default=[], metavar="PATTERN=REASON",
                        help="gate instances (regular expression) that are not bank gates, with the reason")
    parser.add_argument("--min-gates", type=int, default=1, help="fewest bank gates that must be found")
    parser.add_argument("--out", required=True, help="folder for the Yosys scripts, logs and report")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    design = json.load(open(args.design))
    os.makedirs(args.out, exist_ok=True)
    excluded = []
    for item in args.exclude:
        pattern, _, reason = item.partition("=")
        if not reason:
            sys.exit(f"gate enables: --exclude {item} gives no reason")
        excluded.append((re.compile(pattern), reason))

    # The kit cells that the RTL instantiates, and the memories, read as black boxes.
    cells = {}
    for name in design["files"]:
        text = open(name).read()
        for cell in re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+)\s", text, re.M):
            cells[cell] = ["input CLK", "input ENA", "input SE", "output GCLK"]
    for macro, width in (("fakeram_256x128", 128), ("fakeram7_256x34", 34)):
        cells[macro] = ["input clk", "input ce_in", "input we_in", "input [7:0] addr_in", f"input [{width - 1}:0] wd_in",
                        f"output [{width - 1}:0] rd_out"]
    boxes = os.path.join(args.out, "boxes.v")
    black_boxes(boxes, cells)

    flat = os.path.join(args.out, "flat.il")
    script = os.path.join(args.out, "read.ys")
    with open(script, "w") as stream:
        stream.write(f"read_verilog -sv -lib {boxes}\n")
        stream.write(f"read_slang --top {design['top']} --ignore-assertions --ignore-timing --no-implicit-memories "
                     f"{' '.join(design['files'])}\n")
        stream.write(f"hierarchy -top {design['top']}\n")
        stream.write("proc\nflatten\nmemory\nopt_expr -mux_undef\nopt_clean\n")
        stream.write(f"write_rtlil {flat}\n")
    run = subprocess.run([args.yosys, "-q", "-l", os.path.join(args.out, "read.log"), "-s", script],
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"gate enables: reading the RTL failed, see {args.out}/read.log\n{run.stderr[-2000:]}")

    # Registers and gates of the flat module.
    lines = open(flat).read().split("\n")
    registers = []
    gates = {}
    current = None
    for line in lines:
        match = CELL.match(line)
        if match:
            current = {"type": match.group(1), "name": match.group(2), "pins": {}, "params": {}}
            continue
        if current is None:
            continue
        match = CONNECT.match(line)
        if match:
            current["pins"][match.group(1)] = match.group(2).strip()
            continue
        match = PARAMETER.match(line)
        if match:
            current["params"][match.group(1)] = match.group(2).strip()
            continue
        if line.strip() == "end":
            if current["type"] in REGISTER_TYPES:
                registers.append(current)
            elif current["type"].lstrip("\\") in cells and "GCLK" in current["pins"]:
                gates[current["pins"]["GCLK"]] = current
            current = None
    if not registers or not gates:
        sys.exit(f"gate enables: {len(registers)} registers and {len(gates)} clock gates read from {flat}")

    checks = []
    skipped = {}
    for register in registers:
        gate = gates.get(register["pins"].get("CLK"))
        if gate is None:
            continue
        name = gate["name"].lstrip("\\")
        reason = next((why for pattern, why in excluded if pattern.search(name)), None)
        if reason is not None:
            skipped.setdefault(name, reason)
            continue
        if register["type"] != "$dff":
            sys.exit(f"gate enables: {register['name']} behind {name} is a {register['type']}, not a plain register")
        checks.append((register, gate))
    bank_gates = sorted({gate["name"].lstrip("\\") for _register, gate in checks})
    if len(bank_gates) < args.min_gates:
        sys.exit(f"gate enables: {len(bank_gates)} bank gates found, fewer than the floor of {args.min_gates}")

    # (D == Q) | ENA for each register, proved one at a time on the logic that drives it.
    added = []
    proofs = []
    for index, (register, gate) in enumerate(checks):
        width = register["params"]["WIDTH"]
        same = f"\\gate_check_{index}_same"
        good = f"\\gate_check_{index}_ok"
        added += [f"  wire width 1 {same}", f"  wire width 1 {good}",
                  f"  cell $eq $gate_check_{index}_eq",
                  "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {width}",
                  "    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {register['pins']['D']}", f"    connect \\B {register['pins']['Q']}",
                  f"    connect \\Y {same}", "  end",
                  f"  cell $or $gate_check_{index}_or",
                  "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                  "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {same}", f"    connect \\B {gate['pins']['ENA']}",
                  f"    connect \\Y {good}", "  end"]
        proofs.append((index, register["pins"]["Q"], gate["name"].lstrip("\\")))
    # The registers and black boxes leave the copy, so that every register output and every box output is a free
    # input of the proof, and each register's D input stays as the logic that drives it.
    kept = []
    inside_box = False
    for line in lines:
        match = CELL.match(line)
        if match and (match.group(1).lstrip("\\") in cells or match.group(1) in REGISTER_TYPES):
            inside_box = True
        if not inside_box:
            kept.append(line)
        elif line.strip() == "end":
            inside_box = False
    end = max(i for i, line in enumerate(kept) if line.strip() == "end")
    checked = os.path.join(args.out, "checked.il")
    with open(checked, "w") as stream:
        stream.write("\n".join(kept[:end] + added + kept[end:]))

    prove = os.path.join(args.out, "prove.ys")
    with open(prove, "w") as stream:
        stream.write(f"read_rtlil {checked}\n")
        for index, _q, _gate in proofs:
            stream.write(f"log GATE CHECK {index}\n")
            stream.write(f"sat -prove gate_check_{index}_ok 1 -show-inputs w:gate_check_{index}_ok %ci*\n")
    log = os.path.join(args.out, "prove.log")
    run = subprocess.run([args.yosys, "-q", "-l", log, "-s", prove], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"gate enables: the proofs did not run, see {log}\n{run.stderr[-2000:]}")

    verdicts = {}
    index = None
    for line in open(log):
        match = re.match(r"GATE CHECK (\d+)", line.strip())
        if match:
            index = int(match.group(1))
        elif index is not None and "SAT proof finished" in line:
            verdicts[index] = "SUCCESS" in line
    failed = []
    report = os.path.join(args.out, "gate_enables.rpt")
    with open(report, "w") as stream:
        for gate, reason in sorted(skipped.items()):
            stream.write(f"not a bank gate\t{gate}\t{reason}\n")
        for index, q, gate in proofs:
            verdict = verdicts.get(index)
            word = "proved" if verdict else ("FAILED" if verdict is False else "UNDECIDED")
            if not verdict:
                failed.append((word, q, gate))
            stream.write(f"{word}\t{gate}\t{q}\n")
        stream.write(f"{len(bank_gates)} bank gates, {len(proofs)} registers, {len(failed)} not proved\n")
    for word, q, gate in failed[:20]:
        print(f"gate enables: {word}: {q} can change while {gate} is closed")
    print(f"gate enables: {len(bank_gates)} bank gates, {len(proofs)} registers behind them, "
          f"{len(proofs) - len(failed)} proved, {len(failed)} not ({report})")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
