#!/usr/bin/env python3
import argparse
import csv
import os
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

from own_check import read_def, read_settings
from power_sources import LAYER, bumps, nearest_on_wires

# The requirements hold each rail to 3% at 1.25 times the peak functional power, and to 3% at the shift
# simulation's own activity. Sign-off's workload run is the peak load.
LIMIT_PCT = 3.0
FUNCTIONAL_SCALE = 1.25

# Sign-off's corner for power and drop is TT, at 0.7 V.
SUPPLY = 0.7

PHASES = ("signed_off", "swapped")


def fail(message):
    sys.exit(f"ir_check.py: {message}")


# SOURCES
# A slice sees the bumps as signed off, or with VDD and VSS swapped. Each bump feeds its own net at the point of
# that net's M9 strap nearest the bump centre, as the sign-off configuration does.
def write_sources(settings_path, def_path, out):
    settings = read_settings(settings_path)
    design = read_def(def_path, sections=("SPECIALNETS",))
    width, height = settings["die_width"], settings["die_height"]
    if abs(design.width - width) > 1e-3 or abs(design.height - height) > 1e-3:
        fail(f"{def_path} is {design.width} x {design.height} um, the settings {width} x {height} um")

    strap = {net: max((wire[1] for wire in design.special.get(net, []) if wire[0] == LAYER), default=0.0)
             for net in ("VDD", "VSS")}
    files = []
    for phase in PHASES:
        points = {"VDD": [], "VSS": []}
        for net, x, y in bumps(width, height):
            if phase == "swapped":
                net = "VSS" if net == "VDD" else "VDD"
            found = nearest_on_wires(design.special.get(net, []), x, y)
            if found is None or strap[net] <= 0:
                fail(f"{net} has no {LAYER} strap in {def_path}")
            points[net].append(found[1:])
        for net, volts in (("VDD", SUPPLY), ("VSS", 0.0)):
            path = out / f"{phase}.{net}.vsrc"
            path.write_text("".join(f"{x:.3f},{y:.3f},{strap[net]:.3f},{volts}\n" for x, y in points[net]))
            files.append((phase, net, path))
    return files


