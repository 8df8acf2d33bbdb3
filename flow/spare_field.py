#!/usr/bin/env python3
import argparse
import contextlib
import gzip
import io
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from own_check import Verdicts, placed_box, read_def, read_lef  # noqa: E402

PITCH = 20.0                # um between lattice points, and the side of a tile
LISTED = 4                  # faults printed in a summary line

# Master without its threshold suffix, and the tie level of the inputs
FUNCTIONS = {
    "inv": ("INVx1", "lo"),
    "buf": ("BUFx2", "lo"),
    "delay": ("HB4xp67", "lo"),
    "nand2": ("NAND2x1", "hi"),
    "nor2": ("NOR2x1", "lo"),
    "and2": ("AND2x2", "hi"),
    "ao22": ("AO22x1", "lo"),
    "aoi22": ("AOI22x1", "hi"),
    "oai22": ("OAI22x1", "lo"),
    "and4a": ("AND4x1", "hi"),
    "and4b": ("AND4x1", "hi"),
    "xor2": ("XOR2x1", "lo"),
    "flop": ("SDFHx1", "lo"),
    "tiehi": ("TIEHIx1", None),
    "tielo": ("TIELOx1", None),
}
TIES = {"tiehi": "hi", "tielo": "lo"}

SPARE = re.compile(r"spare_x(\d+)_y(\d+)_(\w+)")
ASIDE = re.compile(r"(TAPCELL|FILLER)\w*")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?\s*;")


def listed(faults):
    more = f" and {len(faults) - LISTED} more" if len(faults) > LISTED else ""
    return "; ".join(faults[:LISTED]) + more


def module_name(key):
    return f"x{key[0]}_y{key[1]}"


# INPUTS

def read_frame(path):
    # Rows, and the statement count that each section declares, neither of which read_def keeps
    frame = {"units": None, "die": False, "rows": [], "declared": {}, "closed": set()}
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                frame["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                frame["die"] = True
            elif words[0] == "ROW":
                match = ROW.fullmatch(" ".join(words))
                if not match:
                    raise ValueError(f"unreadable row: {line.strip()}")
                frame["rows"].append((match[1], *(int(value or 0) for value in match.groups()[1:])))
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                frame["declared"][words[0]] = int(words[1])
            elif words[0] == "END" and len(words) == 2:
                frame["closed"].add(words[1])
    return frame


def read_sites(paths):
    sites = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size[1]), float(size[2]))
    return sites


def read_inputs(layout, lefs):
    missing = [path for path in [layout, *lefs] if not Path(path).is_file()]
    if missing:
        raise ValueError(f"no file {', '.join(missing)}")
    frame = read_frame(layout)
    faults = [f"no {name}" for name, found in (("UNITS", frame["units"]), ("DIEAREA", frame["die"]),
                                                ("ROW", frame["rows"])) if not found]
    faults += [f"{section} section not closed" for section in ("COMPONENTS", "NETS", "DESIGN")
               if section not in frame["closed"]]
    if faults:
        raise ValueError(", ".join(faults))

    design = read_def(layout, sections=("COMPONENTS", "NETS"))
    for section, found in (("COMPONENTS", design.components), ("NETS", design.nets)):
        if frame["declared"].get(section) != len(found):
            raise ValueError(f"{section} declares {frame['declared'].get(section)} statements, {len(found)} read")

    masters = read_lef(lefs)
    sites = read_sites(lefs)
    unknown = sorted({component.master for component in design.components.values()} - masters.keys())
    unknown += sorted({row[0] for row in frame["rows"]} - sites.keys())
    if unknown:
        raise ValueError(f"no LEF macro or site for {', '.join(unknown[:LISTED])}")
    return design, masters, sites, frame["rows"]


def site_centres(design, masters, sites, rows):
    # Centre and size of every standard-cell site, that is of every row site that no macro covers
    found = []
    units = design.units
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        across = (x + step_x * numpy.arange(count_x)) / units + width / 2
        for j in range(count_y):
            centre_y = (y + j * step_y) / units + height / 2
            found.append([across, numpy.full(count_x, centre_y), numpy.full(count_x, width), numpy.full(count_x, height)])
    x, y, width, height = (numpy.concatenate(values) for values in zip(*found))
    free = numpy.ones(len(x), bool)
    for component in design.components.values():
        if masters[component.master].is_block and component.status in PLACED:
            x0, y0, x1, y1 = placed_box(component, masters[component.master])
            free &= ~((x > x0) & (x < x1) & (y > y0) & (y < y1))
    return x[free], y[free], width[free], height[free]


def split(centre, size):
    # Tile index and length of the parts of each site on either side of a tile edge
    upper = numpy.floor((centre + size / 2) / PITCH).astype(int)
    below = numpy.clip(upper * PITCH - (centre - size / 2), 0, size)
    return (upper - 1, below), (upper, size - below)


def centre(component, masters):
    x0, y0, x1, y1 = placed_box(component, masters[component.master])
    return (x0 + x1) / 2, (y0 + y1) / 2


def pins(component, masters, direction):
    return [pin for pin, (way, use) in masters[component.master].pins.items()
            if way == direction and use not in ("POWER", "GROUND")]


