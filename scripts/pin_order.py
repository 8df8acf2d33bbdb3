#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

from own_check import read_settings

BUS_IN = "pass_in"
BUS_OUT = "pass_out"
SIDES = ("north", "south", "east", "west")
READERS = {
    "north": "the channel above",
    "south": "the channel below",
    "east": "the SerDes side",
    "west": "the queue manager side",
}
ALONG = {"north": "x", "south": "x", "east": "y", "west": "y"}
LISTED = 8                  # names printed for each fault

# Slices stack in one column, all in the same orientation. The slice above faces our north edge with its south
# edge, and the slice below faces our south edge with its north edge.
NEIGHBOURS = {
    "north": {"file": "above", "reader": "the slice above", "facing": "south", "partner": BUS_OUT},
    "south": {"file": "below", "reader": "the slice below", "facing": "north", "partner": BUS_IN},
}


class Fault(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    special: bool = False
    shapes: list = field(default_factory=list)      # (layer, x0, y0, x1, y1) in database units
    ports: int = 0
    unplaced: bool = False
    side: str = ""
    layer: str = ""
    box: tuple = ()

    def along(self):
        x0, y0, x1, y1 = self.box
        return (x0 + x1) / 2 if ALONG[self.side] == "x" else (y0 + y1) / 2

    def span(self):
        x0, y0, x1, y1 = self.box
        return (x0, x1) if ALONG[self.side] == "x" else (y0, y1)


# DEF READER

def tokens(text):
    return re.findall(r"[()]|[^\s()]+", text)


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def points(words, start, count):
    found = []
    index = start
    while len(found) < count:
        if words[index] != "(":
            raise Fault(f"expected a point at '{' '.join(words[index:index + 4])}'")
        x, y = words[index + 1], words[index + 2]
        if words[index + 3] != ")":
            raise Fault(f"point with more than two values at '{' '.join(words[index:index + 5])}'")
        found.append((x, y))
        index += 4
    return found, index


def read_pin(statement):
    words = tokens(statement)
    pin = Pin(words[1])
    relative = []
    place = None
    index = 2

    # Shapes are given relative to the port's placement, which may come before or after them.
    def close_port():
        nonlocal relative
        if not relative:
            return
        if place is None:
            pin.unplaced = True
        else:
            (px, py), orient = place
            for layer, (ax, ay), (bx, by) in relative:
                corners = [transform(orient, ax, ay), transform(orient, bx, by)]
                xs = [px + cx for cx, _ in corners]
                ys = [py + cy for _, cy in corners]
                pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        relative = []

    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = words[index]
            index += 1
        elif keyword == "USE":
            pin.use = words[index]
            index += 1
        elif keyword == "PORT":
            close_port()
            place = None
            pin.ports += 1
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            (a, b), index = points(words, index, 2)
            relative.append((layer, tuple(map(int, a)), tuple(map(int, b))))
        elif keyword == "POLYGON":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners = []
            while index < len(words) and words[index] == "(":
                (corner,), index = points(words, index, 1)
                corners.append(tuple(map(int, corner)))
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            relative.append((layer, (min(xs), min(ys)), (max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            (at,), index = points(words, index, 1)
            place = (tuple(map(int, at)), words[index])
            index += 1
        elif keyword == "UNPLACED":
            pin.unplaced = True
    close_port()
    pin.ports = max(pin.ports, 1)
    return pin


def read_def(path):
    units, die, design = None, None, None
    declared, statements = None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(corners) != 2:
                    raise Fault(f"the die is not a rectangle ({len(corners)} corners)")
                (ax, ay), (bx, by) = [tuple(map(int, corner)) for corner in corners]
                die = (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
            elif words[0] == "PINS":
                declared = int(words[1])
                text = []
                for line in stream:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    text.append(line)
                else:
                    raise Fault("the PINS section has no end")
                statements = [part for part in "".join(text).split(";") if part.strip().startswith("-")]
                break
    if units is None or die is None or declared is None:
        missing = [name for name, value in (("UNITS", units), ("DIEAREA", die), ("PINS", declared)) if value is None]
        raise Fault(f"no {', '.join(missing)} in the DEF")
    pins = [read_pin(statement) for statement in statements]
    if len(pins) != declared:
        raise Fault(f"the PINS section declares {declared} pins and holds {len(pins)}")
    return design, units, die, pins


# TOP-LEVEL PORTS

def read_ports(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if module is None:
        raise Fault(f"{path} has no module {top}")
    declaration = re.compile(r"\b(input|output|inout)\b((?:\s+(?:wire|logic|reg|var|tri|signed|unsigned))*)"
                             r"\s*(\[[^\]]*\])?(.*?)(?=\b(?:input|output|inout)\b|;|\)\s*;)", flags=re.S)
    ports = {}
    for direction, _, width, names in declaration.findall(module[1]):
        bits = [None]
        if width:
            bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
            if bounds is None:
                raise Fault(f"{path}: the range {width} is not a pair of numbers")
            high, low = sorted(map(int, bounds.groups()), reverse=True)
            bits = range(low, high + 1)
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Fault(f"{path}: cannot read the port declaration '{name}'")
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction.upper()
    if not ports:
        raise Fault(f"{path}: module {top} declares no ports")
    return ports


# CHECKS

def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listed(names):
    names = sorted(names, key=natural)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def locate(pins, die):
    faults = []
    for pin in pins:
        if pin.unplaced or not pin.shapes:
            faults.append(f"{pin.name} is not placed")
            continue
        if pin.ports > 1:
            faults.append(f"{pin.name} has {pin.ports} ports")
            continue
        layers = {shape[0] for shape in pin.shapes}
        if len(layers) > 1:
            faults.append(f"{pin.name} has shapes on {', '.join(sorted(layers))}")
            continue
        pin.layer = layers.pop()
        pin.box = (min(s[1] for s in pin.shapes), min(s[2] for s in pin.shapes),
                   max(s[3] for s in pin.shapes), max(s[4] for s in pin.shapes))
        x0, y0, x1, y1 = pin.box
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            faults.append(f"{pin.name} reaches outside the die")
            continue
        touched = [side for side, hit in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                          ("south", y0 == die[1]), ("north", y1 == die[3])) if hit]
        if len(touched) != 1:
            where = "on no die edge" if not touched else f"in the {'-'.join(touched)} corner"
            faults.append(f"{pin.name} lies {where}")
            continue
        pin.side = touched[0]
    return faults


def check_ports(pins, ports):
    faults = []
    found = {pin.name: pin for pin in pins}
    missing = set(ports) - set(found)
    extra = set(found) - set(ports)
    if missing:
        faults.append(f"{counted(len(missing), 'port')} without a pin: {listed(missing)}")
    if extra:
        faults.append(f"{counted(len(extra), 'pin')} that the top does not declare: {listed(extra)}")
    turned = [name for name in set(ports) & set(found) if found[name].direction != ports[name]]
    if turned:
        faults.append(f"{counted(len(turned), 'pin')} in the other direction from the top: {listed(turned)}")
    return faults


def check_bus(pins, units):
    faults = []
    found = {pin.name: pin for pin in pins if pin.side}
    bits_in = {int(m[1]) for m in (re.fullmatch(rf"{BUS_IN}\[(\d+)\]", name) for name in found) if m}
    bits_out = {int(m[1]) for m in (re.fullmatch(rf"{BUS_OUT}\[(\d+)\]", name) for name in found) if m}
    if not bits_in:
        return [f"no {BUS_IN} pin is placed"]
    unpaired = [f"{BUS_IN}[{bit}]" for bit in bits_in - bits_out] + [f"{BUS_OUT}[{bit}]" for bit in bits_out - bits_in]
    if unpaired:
        faults.append(f"{counted(len(unpaired), 'bus pin')} without a partner: {listed(unpaired)}")

    # Stacked slices join each pass_out bit to the same bit of the slice below in one straight wire.
    sides, shifted, layers, widths = [], [], [], []
    for bit in sorted(bits_in & bits_out):
        source, target = found[f"{BUS_IN}[{bit}]"], found[f"{BUS_OUT}[{bit}]"]
        if source.side != "north" or target.side != "south":
            sides.append(f"bit {bit} ({source.side} to {target.side})")
            continue
        if source.along() != target.along():
            shifted.append(f"bit {bit} ({(target.along() - source.along()) / units:+.3f} um)")
        if source.layer != target.layer:
            layers.append(f"bit {bit} ({source.layer} to {target.layer})")
        if source.span()[1] - source.span()[0] != target.span()[1] - target.span()[0]:
            widths.append(f"bit {bit}")
    for fault, names in (("not from north to south", sides), (f"with {BUS_OUT} off the x of {BUS_IN}", shifted),
                         ("with pins on two layers", layers), ("with pins of two widths", widths)):
        if names:
            faults.append(f"{counted(len(names), 'bus bit')} {fault}: {', '.join(names[:LISTED])}"
                          + (f" and {len(names) - LISTED} more" if len(names) > LISTED else ""))
    return faults


def check_overlaps(pins):
    faults = []
    groups = {}
    for pin in pins:
        if pin.side:
            groups.setdefault((pin.side, pin.layer), []).append(pin)
    for (side, layer), group in groups.items():
        group.sort(key=lambda pin: pin.span())
        reach, last = None, None
        for pin in group:
            low, high = pin.span()
            if reach is not None and low <= reach:
                faults.append(f"{pin.name} overlaps {last.name} on {layer} at the {side} edge")
            if reach is None or high > reach:
                reach, last = high, pin
    return faults


# OUTPUT

def edge_pins(signals, side):
    return sorted((pin for pin in signals if pin.side == side),
                  key=lambda pin: (pin.along(), pin.layer, natural(pin.name)))


def outputs(folder):
    files = {f"pin_order_{side}.txt": ("edge", side) for side in SIDES}
    files.update({f"pin_order_slice_{view['file']}.txt": ("neighbour", side) for side, view in NEIGHBOURS.items()})
    return {name: (Path(folder) / name, kind, side) for name, (kind, side) in files.items()}


def edge_rows(side, pins, units, die):
    axis = ALONG[side]
    origin = die[0 if axis == "x" else 1]
    return [(str(number), pin.name, pin.direction.lower(), side, pin.layer, f"{(pin.along() - origin) / units:.3f}")
            for number, pin in enumerate(pins, 1)]


# The neighbour's own frame is ours moved by one slice pitch, so x stays and only the edge's y changes.
def neighbour_rows(side, pins, units, die):
    view = NEIGHBOURS[side]
    rows = []
    for number, pin in enumerate(pins, 1):
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name)
        partner = "-"
        if bus and bus[1] in (BUS_IN, BUS_OUT) and bus[1] != view["partner"]:
            partner = f"{view['partner']}[{bus[2]}]"
        rows.append((str(number), pin.name, pin.direction.lower(), view["facing"], pin.layer,
                     f"{(pin.along() - die[0]) / units:.3f}", partner))
    return rows


def edge_text(design, side, rows, die, units, source):
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    axis = ALONG[side]
    direction = "west to east" if axis == "x" else "south to north"
    lines = [
        f"# {design} {side} edge in the slice's own frame, for {READERS[side]}",
        f"# die {width:.3f} x {height:.3f} um, read from {source}",
        f"# {axis} is the pin centre in um from the die origin, pins listed {direction}",
        f"{'order':>5}  {'pin':<16} {'direction':<9} {'side':<5} {'layer':<5} {axis:>9}",
    ]
    lines += [f"{row[0]:>5}  {row[1]:<16} {row[2]:<9} {row[3]:<5} {row[4]:<5} {row[5]:>9}" for row in rows]
    return "\n".join(lines) + "\n"


def neighbour_text(design, side, rows, die, units, pitch, source):
    view = NEIGHBOURS[side]
    height = (die[3] - die[1]) / units
    edge = height - pitch if side == "north" else pitch
    gap = pitch - height
    where = "below its south edge" if side == "north" else "above its north edge"
    lines = [
        f"# {design} {side} edge as {view['reader']} reads it, facing its own {view['facing']} edge",
        f"# slices stack in one orientation at a pitch of {pitch:.3f} um, read from {source}",
        f"# x is the pin centre in um from the origin of {view['reader']}, pins listed west to east",
        f"# this edge lies at y {edge:.3f} in that frame, {gap:.3f} um {where}",
        f"# its pin is the pin of {view['reader']} at the same x on its {view['facing']} edge",
        f"{'order':>5}  {'pin':<16} {'direction':<9} {'side':<5} {'layer':<5} {'x':>9}  its pin",
    ]
    lines += [f"{row[0]:>5}  {row[1]:<16} {row[2]:<9} {row[3]:<5} {row[4]:<5} {row[5]:>9}  {row[6]}" for row in rows]
    return "\n".join(lines) + "\n"


# CHECK OF WRITTEN FILES

def read_rows(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "order":
            continue
        rows.append((number, tuple(words)))
    return rows


def compare_rows(name, expected, path):
    if not path.is_file():
        return [f"{name} is missing"]
    found = read_rows(path)
    faults = []
    for index, row in enumerate(expected):
        if index >= len(found):
            faults.append(f"{name} ends after {len(found)} pins, the DEF gives {len(expected)}")
            break
        line, words = found[index]
        if words != row:
            faults.append(f"{name} line {line}: '{' '.join(words)}', the DEF gives '{' '.join(row)}'")
    if len(found) > len(expected):
        faults.append(f"{name} lists {len(found)} pins, the DEF gives {len(expected)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of each die edge from a DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--ports", required=True, help="Verilog file that declares the top module's ports")
    parser.add_argument("--top", help="top module, by default the DEF's design")
    parser.add_argument("--cell", help="cell name that the files give the slice, by default the top module's")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings that give channel_height")
    parser.add_argument("--out", required=True, help="folder for the pin order files")
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with the DEF and write nothing")
    arguments = parser.parse_args()

    files = outputs(arguments.out)
    try:
        design, units, die, pins = read_def(arguments.def_file)
        top = arguments.top or design
        if design and design != top:
            raise Fault(f"the DEF holds {design}, not {top}")
        ports = read_ports(arguments.ports, top)
        settings = read_settings(arguments.settings)
        if not isinstance(settings.get("channel_height"), float):
            raise Fault(f"{arguments.settings} gives no channel_height")
        pitch = (die[3] - die[1]) / units + settings["channel_height"]
    except (Fault, OSError, IndexError, ValueError, KeyError) as error:
        faults = [str(error) or type(error).__name__]
    else:
        signals = [pin for pin in pins if not pin.special and pin.use not in ("POWER", "GROUND")]
        faults = locate(signals, die)
        faults += check_ports(signals, ports)
        faults += check_bus(signals, units)
        faults += check_overlaps(signals)

    if faults and arguments.check:
        for fault in faults[:LISTED]:
            print(f"FAULT {fault}")
        print(f"CHECK pin order {arguments.def_file}: fail, {counted(len(faults), 'fault')} in the layout")
        return 1
    if faults:
        # A failed run leaves no pin order behind, so that no stale file is handed on.
        for path, _, _ in files.values():
            path.unlink(missing_ok=True)
        for fault in faults:
            print(f"pin_order.py: {fault}", file=sys.stderr)
        print(f"pin_order.py: {arguments.def_file} failed with {counted(len(faults), 'fault')}", file=sys.stderr)
        return 1

    texts, rows = {}, {}
    for name, (path, kind, side) in files.items():
        edge = edge_pins(signals, side)
        if kind == "edge":
            rows[name] = edge_rows(side, edge, units, die)
            texts[name] = edge_text(arguments.cell or top, side, rows[name], die, units, arguments.def_file)
        else:
            rows[name] = neighbour_rows(side, edge, units, die)
            texts[name] = neighbour_text(arguments.cell or top, side, rows[name], die, units, pitch, arguments.def_file)

    if arguments.check:
        failed = 0
        for name, (path, _, _) in files.items():
            found = compare_rows(name, rows[name], path)
            for fault in found[:LISTED]:
                print(f"FAULT {fault}")
            if found:
                failed += 1
                more = f", {len(found) - LISTED} more not shown" if len(found) > LISTED else ""
                print(f"CHECK pin order {name}: fail, {counted(len(found), 'fault')}{more}")
            else:
                print(f"CHECK pin order {name}: pass, {counted(len(rows[name]), 'pin')} as in the DEF")
        return 1 if failed else 0

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    for name, (path, _, _) in files.items():
        path.write_text(texts[name])
    counts = [f"{side} {len(edge_pins(signals, side))}" for side in SIDES]
    bus = sum(1 for pin in signals if pin.name.startswith(f"{BUS_IN}["))
    print(f"pin_order.py: {arguments.cell or top}, {len(signals)} pins ({', '.join(counts)}), "
          f"{bus} bus bits straight from north to south, written to {arguments.out} for each edge and both neighbours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
