#!/usr/bin/env python3
import argparse
import csv
import os
import shlex
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

from own_check import read_def, read_settings
from power_sources import LAYER, bumps, nearest_on_wires

# The requirements hold each rail to 3% at 1.25 times the peak functional power, and to 3% at the shift
# simulation's own activity. Sign-off's workload run is the peak load.
LIMIT_PCT = 3.0
FUNCTIONAL_SCALE = 1.25

# Sign-off's corner for power and drop is TT, at 0.7 V. The drop is also given against the slow corner's 0.63 V,
# where the timing closes.
SUPPLY = 0.7
SLOW_SUPPLY = 0.63

PHASES = ("signed_off", "swapped")
ACTIVITIES = ("functional", "shift")
WORST = 20                  # instances listed for each rail and bump phase

# DROP MAPS
# One bin a micron, two pixels a bin. Colours run from 0 to the limit, and a drop beyond it is magenta.
BIN_UM = 1.0
PIXELS = 2
MARGIN = 6
BAR = 12
RAMP = ((0.0, (30, 30, 120)), (0.25, (0, 120, 240)), (0.5, (0, 190, 110)), (0.75, (250, 210, 0)), (1.0, (215, 0, 0)))
OVER = (255, 0, 255)
EMPTY = (205, 205, 205)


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
        for net, x, y in bumps(settings):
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
        return share
    return None


def read_drops(path, net):
    if not path.is_file():
        fail(f"{path} was not written")
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY - volts if net == "VDD" else volts
            instance = row["Instance"].replace("\\", "")
            if instance not in drops or drop > drops[instance][0]:
                drops[instance] = (drop, float(row["X location"]), float(row["Y location"]))
    if not drops:
        fail(f"{path} holds no instance pin")
    return drops


# Fill, taps and end caps draw no current and are not in the netlist, so they are kept off the lists of instances.
def netlist_cells(path):
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    cells = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 3 and words[0] not in keywords and words[2].startswith("("):
                cells.add(words[1].lstrip("\\"))
    if not cells:
        fail(f"{path} has no cell instance")
    return cells


def read_feeds(path):
    return [tuple(float(value) for value in line.split(",")[:2]) for line in path.read_text().splitlines() if line]


