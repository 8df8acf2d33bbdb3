#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

LISTED = 8                  # items printed for each fault
WORST = 20                  # paths and instances that each report must list
RAILS = ("VDD", "VSS")
PHASES = ("signed_off", "swapped")
NUMBER = r"-?\d+(?:\.\d+)?"


class Fault(Exception):
    pass


def listed(items):
    items = list(items)
    more = f" and {len(items) - LISTED} more" if len(items) > LISTED else ""
    return ", ".join(str(item) for item in items[:LISTED]) + more


# TIMING MODEL ARCS
# Each arc is known by its pin, related pin, type, sense, whether it holds the early times (sdf_cond) and its tables.
def read_arcs(path):
    arcs = Counter()
    pin, arc, depth, arc_depth = None, None, 0, None
    cell = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if depth == 1 and text.startswith("cell"):
                cell = True
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if cell and match and arc is None:
                pin = match[1]
            elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", text):
                arc, arc_depth = {"pin": pin, "tables": []}, depth
            elif arc is not None:
                attribute = re.match(r"(related_pin|timing_type|timing_sense|sdf_cond)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                table = re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", text)
                if attribute:
                    arc[attribute[1]] = attribute[2]
                elif table and depth == arc_depth + 1:
                    arc["tables"].append(table[1])
            depth += text.count("{") - text.count("}")
            if arc is not None and depth <= arc_depth:
                arcs[(arc["pin"], arc.get("related_pin", ""), arc.get("timing_type", "combinational"),
                      arc.get("timing_sense", ""), "early" if "sdf_cond" in arc else "late",
                      " ".join(sorted(arc["tables"])))] += 1
                arc = None
            if depth < 0:
                raise Fault(f"{path.name} closes more groups than it opens")
    if depth != 0:
        raise Fault(f"{path.name} leaves {depth} groups open")
    return arcs


def check_arcs(folder, top, mode, corners):
    files = [folder / f"{top}_{mode}_{corner}.lib" for corner in corners]
    arcs = {path.name: read_arcs(path) for path in files}
    faults = []
    every = set().union(*arcs.values())
    for name, found in arcs.items():
        if not found:
            faults.append(f"{name} holds no timing arc")
            continue
        missing = sorted(arc for arc in every if found[arc] < max(other[arc] for other in arcs.values()))
        if missing:
            faults.append(f"{name} lacks {len(missing)} arcs that another corner has: "
                          + listed(f"{arc[0]} from {arc[1]} {arc[2]} {arc[4]}" for arc in missing))
    return faults, sum(next(iter(arcs.values())).values())


# HOLD REPORTS
def read_hold(path, scene):
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise Fault(f"{path.name} has {len(lines)} lines")
    summary = re.fullmatch(rf"summary\s+(\S+)\s+hold_wns\s+({NUMBER})\s+ps\s+hold_tns\s+({NUMBER})\s+ps\s+"
                           rf"violations\s+(\d+)", lines[1].strip())
    if summary is None:
        raise Fault(f"{path.name} line 2 is no summary: '{lines[1]}'")
    if summary[1] != scene:
        raise Fault(f"{path.name} sums up {summary[1]}, not {scene}")
    listed_paths = re.fullmatch(r"worst (\d+) paths, one for each endpoint", lines[2].strip())
    if listed_paths is None:
        raise Fault(f"{path.name} line 3 does not give the number of paths: '{lines[2]}'")
    wns, tns, violations, promised = float(summary[2]), float(summary[3]), int(summary[4]), int(listed_paths[1])

    # The endpoint line names an instance, so the pin is taken from the last step before the data arrival.
    paths, current, last = [], None, ""
    for number, line in enumerate(lines[3:], 4):
        if line.startswith("Startpoint:"):
            current = {"line": number, "endpoint": None, "type": None, "slack": None}
            paths.append(current)
        elif current is None:
            if line.strip():
                raise Fault(f"{path.name} line {number} stands before the first path: '{line}'")
        elif line.strip().endswith("data arrival time") and current["endpoint"] is None:
            step = re.search(r" [\^v] (\S+)", last)
            current["endpoint"] = step[1] if step else None
        elif line.startswith("Path Type:"):
            current["type"] = line.split()[2]
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            current["slack"] = float(line.split()[0])
        last = line

    faults = []
    broken = [str(found["line"]) for found in paths if None in (found["endpoint"], found["type"], found["slack"])]
    if broken:
        faults.append(f"{path.name}: paths without an endpoint, type or slack at lines {listed(broken)}")
    if any(found["type"] not in (None, "min") for found in paths):
        faults.append(f"{path.name}: paths that are not hold (min) paths")
    if len(paths) != promised or promised != WORST:
        faults.append(f"{path.name}: {len(paths)} paths, the report promises {promised} and must list {WORST}")
    endpoints = Counter(found["endpoint"] for found in paths)
    repeated = [name for name, count in endpoints.items() if count > 1]
    if repeated:
        faults.append(f"{path.name}: endpoints listed twice: {listed(repeated)}")
    slacks = [found["slack"] for found in paths if found["slack"] is not None]
    if slacks and abs(slacks[0] - wns) > 0.05:
        faults.append(f"{path.name}: the first path has {slacks[0]} ps, the summary's WNS is {wns} ps")
    if slacks != sorted(slacks):
        faults.append(f"{path.name}: the paths are not ordered by slack")
    negative = [slack for slack in slacks if slack < 0]
    if (violations == 0) != (wns >= 0) or (violations == 0) != (tns == 0) \
            or len(negative) > violations or (violations and len(negative) < min(violations, len(slacks))):
        faults.append(f"{path.name}: WNS {wns} ps, TNS {tns} ps and {violations} violations disagree with each "
                      f"other or with the {len(negative)} failing paths listed")
    if negative and tns > sum(negative) + 0.05 * len(negative):
        faults.append(f"{path.name}: TNS {tns} ps is above the sum of the failing paths listed "
                      f"({sum(negative):.1f} ps)")
    return faults, lines[1].strip(), wns, tns, violations


