#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Entries of the NETS section by name, each a list of lines, and the section's bounds."""
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit("splice_routes.py: no NETS section")
    entries = {}
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        match = ENTRY.match(line)
        if match and name is None:
            name = match.group(1)
            entries[name] = [index, index]
        elif name is None:
            sys.exit(f"splice_routes.py: line {index + 1} lies outside a net: {line.strip()}")
        entries[name][1] = index
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"splice_routes.py: net {name} has no end")
    return entries


def pins(text):
    """The connections of an entry, ahead of its wiring."""
    joined = " ".join(text)
    return joined.split("+ ROUTED")[0].replace(";", " ").split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the layout, with the listed nets unrouted")
    parser.add_argument("routed", help="DEF of the held-route session")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    parser.add_argument("--extended", help="file of listed nets that keep their wires and gain branches")
    args = parser.parse_args()

    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        sys.exit("splice_routes.py: no nets listed")
    extended = set()
    if args.extended:
        with open(args.extended) as stream:
            extended = {line.strip() for line in stream if line.strip()}
        if not extended <= set(names):
            sys.exit("splice_routes.py: an extended net is not listed")
    with open(args.layout) as stream:
        layout = stream.read().split("\n")
    with open(args.routed) as stream:
        routed = stream.read().split("\n")

    # The two files must describe one design on one grid.
    for key in ("UNITS DISTANCE", "DIEAREA"):
        mine = [line for line in layout[:40] if line.startswith(key)]
        theirs = [line for line in routed[:40] if line.startswith(key)]
        if not mine or mine != theirs:
            sys.exit(f"splice_routes.py: {key} differs or is missing")

    layout_entries = net_entries(layout)
    routed_entries = net_entries(routed)
    replacement = {}
    for name in names:
        if name not in layout_entries or name not in routed_entries:
            sys.exit(f"splice_routes.py: net {name} is missing from a file")
        first, last = routed_entries[name]
        text = routed[first:last + 1]
        if not any("+ ROUTED" in line for line in text):
            sys.exit(f"splice_routes.py: net {name} has no wiring in {args.routed}")
        old_first, old_last = layout_entries[name]
        old = layout[old_first:old_last + 1]
        if any("+ ROUTED" in line for line in old) != (name in extended):
            sys.exit(f"splice_routes.py: net {name} is routed in {args.layout} only if extended")
        if pins(old) != pins(text):
            sys.exit(f"splice_routes.py: net {name} connects other pins in {args.routed}")
        replacement[old_first] = (old_last, text)

    out = []
    index = 0
    while index < len(layout):
        if index in replacement:
            last, text = replacement[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(layout[index])
            index += 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"splice_routes.py: {len(replacement)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