# DROP MAP PICTURE
def colour(drop):
    share = drop / (LIMIT_PCT / 100 * SUPPLY)
    if share > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes((8, 2, 0, 0, 0))
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# Panels stand side by side, one for each bump phase, above a colour bar from 0 to the limit and beyond.
def draw_map(path, die_width, die_height, panels):
    columns, rows = int(-(-die_width // BIN_UM)), int(-(-die_height // BIN_UM))
    panel_width, panel_height = columns * PIXELS, rows * PIXELS
    width = MARGIN + len(panels) * (panel_width + MARGIN)
    bar_top = MARGIN + panel_height + MARGIN
    height = bar_top + BAR + MARGIN
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    for number, (drops, feeds) in enumerate(panels):
        left = MARGIN + number * (panel_width + MARGIN)
        bins = {}
        for drop, x, y in drops.values():
            key = (min(int(x // BIN_UM), columns - 1), min(int(y // BIN_UM), rows - 1))
            bins[key] = max(drop, bins.get(key, drop))
        for column in range(columns):
            for row in range(rows):
                shade = colour(bins[(column, row)]) if (column, row) in bins else EMPTY
                top = MARGIN + (rows - 1 - row) * PIXELS
                for dy in range(PIXELS):
                    pixels[top + dy][left + column * PIXELS:left + (column + 1) * PIXELS] = [shade] * PIXELS
        for x, y in feeds:
            cx = left + min(int(x / BIN_UM * PIXELS), panel_width - 1)
            cy = MARGIN + panel_height - 1 - min(int(y / BIN_UM * PIXELS), panel_height - 1)
            for dy in range(-3, 4):
                for dx in range(-3, 4):
                    if MARGIN <= cy + dy < MARGIN + panel_height and left <= cx + dx < left + panel_width:
                        edge = max(abs(dx), abs(dy)) == 3
                        pixels[cy + dy][cx + dx] = (0, 0, 0) if edge else (255, 255, 255)

    span = width - 2 * MARGIN
    limit = LIMIT_PCT / 100 * SUPPLY
    for offset in range(span):
        drop = offset / (span * 0.9) * limit
        shade = colour(drop) if offset < span * 0.9 else OVER
        for row in range(bar_top, bar_top + BAR):
            pixels[row][MARGIN + offset] = shade
    write_png(path, width, height, pixels)
    return width, height


# ACTIVITY REPORT
def activity_report(out, design, activity, heading, sources, cells, die_width, die_height):
    limit = LIMIT_PCT / 100 * SUPPLY
    drops, rails, failed = {}, [], 0
    for phase, net, _ in sources:
        drops[(net, phase)] = read_drops(out / f"{activity}.{phase}.{net}.csv", net)
        instance, (drop, x, y) = max(drops[(net, phase)].items(), key=lambda item: item[1][0])
        verdict = "ok" if drop <= limit else "OVER"
        failed += verdict != "ok"
        rails.append((net, phase, drop, instance, x, y, verdict))
    rails.sort(key=lambda rail: (rail[0], PHASES.index(rail[1])))

    lines = [f"{design} static IR drop, {activity}: {heading}",
             f"supply {SUPPLY} V at TT, limit {LIMIT_PCT}% per rail ({limit * 1e3:.1f} mV), bumps as signed off "
             f"and with VDD and VSS swapped, drop also against {SLOW_SUPPLY} V at SS",
             "worst instances are cells of the final netlist, without fill, taps and end caps",
             "",
             "RAILS",
             f"{'rail':<5} {'bumps':<11} {'drop mV':>8} {'drop %':>7} {'% SS':>7}  {'verdict':<7}  worst instance"]
    for net, phase, drop, instance, x, y, verdict in rails:
        lines.append(f"{net:<5} {phase:<11} {drop * 1e3:8.2f} {drop / SUPPLY * 100:7.3f} {drop / SLOW_SUPPLY * 100:7.3f}  "
                     f"{verdict:<7}  {instance} ({x:.2f}, {y:.2f})")

    for net, phase, *_ in rails:
        ranked = sorted(((instance, found) for instance, found in drops[(net, phase)].items() if instance in cells),
                        key=lambda item: item[1][0], reverse=True)[:WORST]
        lines += ["", f"WORST INSTANCES {net} {phase}",
                  f"{'rank':>4} {'drop mV':>8} {'drop %':>7} {'x':>8} {'y':>8}  instance"]
        for rank, (instance, (drop, x, y)) in enumerate(ranked, 1):
            lines.append(f"{rank:>4} {drop * 1e3:8.2f} {drop / SUPPLY * 100:7.3f} {x:8.2f} {y:8.2f}  {instance}")

    lines += ["", "MAPS"]
    for net in ("VDD", "VSS"):
        feeds = {phase: read_feeds(path) for phase, source_net, path in sources if source_net == net}
        picture = out / f"ir_{activity}_{net}.png"
        width, height = draw_map(picture, die_width, die_height,
                                 [(drops[(net, phase)], feeds[phase]) for phase in PHASES])
        lines.append(f"{picture.name:<22} {net} drop, {width} x {height} pixels, bumps as signed off on the left "
                     f"and swapped on the right")
    lines += [f"Each map shows the worst drop in every {BIN_UM:g} um square, from dark blue at 0 through green and "
              f"yellow to red at {limit * 1e3:.1f} mV.",
              "Magenta is beyond the limit, grey squares hold no cell pin, and white squares mark the bump feeds.",
              "The bar below the panels runs from 0 to the limit, with magenta beyond it.",
              ""]
    (out / f"ir_{activity}.rpt").write_text("\n".join(lines))
    return rails, failed


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times the workload and at the shift activity.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF with the power grid")
    parser.add_argument("--db", required=True, help="final database of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv of the same layout")
    parser.add_argument("--config", default="signoff/alcor_dstx.common.toml")
    parser.add_argument("--vcd", help="dump of the scan shift simulation; without it only functional power is solved, "
                                      "as for an estimate before routing")
    parser.add_argument("--scope", default="scan_sim_tb/dut")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--spef", help="parasitics for the shift activity")
    parser.add_argument("--liberty", nargs="+", required=True, help="TT views, macros' last")
    parser.add_argument("--tool", required=True, help="command that runs scripts/ir_check.tcl in the layout tool")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    activities = ACTIVITIES if arguments.vcd else ("functional",)
    if arguments.vcd and not arguments.spef:
        fail("the shift activity needs --spef")
    for name in [arguments.def_path, arguments.db, arguments.netlist, arguments.power, arguments.config] \
            + ([arguments.vcd, arguments.sdc, arguments.spef] if arguments.vcd else []) + arguments.liberty:
        if not Path(name).is_file():
            fail(f"input {name} is missing")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    for old in [out / "ir_check.rpt"] + [out / f"ir_{activity}.rpt" for activity in ACTIVITIES] \
            + [out / f"ir_{activity}_{net}.png" for activity in ACTIVITIES for net in ("VDD", "VSS")]:
        old.unlink(missing_ok=True)

    settings = read_settings(arguments.settings)
    sources = write_sources(arguments.settings, arguments.def_path, out)
    functional, total = functional_power(arguments.power, arguments.config, out)
    print(f"functional: {total * 1e3:.2f} mW, {FUNCTIONAL_SCALE} times sign-off's workload power")
    run(arguments.tool, arguments.db, "functional", functional, sources, out, arguments.liberty)
    share = 0.0
    if arguments.vcd:
        shift = shift_power(arguments.vcd, arguments.config, arguments.netlist, out)
        share = run(arguments.tool, arguments.db, "shift", shift, sources, out, arguments.liberty,
                    vcd=str(Path(arguments.vcd).resolve()), scope=arguments.scope, sdc=arguments.sdc,
                    spef=arguments.spef)

    # REPORTS
    headings = {
        "functional": f"{FUNCTIONAL_SCALE} times the power of sign-off's workload run, {total * 1e3:.2f} mW",
        "shift": f"the activity of the scan shift simulation, {share:.1f}% of pins annotated from its dump",
    }
    lines = [f"{'activity':<11} {'bumps':<11} {'net':<4} {'drop mV':>8} {'drop %':>7} {'% SS':>7}  worst instance",
             "-" * 100]
    cells = netlist_cells(arguments.netlist)
    failed, count = 0, 0
    for activity in activities:
        rails, over = activity_report(out, settings["design"], activity, headings[activity], sources, cells,
                                      settings["die_width"], settings["die_height"])
        failed += over
        for net, phase, drop, instance, x, y, verdict in sorted(rails, key=lambda rail: PHASES.index(rail[1])):
            count += 1
            lines.append(f"{activity:<11} {phase:<11} {net:<4} {drop * 1e3:8.2f} {drop / SUPPLY * 100:7.3f} "
                         f"{drop / SLOW_SUPPLY * 100:7.3f}  {instance} ({x:.2f}, {y:.2f}) {verdict}")
    lines.append(f"limit {LIMIT_PCT}% of {SUPPLY} V per rail ({LIMIT_PCT * SUPPLY * 10:.1f} mV); '% SS' is the drop "
                 f"against {SLOW_SUPPLY} V")
    report = "\n".join(lines) + "\n"
    (out / "ir_check.rpt").write_text(report)
    print(report, end="")
    reports = " and ".join(f"ir_{activity}.rpt" for activity in activities)
    print(f"ir_check.py: reports {reports} with their drop maps in {out}")
    if failed:
        print(f"ir_check.py: FAIL, {failed} of {count} over the limit")
        return 1
    print(f"ir_check.py: PASS, {count} of {count} within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