# MODULES

def check_modules(verdicts, design):
    modules = defaultdict(dict)
    faults = []
    for component in design.components.values():
        match = SPARE.fullmatch(component.name)
        if not match:
            continue
        key, function = (int(match[1]), int(match[2])), match[3]
        if function not in FUNCTIONS:
            faults.append(f"{component.name} has no known function")
            continue
        base = FUNCTIONS[function][0]
        if not re.fullmatch(rf"{base}_ASAP7_75t_\w+", component.master):
            faults.append(f"{component.name} is {component.master}, not {base}")
        if component.status not in PLACED:
            faults.append(f"{component.name} is not placed")
        modules[key][function] = component

    for key, cells in sorted(modules.items()):
        missing = sorted(FUNCTIONS.keys() - cells.keys())
        if missing:
            faults.append(f"module {module_name(key)} lacks {', '.join(missing)}")
    sizes = ", ".join(f"{count} of {size} cells" for size, count in sorted(Counter(map(len, modules.values())).items()))
    if not modules:
        faults.append("no spare cell found")
    verdicts.item("modules", not faults, f"{len(modules)} modules" + (f" ({sizes})" if sizes else "")
                  + (f": {listed(faults)}" if faults else ""))
    return modules


# CONNECTIONS

def check_connections(verdicts, design, masters, modules, report):
    net_of = {terminal: net for net, terminals in design.nets.items() for terminal in terminals}
    tie_of = {}
    for key, cells in modules.items():
        for function, level in TIES.items():
            if function in cells:
                for pin in pins(cells[function], masters, "OUTPUT"):
                    if (cells[function].name, pin) in net_of:
                        tie_of[net_of[cells[function].name, pin]] = (key, level)

    faults, used = [], []
    unused = defaultdict(list)
    for key, cells in sorted(modules.items()):
        for function, cell in sorted(cells.items()):
            driven = [net_of[cell.name, pin] for pin in pins(cell, masters, "OUTPUT") if (cell.name, pin) in net_of]

            # A tie is used once its net reaches anything beyond its own module.
            if function in TIES:
                others = [owner for net in driven for owner, _ in design.nets[net]
                          if owner != cell.name and (owner == "PIN" or not owner.startswith(f"spare_{module_name(key)}_"))]
                if others:
                    used.append((function, key, cell.name, driven))
                elif cell.status in PLACED:
                    unused[function].append(cell)
                continue

            driven = [net for net in driven if len(design.nets[net]) > 1]
            rewired, foreign, problems = [], [], []
            for pin in pins(cell, masters, "INPUT"):
                net = net_of.get((cell.name, pin))
                if net is None:
                    problems.append(f"{pin} open")
                elif net not in tie_of:
                    rewired.append(pin)
                elif tie_of[net][1] != FUNCTIONS[function][1]:
                    problems.append(f"{pin} on the tie{tie_of[net][1]} net {net}")
                elif tie_of[net][0] != key:
                    foreign.append(pin)
            if driven or rewired:
                used.append((function, key, cell.name, driven))
                if not rewired:
                    problems.append(f"drives {', '.join(driven)} while every input is still tied")
            else:
                if cell.status in PLACED:
                    unused[function].append(cell)
                if foreign:
                    problems.append(f"{', '.join(foreign)} tied in another module")
            if problems:
                faults.append(f"{cell.name}: {', '.join(problems)}")

    count = sum(map(len, unused.values()))
    verdicts.item("connections", not faults and modules, listed(faults) or ("no spare cell found" if not modules else
                  f"{count} unused spares tied to their own module's tie cells, outputs open"))
    by_function = ", ".join(f"{function} {count}" for function, count in sorted(Counter(entry[0] for entry in used).items()))
    verdicts.item("used", True, f"{len(used)} used" + (f" ({by_function})" if used else ""))
    report.append("USED SPARES")
    report += [f"  {function:6} {module_name(key):8} {name:26} drives {', '.join(nets) or 'nothing'}"
               for function, key, name, nets in sorted(used)] or ["  none"]
    return unused


# TILES

