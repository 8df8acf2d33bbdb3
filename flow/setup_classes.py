#!/usr/bin/env python3
"""Sorts the setup endpoints that flow/setup_classes.tcl wrote into the plan's classes of path, and prints a table
of the endpoints under 0 and under the report's limit in each class, with the worst slack and its endpoint."""
import argparse
import collections
import sys

# Classes in the plan's order. The first rule that matches a path names its class: the crossings by their clocks,
# then ports, then the unit of the endpoint or startpoint.
CLASSES = [
    ("crossing", "crossings' launch registers (paths between clocks)"),
    ("pass_in", "passing bus inputs (pass_in to the north registers)"),
    ("frame_in", "frame inputs (frm_* to the first register)"),
    ("output", "outputs (pass_out, frm_ready, scan_out, ahb, tx)"),
    ("ahb_in", "AHB inputs"),
    ("counters", "counters"),
    ("ghash", "GHASH digit step"),
    ("rs", "RS remainder"),
    ("rate_loop", "rate loop"),
    ("table_key", "table read into the key schedule"),
    ("aes", "AES round"),
    ("other", "other register to register"),
]
NAMES = dict(CLASSES)


def unit(name):
    return name.split(".")[0] if "." in name else ""


def classify(endpoint, start, launch, capture):
    end_inst = endpoint.rsplit("/", 1)[0] if "/" in endpoint else ""
    if launch != capture and launch != "-" and capture != "-":
        return "crossing"
    if start.startswith("pass_in"):
        return "pass_in"
    if start.startswith("frm_"):
        return "frame_in"
    if not end_inst:
        return "output"
    if start.startswith(("ahb_", "rst_ahb_n")):
        return "ahb_in"
    names = (end_inst, start)
    if any(unit(n) == "u_counters" for n in names):
        return "counters"
    if any(unit(n) == "u_ghash" for n in names):
        return "ghash"
    if any(n.startswith("u_line_path.u_rs_enc") for n in names):
        return "rs"
    if any(n.startswith("u_line_path.u_rate_loop") for n in names):
        return "rate_loop"
    if unit(start) == "u_assoc_table" and unit(end_inst) in ("u_aes", "u_framer", "u_key_load"):
        return "table_key"
    if unit(end_inst) == "u_aes" or unit(start) == "u_aes":
        return "aes"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="endpoints written by flow/setup_classes.tcl")
    parser.add_argument("--limit", type=float, default=25.0, help="upper bound of the report, in ps")
    arguments = parser.parse_args()
    rows = collections.defaultdict(list)
    with open(arguments.report) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["endpoint", "slack_ps", "startpoint", "launch", "capture", "data_ps"]:
            sys.exit(f"setup_classes.py: {arguments.report} has an unknown header")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                sys.exit(f"setup_classes.py: {arguments.report}:{number}: unread line")
            endpoint, slack, start, launch, capture, _ = words
            rows[classify(endpoint, start, launch, capture)].append((float(slack), endpoint, start))
    print(f"{'class':<58} {'< 0':>5} {'< ' + format(arguments.limit, 'g'):>6} {'worst ps':>9}  worst endpoint (startpoint)")
    for key, name in CLASSES:
        found = sorted(rows.get(key, []))
        negative = sum(1 for slack, _, _ in found if slack < 0)
        if found:
            slack, endpoint, start = found[0]
            print(f"{name:<58} {negative:>5} {len(found):>6} {slack:>9.1f}  {endpoint} ({start})")
        else:
            print(f"{name:<58} {0:>5} {0:>6} {'-':>9}")
    total = sum(len(v) for v in rows.values())
    negative = sum(1 for v in rows.values() for slack, _, _ in v if slack < 0)
    print(f"{'all':<58} {negative:>5} {total:>6}")


if __name__ == "__main__":
    main()
