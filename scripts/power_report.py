#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
CLASSES = ("macros", "flops and latches", "clock gates", "clock tree", "hold and delay cells", "other logic")
FLOPS = ("SDF*", "DFF*", "DHL*", "DLL*")


def cell_class(cell, drives_clock, macros):
    if cell in macros:
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if any(fnmatch.fnmatch(cell, pattern) for pattern in FLOPS):
        return "flops and latches"
    if cell.startswith("HB"):
        return "hold and delay cells"
    if drives_clock:
        return "clock tree"
    return "other logic"


def read_groups(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS + ("Total",) and len(fields) >= 5:
            groups[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
    missing = [name for name in GROUPS + ("Total",) if name not in groups]
    if missing:
        sys.exit(f"power report: no {', '.join(missing)} row in {path}")
    return groups


def read_annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\w[\w ]*?)\s+(\d+)\s*$", line)
        if match:
            counts[match[1]] = int(match[2])
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"power report: no pin counts in {path}")
    return total - counts.get("unannotated", 0), total


def read_instances(path, macros):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            watts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            rows[name] = (row["cell"], cell_class(row["cell"], row["clock"] == "1", macros), watts)
    return rows


def read_reference(path, classes_by_name, macros):
    totals = {name: [0, 0.0] for name in CLASSES}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cell = row["cell"]
            if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                continue
            name = row["instance"].replace("\\", "")
            kind = classes_by_name.get(name) or cell_class(cell, False, macros)
            totals[kind][0] += 1
            totals[kind][1] += float(row["total_w"]) * 1e3
    return totals


def main():
    parser = argparse.ArgumentParser(description="Write the flow's power estimate of one stage.")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--groups", required=True, help="the timer's power report by group")
    parser.add_argument("--instances", required=True, help="power of every instance, with its clock flag")
    parser.add_argument("--annotation", required=True, help="the timer's count of pins by source of activity")
    parser.add_argument("--config", required=True, help="sign-off configuration with the macro figures")
    parser.add_argument("--duration-ps", type=int, required=True, help="simulated time over which activity was counted")
    parser.add_argument("--reference", help="per-instance power of a sign-off run on the same layout")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins annotated, in percent")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    config = tomllib.loads(Path(arguments.config).read_text())
    macro_mw = config["power"]["macro_mw"]
    groups = read_groups(arguments.groups)
    rows = read_instances(arguments.instances, macro_mw)
    annotated, pins = read_annotation(arguments.annotation)
    share = 100.0 * annotated / pins

    # CLASSES
    classes = {name: [0, [0.0] * 4] for name in CLASSES}
    for cell, kind, watts in rows.values():
        entry = classes[kind]
        entry[0] += 1
        entry[1] = [total + value * 1e3 for total, value in zip(entry[1], watts)]

    # MACRO FIGURES
    # The macros' views carry no power, so each counts at its grade's figure, as internal power.
    fixed = 0.0
    for cell, kind, watts in rows.values():
        if kind == "macros":
            fixed += macro_mw[cell]
    classes["macros"][1][0] += fixed
    classes["macros"][1][3] += fixed
    groups["Macro"][0] += fixed
    groups["Macro"][3] += fixed
    groups["Total"][0] += fixed
    groups["Total"][3] += fixed

    lines = []
    add = lines.append
    add(f"Power estimate of stage {arguments.stage}, functional mode at TT, workload activity over "
        f"{arguments.duration_ps / 1e6:.2f} us")
    add("")
    add(f"total {groups['Total'][3]:.2f} mW")
    add(f"annotated {share:.1f}% of {pins} pins (at least {arguments.min_annotated:g}%)")
    add("")
    add(f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}   (mW)")
    for name, label in zip(GROUPS + ("Total",), ("sequential", "combinational", "clock network", "macros", "total")):
        internal, switching, leakage, total = groups[name]
        add(f"{label:<16}{internal:10.3f}{switching:11.3f}{leakage:10.3f}{total:10.3f}")
    add("")
    reference = read_reference(arguments.reference, {name: row[1] for name, row in rows.items()}, macro_mw) \
        if arguments.reference else None
    head = f"{'class':<22}{'instances':>10}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}"
    if reference:
        head += f"{'sign-off':>10}{'instances':>10}"
    add(head + "   (mW)")
    for name in CLASSES:
        count, (internal, switching, leakage, total) = classes[name]
        line = f"{name:<22}{count:10d}{internal:10.3f}{switching:11.3f}{leakage:10.3f}{total:10.3f}"
        if reference:
            reference_count, reference_total = reference[name]
            if name == "macros":
                reference_total += fixed
            line += f"{reference_total:10.3f}{reference_count:10d}"
        add(line)
    count = sum(entry[0] for entry in classes.values())
    line = f"{'all':<22}{count:10d}{'':41}{groups['Total'][3]:10.3f}"
    if reference:
        reference_total = sum(entry[1] for entry in reference.values()) + fixed
        line += f"{reference_total:10.3f}{sum(entry[0] for entry in reference.values()):10d}"
    add(line)
    add("")
    add("Macros count at " + ", ".join(f"{value} mW per {name}" for name, value in sorted(macro_mw.items())) +
        f" ({fixed:.3f} mW).")

    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    if share < arguments.min_annotated:
        print(f"power estimate: only {share:.1f}% of pins annotated, see {arguments.annotation}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