# FUNCTIONAL POWER
# Sign-off's power check runs the workload on the final netlist with extracted parasitics and writes each
# instance's power. The macros' own power is zero in the views that it reads, so each gets its macro_mw here.
def functional_power(report, config, out):
    macro_mw = tomllib.loads(Path(config).read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{config} has no [power] macro_mw")
    lines = []
    total = 0.0
    seen = set()
    with open(report) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if not rows.fieldnames or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            fail(f"{report} is not a power report with instance, cell and total_w columns")
        for number, row in enumerate(rows, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{report} line {number}: total_w is '{row['total_w']}'")
            if watts < 0 or watts != watts:
                fail(f"{report} line {number}: total_w is {watts}")
            if row["cell"] in macro_mw:
                watts += macro_mw[row["cell"]] * 1e-3
                seen.add(row["cell"])
            watts *= FUNCTIONAL_SCALE
            total += watts
            lines.append(f"{row['instance']}\t{watts:.6e}\n")
    if not lines or total <= 0:
        fail(f"{report} gives no power")
    if seen != set(macro_mw):
        fail(f"{report} has no instance of {', '.join(sorted(set(macro_mw) - seen))}")
    path = out / "functional.power"
    path.write_text("".join(lines))
    return path, total


# SHIFT POWER
# Cells take the activity of the shift simulation's dump. Buffers added after placement are not in that netlist,
# so they take the shift clocks' activity or the default. The macros count their functional figure in shift too,
# which overstates the drop, because the views that power analysis reads give them no power of their own.
def shift_power(vcd, config, db_netlist, out):
    with open(vcd, errors="replace") as stream:
        head = stream.read(4096)
    if "$timescale" not in head or "$scope" not in head:
        fail(f"{vcd} is not a VCD dump")
    macro_mw = tomllib.loads(Path(config).read_text()).get("power", {}).get("macro_mw", {})
    lines = []
    with open(db_netlist) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] in macro_mw:
                lines.append(f"{words[1].lstrip(chr(92))}\t{macro_mw[words[0]] * 1e-3:.6e}\n")
    if not lines:
        fail(f"{db_netlist} has no instance of {', '.join(macro_mw)}")
    path = out / "shift.power"
    path.write_text("".join(lines))
    return path


# ANALYSIS
def run(tool, db, activity, power, sources, out, liberty, vcd="", scope="", sdc="", spef=""):
    environment = dict(os.environ, IR_DB=db, IR_POWER=str(power), IR_OUT=str(out), IR_SUPPLY=str(SUPPLY),
                       IR_LIBERTY=" ".join(liberty), IR_VCD=vcd, IR_SCOPE=scope, IR_SDC=sdc, IR_SPEF=spef,
                       IR_SOURCES=" ".join(f"{activity}.{phase} {net} {path}" for phase, net, path in sources))
    log = out / f"{activity}.log"
    with open(log, "w") as sink:
        status = subprocess.run(shlex.split(tool), env=environment, stdout=sink, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the {activity} analysis failed (exit {status}), see {log}")
    annotated = {}
    for line in text.splitlines():
        words = line.split()
        if vcd and len(words) == 2 and words[0] in ("vcd", "unannotated") and words[1].isdigit():
            annotated[words[0]] = int(words[1])
        if line.startswith("IR_POWER"):
            print(f"{activity}: {line}")
            words = line.split()
            if words[1] == "given" and (int(words[4]) or int(words[6])):
                fail(f"the power file of the {activity} analysis does not match the layout, see {log}")
    if vcd:
        if not annotated.get("vcd"):
            fail(f"no pin took its activity from {vcd} under the scope {scope}, see {log}")
        share = annotated["vcd"] / (annotated["vcd"] + annotated.get("unannotated", 0)) * 100
        print(f"{activity}: {share:.1f}% of pins take their activity from the dump")
    return log


def worst_drop(path, net):
    if not path.is_file():
        fail(f"{path} was not written")
    worst = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
    if worst is None:
        fail(f"{path} holds no instance pin")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times the workload and at the shift activity.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF with the power grid")
    parser.add_argument("--db", required=True, help="final database of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv of the same layout")
    parser.add_argument("--config", default="signoff/alcor_dstx.toml")
    parser.add_argument("--vcd", required=True, help="dump of the scan shift simulation")
    parser.add_argument("--scope", default="scan_sim_tb/dut")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="TT views, macros' last")
    parser.add_argument("--tool", required=True, help="command that runs scripts/ir_check.tcl in the layout tool")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for name in [arguments.def_path, arguments.db, arguments.netlist, arguments.power, arguments.config, arguments.vcd,
                 arguments.sdc, arguments.spef] + arguments.liberty:
        if not Path(name).is_file():
            fail(f"input {name} is missing")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    sources = write_sources(arguments.settings, arguments.def_path, out)
    functional, total = functional_power(arguments.power, arguments.config, out)
    print(f"functional: {total * 1e3:.2f} mW, {FUNCTIONAL_SCALE} times sign-off's workload power")
    shift = shift_power(arguments.vcd, arguments.config, arguments.netlist, out)

    run(arguments.tool, arguments.db, "functional", functional, sources, out, arguments.liberty)
    run(arguments.tool, arguments.db, "shift", shift, sources, out, arguments.liberty, vcd=str(Path(arguments.vcd).resolve()),
        scope=arguments.scope, sdc=arguments.sdc, spef=arguments.spef)

    # REPORT
    rows = []
    for activity in ("functional", "shift"):
        for phase, net, _ in sources:
            drop, instance, x, y = worst_drop(out / f"{activity}.{phase}.{net}.csv", net)
            rows.append((activity, phase, net, drop * 1e3, drop / SUPPLY * 100, instance, x, y))
    lines = [f"{'activity':<11} {'bumps':<11} {'net':<4} {'drop mV':>8} {'drop %':>7}  worst instance",
             "-" * 100]
    failed = 0
    for activity, phase, net, millivolts, percent, instance, x, y in rows:
        verdict = "ok" if percent <= LIMIT_PCT else "OVER"
        failed += verdict != "ok"
        lines.append(f"{activity:<11} {phase:<11} {net:<4} {millivolts:8.2f} {percent:7.3f}  "
                     f"{instance} ({x:.2f}, {y:.2f}) {verdict}")
    lines.append(f"limit {LIMIT_PCT}% of {SUPPLY} V per rail ({LIMIT_PCT * SUPPLY * 10:.1f} mV)")
    report = "\n".join(lines) + "\n"
    (out / "ir_check.rpt").write_text(report)
    print(report, end="")
    if failed:
        print(f"ir_check.py: FAIL, {failed} of {len(rows)} over the limit")
        return 1
    print(f"ir_check.py: PASS, {len(rows)} of {len(rows)} within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