# IR REPORTS
def read_png(path):
    data = path.read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise Fault(f"{path.name} is no PNG")
    chunks, at = {}, 8
    while at < len(data):
        if at + 8 > len(data):
            raise Fault(f"{path.name} ends inside a chunk header")
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        body = data[at + 4:at + 8 + length]
        stored = data[at + 8 + length:at + 12 + length]
        if len(body) != length + 4 or len(stored) != 4 or zlib.crc32(body) != struct.unpack(">I", stored)[0]:
            raise Fault(f"{path.name}: chunk {kind.decode(errors='replace')} is cut short or fails its CRC")
        chunks.setdefault(kind, b"")
        chunks[kind] += body[4:]
        at += 12 + length
        if kind == b"IEND":
            break
    if b"IHDR" not in chunks or b"IDAT" not in chunks or b"IEND" not in chunks:
        lacking = [kind.decode() for kind in (b"IHDR", b"IDAT", b"IEND") if kind not in chunks]
        raise Fault(f"{path.name} lacks {', '.join(lacking)}")
    width, height, bits, kind = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    if bits != 8 or kind != 2:
        raise Fault(f"{path.name} is not 8-bit RGB")
    try:
        pixels = zlib.decompress(chunks[b"IDAT"])
    except zlib.error as error:
        raise Fault(f"{path.name}: image data does not inflate ({error})")
    if len(pixels) != height * (1 + 3 * width):
        raise Fault(f"{path.name}: {len(pixels)} bytes of pixels for {width} x {height}")
    colours = {pixels[row * (1 + 3 * width) + 1 + 3 * column:row * (1 + 3 * width) + 4 + 3 * column]
               for row in range(0, height, 7) for column in range(0, width, 7)}
    return width, height, len(colours)


