#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

FILL_MASTERS = re.compile(r"^FILLER")
DOMAINS = {"clk_ahb": "ahb", "clk_line": "line"}


# CHANGE LIST
# The logic copy lists each added cell with its master, its kind (flop, logic or tie) and, for a flop, the clock net
# that it has in the new netlist and a register of the start on the same clock. Flops on clk_ahb and clk_line take
# that domain, flops on a group net of clk_core the core domain, and others the domain of that register.
def database_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) if name else name


def list_cells(arguments):
    with open(arguments.change) as stream:
        change = json.load(stream)
    nets_key = "nets_touched" if "nets_touched" in change else "nets"
    for key in ("added", "removed", nets_key):
        if key not in change:
            sys.exit(f"change records: {arguments.change} has no '{key}' list")
    clocks = defaultdict(int)
    for cell in change["added"]:
        for key in ("name", "master", "kind"):
            if not cell.get(key):
                sys.exit(f"change records: an added cell has no {key}: {cell}")
        if cell["kind"] not in ("flop", "logic", "tie"):
            sys.exit(f"change records: {cell['name']} is of kind {cell['kind']}")
        kind = "flop" if cell["kind"] == "flop" else "logic"
        domain = peer = "-"
        if kind == "flop":
            clock = cell.get("clock") or ""
            peer = database_name(cell.get("clock_peer") or "") or "-"
            domain = cell.get("domain") or DOMAINS.get(clock, "core" if clock.startswith("clk_core") else "peer")
            if domain == "peer" and peer == "-":
                sys.exit(f"change records: flop {cell['name']} on clock '{clock}' has no register to take its "
                         f"domain from")
            clocks[(clock, domain)] += 1
        print(f"added\t{database_name(cell['name'])}\t{cell['master']}\t{kind}\t{domain}\t{peer}")
    for entry in change["removed"]:
        name = entry["name"] if isinstance(entry, dict) else entry
        print(f"removed\t{database_name(name)}\t-\t-\t-\t-")
    for name in change[nets_key]:
        print(f"net\t{name}\t-\t-\t-\t-")
    for (clock, domain), count in sorted(clocks.items()):
        taken = "from the register on the same clock" if domain == "peer" else f"as {domain}"
        print(f"change records: {count} flops on clock {clock or 'none'} take their domain {taken}", file=sys.stderr)


# DEF SECTIONS
# Each component with master, place and orientation, and each net with its pins and the set of its routing
# statements, so that an unchanged wire compares equal whatever order it is written in.
def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                components[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
            else:
                head, _, routing = text.partition(" + ROUTED ")
                name = head.split()[1]
                pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(" + ")[0]))
                wires = frozenset(part.strip(" ;") for part in re.split(r"\s+NEW\s+", routing)) if routing else frozenset()
                nets[name] = (pins, wires)
    return components, nets


def compare(arguments):
    start_cells, start_nets = read_def(arguments.start)
    cells, nets = read_def(arguments.result)

    added = sorted(name for name in cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in cells)
    fillers_removed = [name for name in removed if FILL_MASTERS.match(start_cells[name][0])]
    fillers_added = [name for name in added if FILL_MASTERS.match(cells[name][0])]
    removed = [name for name in removed if not FILL_MASTERS.match(start_cells[name][0])]
    added = [name for name in added if not FILL_MASTERS.match(cells[name][0])]
    kept = [name for name in cells if name in start_cells]
    resized = sorted(name for name in kept if cells[name][0] != start_cells[name][0])
    # Fill closes a gap with a filler named by its row and site, so a narrower filler can take the name of one
    # that was removed.
    fillers_resized = [name for name in resized if FILL_MASTERS.match(cells[name][0])]
    resized = [name for name in resized if not FILL_MASTERS.match(cells[name][0])]
    moved = sorted(name for name in kept if cells[name][1] != start_cells[name][1])

    nets_added = sorted(name for name in nets if name not in start_nets)
    nets_removed = sorted(name for name in start_nets if name not in nets)
    common = [name for name in nets if name in start_nets]
    repinned = sorted(name for name in common if nets[name][0] != start_nets[name][0])
    rerouted = sorted(name for name in common if nets[name][1] != start_nets[name][1])

    figures = [
        ("cells_added", added), ("cells_removed", removed), ("cells_resized", resized), ("cells_moved", moved),
        ("fillers_removed", fillers_removed), ("fillers_added", fillers_added), ("fillers_resized", fillers_resized),
        ("nets_added", nets_added),
        ("nets_removed", nets_removed), ("nets_repinned", repinned), ("nets_rerouted", rerouted),
    ]
    for key, names in figures:
        print(f"{key} {len(names)}")
    if arguments.lists:
        with open(arguments.lists, "w") as stream:
            for key, names in figures:
                for name in names:
                    stream.write(f"{key}\t{name}\n")
    if arguments.changed_nets:
        with open(arguments.changed_nets, "w") as stream:
            for name in sorted(set(repinned) | set(nets_added)):
                stream.write(name + "\n")


def main():
    parser = argparse.ArgumentParser(description="Read the change list, or compare a changed layout with its start.")
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="added and removed cells and touched nets of a change list, as TSV")
    cells.add_argument("change", help="change list (JSON)")
    figures = commands.add_parser("compare", help="cells and nets that differ between two DEFs")
    figures.add_argument("start", help="DEF of the start")
    figures.add_argument("result", help="DEF of the result")
    figures.add_argument("--lists", help="file for the names behind each figure")
    figures.add_argument("--changed-nets", help="file for the nets whose pins differ, new nets included")
    arguments = parser.parse_args()
    if arguments.command == "cells":
        list_cells(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