def check_tiles(verdicts, design, masters, modules, sites, least, report):
    die = design.die
    columns = [c for c in range(int(die[2] // PITCH) + 1) if die[0] <= PITCH * (c + 0.5) <= die[2]]
    rows = [r for r in range(int(die[3] // PITCH) + 1) if die[1] <= PITCH * (r + 0.5) <= die[3]]

    row_area = defaultdict(float)
    x, y, width, height = sites
    for column, across in split(x, width):
        for row, up in split(y, height):
            tiles, inverse = numpy.unique(column * 10000 + row, return_inverse=True)
            for tile, area in zip(tiles.tolist(), numpy.bincount(inverse, weights=across * up).tolist()):
                row_area[tile] += area

    faults = []
    holders = defaultdict(list)
    for key, cells in sorted(modules.items()):
        points = [centre(cell, masters) for cell in cells.values() if cell.status in PLACED]
        if not points:
            continue
        tile = tuple(int(sum(values) / len(values) // PITCH) for values in zip(*points))
        holders[tile].append(key)
        if tile != key:
            faults.append(f"module {module_name(key)} lies in tile {module_name(tile)}")
        if tile[0] not in columns or tile[1] not in rows:
            faults.append(f"module {module_name(key)} lies outside the lattice")

    report.append(f"MODULES PER TILE (count and standard-cell row share, {len(columns)} x {len(rows)} tiles)")
    report.append(("         " + "  ".join(f"x{PITCH * (c + 0.5):<5g}" for c in columns)).rstrip())
    empty = 0
    for r in reversed(rows):
        cells = []
        for c in columns:
            share = 100 * row_area.get(c * 10000 + r, 0.0) / PITCH ** 2
            count = len(holders[c, r])
            cells.append(f"{count} {share:3.0f}%")
            if count > 1:
                faults.append(f"tile {module_name((c, r))} holds {count} modules")
            elif count == 0 and share >= least:
                faults.append(f"tile {module_name((c, r))} has {share:.0f}% rows and no module")
            empty += count == 0
        report.append(f"  y{PITCH * (r + 0.5):<5g} " + "  ".join(cells))
    verdicts.item("tiles", not faults and modules, listed(faults) or
                  f"{len(columns) * len(rows) - empty} tiles with one module, {empty} without, each under {least:g}% rows")


# DISTANCE

def check_distance(verdicts, masters, unused, sites, limits, report):
    x, y = sites[:2]
    report.append("FARTHEST STANDARD-CELL SITE FROM AN UNUSED SPARE")
    for function in FUNCTIONS:
        cells = unused.get(function, [])
        limit = limits.get(function, limits.get(None))
        if not cells or not len(x):
            verdicts.item(f"distance_{function}", False, "no unused spare" if not cells else "no standard-cell site")
            continue
        nearest = numpy.full(len(x), numpy.inf)
        which = numpy.zeros(len(x), int)
        for index, cell in enumerate(cells):
            cell_x, cell_y = centre(cell, masters)
            distance = numpy.abs(x - cell_x) + numpy.abs(y - cell_y)
            closer = distance < nearest
            nearest[closer], which[closer] = distance[closer], index
        far = int(numpy.argmax(nearest))
        text = (f"{nearest[far]:.2f} um at ({x[far]:.2f}, {y[far]:.2f}) from {cells[which[far]].name}, "
                + (f"limit {limit:g} um" if limit is not None else "no limit given"))
        verdicts.item(f"distance_{function}", limit is not None and nearest[far] <= limit, text)
        report.append(f"  {function:6} {text}")


# SHARE

def check_share(verdicts, design, modules, band):
    placed = [component for component in design.components.values()
              if component.status in PLACED and not ASIDE.fullmatch(component.master)]
    field = sum(cell.status in PLACED for cells in modules.values() for cell in cells.values())
    share = 100 * field / len(placed) if placed else 0.0
    text = f"{field} spare cells in {len(placed)} placed instances, {share:.2f}%"
    if band is None:
        verdicts.item("share", False, f"{text}, no band given")
    else:
        verdicts.item("share", band[0] <= share <= band[1], f"{text}, band {band[0]:g} to {band[1]:g}%")


def distance_limit(text):
    function, _, value = text.rpartition("=")
    if function and function not in FUNCTIONS:
        raise argparse.ArgumentTypeError(f"no spare function {function}")
    return function or None, float(value)


def main():
    parser = argparse.ArgumentParser(description="Measure the spare field of a final layout.")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--max-distance", type=distance_limit, action="append", default=[], metavar="[FUNCTION=]UM",
                        help="farthest standard-cell site from an unused spare, for every function or one")
    parser.add_argument("--share", type=float, nargs=2, metavar=("MIN", "MAX"),
                        help="field instances among placed instances, fillers and taps aside, in percent")
    parser.add_argument("--tile-rows", type=float, default=25.0, metavar="PERCENT",
                        help="row share of a tile from which it must hold a module (default 25)")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--pending", default=None, help="list of open items (default: signoff/pending)")
    arguments = parser.parse_args()

    verdicts = Verdicts("spares")
    report = []
    try:
        design, masters, sites, rows = read_inputs(arguments.layout, arguments.lef)
    except (OSError, ValueError, IndexError, KeyError) as error:
        verdicts.item("inputs", False, f"{arguments.layout}: {error}")
    else:
        verdicts.item("inputs", True, f"{len(design.components)} components, {len(design.nets)} nets, {len(rows)} rows")
        centres = site_centres(design, masters, sites, rows)
        modules = check_modules(verdicts, design)
        unused = check_connections(verdicts, design, masters, modules, report)
        check_tiles(verdicts, design, masters, modules, centres, arguments.tile_rows, report)
        check_distance(verdicts, masters, unused, centres, dict(arguments.max_distance), report)
        check_share(verdicts, design, modules, arguments.share)

    summary = io.StringIO()
    with contextlib.redirect_stdout(summary):
        status = verdicts.finish(*([arguments.pending] if arguments.pending else []))
    print(summary.getvalue(), end="")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(summary.getvalue() + "\n" + "\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
