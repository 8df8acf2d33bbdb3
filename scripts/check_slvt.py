#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from own_check import Verdicts, read_def

MOST_SLVT = 0.28
CELL = re.compile(r"^\s*\\?(\w+)_ASAP7_75t_(L|SL|R|SRAM)\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def masters_of(path):
    if path.endswith((".def", ".def.gz")):
        design = read_def(path, sections=("COMPONENTS",))
        return [component.master for component in design.components.values()]
    text = open(path, errors="replace").read()
    return [f"{cell}_ASAP7_75t_{flavour}" for cell, flavour in CELL.findall(text)]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the instances of a netlist or DEF.")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--pending", default=None, help="list of open items (default: signoff/pending)")
    arguments = parser.parse_args()

    verdicts = Verdicts("slvt")
    if not Path(arguments.design).is_file():
        verdicts.item("inputs", False, f"no file {arguments.design}")
        return verdicts.finish(*([arguments.pending] if arguments.pending else []))

    # Taps, fill and decaps carry no logic, so they count on neither side. Macros are not kit cells.
    counts = Counter()
    for master in masters_of(arguments.design):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R|SRAM)", master)
        if match and not PHYSICAL.fullmatch(match[1]):
            counts[FLAVOURS[match[2]]] += 1
    total = sum(counts.values())

    if total == 0:
        verdicts.item("share", False, f"no kit cell found in {arguments.design}")
    else:
        share = counts["SLVT"] / total
        flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        verdicts.item("share", share <= MOST_SLVT,
                      f"{100 * share:.1f}% SLVT of {total} cell instances ({flavours}), at most {100 * MOST_SLVT:g}%")
    return verdicts.finish(*([arguments.pending] if arguments.pending else []))


if __name__ == "__main__":
    sys.exit(main())