def read_ir(folder, path, activity, grade):
    lines = path.read_text().splitlines()
    faults = []
    if not lines or not re.match(rf"\S+ static IR drop, {activity}: ", lines[0]):
        raise Fault(f"{path.name} line 1 does not name the {activity} analysis")
    limits = re.search(rf"supply ({NUMBER}) V .*limit ({NUMBER})% per rail.*against ({NUMBER}) V at SS",
                       lines[1] if len(lines) > 1 else "")
    if limits is None:
        raise Fault(f"{path.name} line 2 gives no supply, limit and slow-corner supply")
    supply, limit, slow_supply = float(limits[1]), float(limits[2]), float(limits[3])

    sections, name = {}, None
    for number, line in enumerate(lines[2:], 3):
        if re.fullmatch(r"[A-Z][A-Z ]+[A-Z](?: \S+)*", line.strip()) and line == line.lstrip():
            name = line.strip()
            sections[name] = []
        elif name is not None and line.strip():
            sections[name].append((number, line))

    rails = {}
    for number, line in sections.get("RAILS", [])[1:]:
        row = re.match(rf"(\w+)\s+(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(ok|OVER)\s+(\S+) "
                       rf"\(({NUMBER}), ({NUMBER})\)$", line)
        if row is None:
            faults.append(f"{path.name} line {number} is no rail row: '{line}'")
            continue
        net, phase, millivolts, percent, slow_percent, verdict = \
            row[1], row[2], float(row[3]), float(row[4]), float(row[5]), row[6]
        rails[(net, phase)] = millivolts
        if abs(millivolts / 1e3 / supply * 100 - percent) > 0.002:
            faults.append(f"{path.name} line {number}: {millivolts} mV is not {percent}% of {supply} V")
        if abs(millivolts / 1e3 / slow_supply * 100 - slow_percent) > 0.002:
            faults.append(f"{path.name} line {number}: {millivolts} mV is not {slow_percent}% of {slow_supply} V")
        if (percent <= limit) != (verdict == "ok"):
            faults.append(f"{path.name} line {number}: {percent}% against {limit}% is not '{verdict}'")
    wanted = {(net, phase) for net in RAILS for phase in PHASES}
    if set(rails) != wanted:
        faults.append(f"{path.name}: RAILS lacks {listed(' '.join(key) for key in sorted(wanted - set(rails)))}"
                      if wanted - set(rails) else f"{path.name}: RAILS has rows beyond VDD and VSS at both phases")

    for net, phase in sorted(wanted):
        title = f"WORST INSTANCES {net} {phase}"
        if title not in sections:
            faults.append(f"{path.name}: no section {title}")
            continue
        drops = []
        for number, line in sections[title][1:]:
            row = re.match(rf"\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$", line)
            if row is None or int(row[1]) != len(drops) + 1:
                faults.append(f"{path.name} line {number} is no instance row {len(drops) + 1}: '{line}'")
                break
            drops.append(float(row[2]))
        if len(drops) != WORST:
            faults.append(f"{path.name}: {title} lists {len(drops)} instances, not {WORST}")
        if drops != sorted(drops, reverse=True):
            faults.append(f"{path.name}: {title} is not ordered by drop")
        if drops and (net, phase) in rails and drops[0] > rails[(net, phase)] + 0.005:
            faults.append(f"{path.name}: {title} starts at {drops[0]} mV, above the {rails[(net, phase)]} mV of RAILS")

    pictures = {}
    for number, line in sections.get("MAPS", []):
        row = re.match(r"(ir_\w+\.png)\s+(\w+) drop, (\d+) x (\d+) pixels", line)
        if row:
            pictures[row[1]] = (row[2], int(row[3]), int(row[4]))
    for net in RAILS:
        name = f"ir_{activity}_{net}.png"
        if name not in pictures or pictures[name][0] != net:
            faults.append(f"{path.name}: MAPS does not list {name}")
            continue
        # The hand-off names each map after its grade as well.
        picture = folder / f"ir_{grade}_{activity}_{net}.png"
        if not picture.is_file():
            faults.append(f"{picture.name} is missing")
            continue
        try:
            width, height, colours = read_png(picture)
        except Fault as fault:
            faults.append(str(fault))
            continue
        if (width, height) != pictures[name][1:]:
            faults.append(f"{name} is {width} x {height} pixels, "
                          f"the report says {pictures[name][1]} x {pictures[name][2]}")
        elif colours < 4:
            faults.append(f"{name} shows only {colours} colours")
    worst = max(rails.values(), default=0.0)
    return faults, worst, limit


def check(label, name, work):
    try:
        faults, text = work()
    except (Fault, OSError, ValueError, IndexError) as error:
        faults, text = [str(error) or type(error).__name__], ""
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"CHECK {label} {name}: " + (f"fail, {len(faults)} faults" if faults else f"pass, {text}"))
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off's timing model arcs, hold and IR reports.")
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--model-corners", nargs="+", required=True)
    parser.add_argument("--hold-corners", nargs="+", required=True)
    parser.add_argument("--activities", nargs="+", default=["functional", "shift"])
    parser.add_argument("--grades", nargs="+", required=True, help="speed grades, each with its own IR reports")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    passed = True

    for mode in arguments.modes:
        def arcs(mode=mode):
            faults, count = check_arcs(folder, arguments.top, mode, arguments.model_corners)
            return faults, f"{count} arcs alike at {' '.join(arguments.model_corners)}"
        passed &= check("arcs", f"{arguments.top}_{mode}_*.lib", arcs)

    summaries = []
    for mode in arguments.modes:
        for corner in arguments.hold_corners:
            def hold(mode=mode, corner=corner):
                faults, line, wns, tns, violations = read_hold(folder / f"hold_{mode}_{corner}.rpt", f"{mode}_{corner}")
                summaries.append(line)
                return faults, f"WNS {wns} ps, TNS {tns} ps, {violations} violations, {WORST} paths"
            passed &= check("hold", f"hold_{mode}_{corner}.rpt", hold)

    def summary():
        found = [line.strip() for line in (folder / "hold_summary.rpt").read_text().splitlines() if line.strip()]
        faults = [] if found == summaries else [f"hold_summary.rpt holds {len(found)} lines that differ from the "
                                                f"summaries of the {len(summaries)} reports"]
        return faults, f"{len(found)} lines as in the reports"
    passed &= check("hold", "hold_summary.rpt", summary)

    for grade in arguments.grades:
        for activity in arguments.activities:
            def ir(activity=activity, grade=grade):
                faults, worst, limit = read_ir(folder, folder / f"ir_{grade}_{activity}.rpt", activity, grade)
                return faults, f"both rails at both bump phases, worst {worst} mV, limit {limit}%, maps of VDD and VSS"
            passed &= check("ir", f"ir_{grade}_{activity}.rpt", ir)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
