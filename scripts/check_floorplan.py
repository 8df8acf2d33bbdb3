#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from own_check import PHYSICAL, Verdicts, kit_masters, placed_box, placed_point, read_def, read_settings

UTILIZATION_BAND = (51.0, 55.0)   # percent, the plan's 53% at the floorplan
MOST_ASPECT = 1.3
BUMP_PITCH = 50.0
TOP_SIGNAL_LAYER = 7
EPSILON = 0.0005

PIN_SIDES = [
    (r"frm_.*", "west"),
    (r"tx_.*|clk_line|rst_line_n", "east"),
    (r"ahb_.*|clk_ahb|rst_ahb_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|clk_core|rst_core_n", "north"),
    (r"pass_in\[\d+\]", "north"),
    (r"pass_out\[\d+\]", "south"),
]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", str(name))
    return int(match[1]) if match else None


def layer_range(text):
    ends = [layer_number(part) for part in str(text).split("-")]
    return ends if None not in ends else None


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def near(a, b, tolerance=EPSILON):
    return abs(a - b) <= tolerance


# OUTLINE

def check_outline(verdicts, design, settings):
    width, height = design.width, design.height
    wanted = (settings.get("die_width"), settings.get("die_height"))
    verdicts.item("outline", near(width, wanted[0] or -1) and near(height, wanted[1] or -1),
                  f"die {width:.3f} x {height:.3f} um, settings {wanted[0]} x {wanted[1]} um")

    aspect = max(width, height) / min(width, height)
    verdicts.item("aspect", aspect <= MOST_ASPECT, f"{aspect:.3f}, at most {MOST_ASPECT}")

    most_width = settings.get("most_die_width")
    if most_width is not None:
        verdicts.item("width", isinstance(most_width, float) and width <= most_width + EPSILON,
                      f"{width:.3f} um, at most {most_width} um for the slice column")

    channel = settings.get("channel_height")
    if not isinstance(channel, float):
        verdicts.item("slice_pitch", False, "flow settings give no channel_height")
        return
    pitch = height + channel
    steps = pitch / BUMP_PITCH
    verdicts.item("slice_pitch", near(steps, round(steps), 1e-6) and steps >= 1,
                  f"die height {height:.3f} + channel {channel:.3f} = {pitch:.3f} um, {steps:.4f} bump pitches of {BUMP_PITCH:g} um")


# UTILIZATION

def scan_twin(master_name, masters):
    twin = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", master_name)
    return masters.get(twin, masters.get(master_name)) if twin != master_name else masters.get(master_name)


def counted(master_name):
    # Cells, taps and macros count, as in sign-off's figure; fill and decaps do not.
    return not PHYSICAL.fullmatch(master_name) or master_name.startswith("TAPCELL")


def check_utilization(verdicts, design, floorplan, masters):
    core = design.width * design.height
    placed = sum(masters[c.master].width * masters[c.master].height for c in design.components.values()
                 if c.master in masters and counted(c.master))
    if floorplan is None:
        verdicts.item("utilization", False, f"no floorplan DEF given, so the starting utilization is unknown "
                                            f"(placed: {100 * placed / core:.1f}%)")
        return

    # Every plain flop of the floorplan counts at the size of the scan flop that replaces it.
    area, unknown = 0.0, set()
    for component in floorplan.components.values():
        master = scan_twin(component.master, masters)
        if master is None:
            unknown.add(component.master)
        elif counted(component.master):
            area += master.width * master.height
    percent = 100 * area / core
    low, high = UTILIZATION_BAND
    verdicts.item("utilization", low <= percent <= high and not unknown,
                  f"{percent:.1f}% at the floorplan with scan flops, band {low:g} to {high:g}% "
                  f"(placed: {100 * placed / core:.1f}%)" + (f"; no LEF for {sorted(unknown)[:3]}" if unknown else ""))


# MACROS

def pin_side(component, master, box):
    if component.orient in ("W", "E", "FW", "FE"):
        return f"turned {component.orient}"
    centres = []
    for pin, shapes in master.shapes.items():
        if master.pins.get(pin, ("", ""))[1] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in shapes:
            centres.append(placed_point(component, master, (x0 + x1) / 2, (y0 + y1) / 2))
    if not centres:
        return "unknown"
    mean_x = sum(x for x, _ in centres) / len(centres)
    mean_y = sum(y for _, y in centres) / len(centres)
    distances = {"west": mean_x - box[0], "east": box[2] - mean_x, "south": mean_y - box[1], "north": box[3] - mean_y}
    return min(distances, key=distances.get)


def check_macros(verdicts, design, masters, settings):
    die = design.die
    boxes, sides = {}, {}
    by_master = defaultdict(list)
    for component in design.components.values():
        master = masters.get(component.master)
        if master and master.is_block:
            boxes[component.name] = placed_box(component, master)
            sides[component.name] = pin_side(component, master, boxes[component.name])
            by_master[component.master].append(component.name)
    row_limit = settings.get("row_limit", 14.0)
    site = settings.get("site_width", 0.054)

    # FRAME BUFFER
    buffers = sorted(by_master.get(settings.get("frame_buffer_master"), []), key=lambda name: boxes[name][0])
    tables = by_master.get(settings.get("table_master"), [])
    field_west = min((boxes[name][0] for name in tables), default=die[2])
    faults = []
    if len(buffers) != 2:
        faults.append(f"{len(buffers)} frame buffer macros, not 2")
    else:
        first, second = (boxes[name] for name in buffers)
        if not near(first[0], die[0]):
            faults.append(f"FB0 at x {first[0]:.3f}, not flush with the west edge")
        channel = second[0] - first[2]
        if abs(channel - settings.get("frame_buffer_channel", 0.0)) > site + EPSILON:
            faults.append(f"channel between FB0 and FB1 {channel:.3f} um, settings {settings.get('frame_buffer_channel')}")
        for name in buffers:
            box = boxes[name]
            if sides[name] != "east":
                faults.append(f"{name} has its pins facing {sides[name]}")
            if box[1] - die[1] < row_limit or die[3] - box[3] < row_limit:
                faults.append(f"{name} leaves {box[1] - die[1]:.2f} um below and {die[3] - box[3]:.2f} um above, under {row_limit:g}")
            if box[2] > field_west:
                faults.append(f"{name} reaches x {box[2]:.2f}, east of the table field at {field_west:.2f}")
    verdicts.item("frame_buffer", not faults and len(buffers) == 2, "; ".join(faults) or
                  f"FB0 flush west, FB1 beyond a {boxes[buffers[1]][0] - boxes[buffers[0]][2]:.3f} um channel, both with pins east")

    # ASSOCIATION TABLE
    faults = []
    align = settings.get("table_field_align")
    if align not in ("south", "centre"):
        faults.append(f"flow settings give table_field_align {align}, not south or centre")
    columns = defaultdict(list)
    for name in tables:
        columns[round(boxes[name][0], 3)].append(name)
    if len(tables) != 9 or len(columns) != 3 or any(len(names) != 3 for names in columns.values()):
        faults.append(f"{len(tables)} table macros in {len(columns)} columns of {sorted(len(v) for v in columns.values())}")
    else:
        xs = sorted(columns)
        for x in xs:
            names = sorted(columns[x], key=lambda name: boxes[name][1])
            stack = [boxes[name] for name in names]
            gap = settings.get("table_gap", 0.0)
            if any(abs(upper[1] - lower[3] - gap) > 0.01 for lower, upper in zip(stack, stack[1:])):
                faults.append(f"column at x {x:.3f} is not one stack with {gap:g} um between its macros")
            bottom, top = stack[0][1], stack[-1][3]
            below, above = bottom - die[1], die[3] - top
            if align == "centre":
                if abs(below - above) > 0.1:
                    faults.append(f"column at x {x:.3f} leaves {below:.2f} um below and {above:.2f} um above, not centred")
                    continue
                other = min(below, above)
            elif near(bottom, die[1]):
                other = above
            elif near(top, die[3]):
                other = below
            else:
                faults.append(f"column at x {x:.3f} touches neither the north nor the south edge")
                continue
            if other < row_limit:
                faults.append(f"column at x {x:.3f} leaves {other:.2f} um of rows on its open side, under {row_limit:g}")
        for west, east in zip(xs, xs[1:]):
            channel = boxes[columns[east][0]][0] - boxes[columns[west][0]][2]
            if abs(channel - settings.get("table_channel", 0.0)) > site + EPSILON:
                faults.append(f"channel of {channel:.3f} um between columns at {west:.3f} and {east:.3f}, settings {settings.get('table_channel')}")
        for name in tables:
            if sides[name] != "west":
                faults.append(f"{name} has its pins facing {sides[name]}")
    placed = "centred in height" if align == "centre" else "flush with an edge"
    verdicts.item("table", not faults, "; ".join(faults[:4]) or f"three columns of three, {placed}, pins west, channels as set")

    # OVERLAP AND DIE
    faults = [f"{name} outside the die" for name, box in boxes.items()
              if box[0] < die[0] - EPSILON or box[1] < die[1] - EPSILON or box[2] > die[2] + EPSILON or box[3] > die[3] + EPSILON]
    names = sorted(boxes)
    faults += [f"{a} overlaps {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    faults += [f"{name} is {design.components[name].status or 'unplaced'}" for name in names
               if design.components[name].status not in ("FIXED", "FIRM", "COVER")]
    verdicts.item("macro_placement", not faults and boxes, "; ".join(faults[:4]) or f"{len(boxes)} macros fixed inside the die, none overlapping")
    return boxes


# ROWS AND KEEP-OUTS

def narrow_gaps(boxes, die, limit):
    # Strips between a macro and the nearest macro or die edge that are too narrow for rows
    obstacles = list(boxes.values())
    gaps = []
    for box in obstacles:
        others = [other for other in obstacles if other is not box]
        west = max([die[0]] + [o[2] for o in others if o[2] <= box[0] + EPSILON and o[1] < box[3] and o[3] > box[1]])
        east = min([die[2]] + [o[0] for o in others if o[0] >= box[2] - EPSILON and o[1] < box[3] and o[3] > box[1]])
        south = max([die[1]] + [o[3] for o in others if o[3] <= box[1] + EPSILON and o[0] < box[2] and o[2] > box[0]])
        north = min([die[3]] + [o[1] for o in others if o[1] >= box[3] - EPSILON and o[0] < box[2] and o[2] > box[0]])
        for strip, size in (((west, box[1], box[0], box[3]), box[0] - west), ((box[2], box[1], east, box[3]), east - box[2]),
                            ((box[0], south, box[2], box[1]), box[1] - south), ((box[0], box[3], box[2], north), north - box[3])):
            if EPSILON < size < limit and strip not in gaps:
                gaps.append(strip)
    return gaps


def check_rows(verdicts, design, masters, boxes, settings):
    limit = settings.get("row_limit", 14.0)
    halo = settings.get("macro_halo", 0.0)
    narrow = [row for row in design.rows if row.width < limit - EPSILON]
    gaps = narrow_gaps(boxes, design.die, limit)
    in_gaps = [row for row in design.rows for gap in gaps if overlap((row.x, row.y, row.x + row.width, row.y + row.height), gap)]
    under = [row for row in design.rows for box in boxes.values()
             if overlap((row.x, row.y, row.x + row.width, row.y + row.height), grown(box, halo - EPSILON))]
    faults = []
    if narrow:
        faults.append(f"{len(narrow)} rows narrower than {limit:g} um ({narrow[0].name}, {narrow[0].width:.2f} um)")
    if in_gaps:
        faults.append(f"{len(in_gaps)} rows in {len(gaps)} strips under {limit:g} um beside macros ({in_gaps[0].name})")
    if under:
        faults.append(f"{len(under)} rows within the {halo:g} um halo of a macro ({under[0].name})")
    verdicts.item("short_rows", not faults and design.rows, "; ".join(faults) or
                  f"{len(design.rows)} rows, none under {limit:g} um wide, none in the {len(gaps)} narrow strips beside macros")

    intruders = []
    for component in design.components.values():
        master = masters.get(component.master)
        if not master or master.is_block or component.status not in ("PLACED", "FIXED", "FIRM"):
            continue
        box = placed_box(component, master)
        if any(overlap(box, grown(macro, halo - EPSILON)) for macro in boxes.values()) or \
                any(overlap(box, gap) for gap in gaps):
            intruders.append(component.name)
    verdicts.item("keepouts", not intruders, f"{len(intruders)} cells inside a macro halo or a narrow strip"
                  + (f" ({', '.join(intruders[:3])})" if intruders else ""))


# PINS

def side_of(box, die):
    touching = [side for side, hit in (("west", near(box[0], die[0])), ("east", near(box[2], die[2])),
                                       ("south", near(box[1], die[1])), ("north", near(box[3], die[3]))) if hit]
    return touching[0] if len(touching) == 1 else "+".join(touching) or "inside"


def check_pins(verdicts, design):
    wrong, unplaced, unknown = [], [], []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, pin.name)), None)
        if wanted is None:
            unknown.append(pin.name)
        elif not pin.placed:
            unplaced.append(pin.name)
        elif side_of(pin.box, design.die) != wanted:
            wrong.append(f"{pin.name} on {side_of(pin.box, design.die)}, not {wanted}")
    faults = ([f"{len(wrong)} pins on the wrong side: {'; '.join(wrong[:3])}"] * bool(wrong)
              + [f"{len(unplaced)} unplaced ({', '.join(unplaced[:3])})"] * bool(unplaced)
              + [f"{len(unknown)} with no side in the plan ({', '.join(unknown[:3])})"] * bool(unknown))
    signals = sum(1 for pin in design.pins.values() if pin.use not in ("POWER", "GROUND"))
    verdicts.item("pin_sides", not faults, "; ".join(faults) or f"{signals} signal pins on their planned edges")

    bits = sorted(int(name[8:-1]) for name in design.pins if re.fullmatch(r"pass_in\[\d+\]", name))
    apart = []
    for bit in bits:
        north, south = design.pins.get(f"pass_in[{bit}]"), design.pins.get(f"pass_out[{bit}]")
        if not south or not north.placed or not south.placed:
            apart.append(f"bit {bit} unplaced")
            continue
        x_in, x_out = (north.box[0] + north.box[2]) / 2, (south.box[0] + south.box[2]) / 2
        if not near(x_in, x_out):
            apart.append(f"bit {bit}: {x_in:.3f} against {x_out:.3f} um")
    verdicts.item("pass_bus_pins", bits and not apart and len(bits) == 576,
                  f"{len(bits)} bits" + (f"; {len(apart)} not aligned: {'; '.join(apart[:3])}" if apart else
                                         ", each pass_out[i] at the x of pass_in[i]"))


# ROUTING LAYERS

def check_layers(verdicts, design, settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        span = layer_range(settings.get(key, ""))
        if span is None:
            faults.append(f"settings {key} = {settings.get(key)!r} is no layer range")
        elif min(span) < 1 or max(span) > TOP_SIGNAL_LAYER:
            faults.append(f"settings {key} = {settings.get(key)} reaches beyond M1 to M{TOP_SIGNAL_LAYER}")
    for key in ("side_pin_layer", "bus_pin_layer", "top_pin_layer"):
        number = layer_number(settings.get(key))
        if number is None or not 1 <= number <= TOP_SIGNAL_LAYER:
            faults.append(f"settings {key} = {settings.get(key)}")
    high_pins = [pin.name for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")
                 and not 1 <= (layer_number(pin.layer) or 0) <= TOP_SIGNAL_LAYER]
    if high_pins:
        faults.append(f"{len(high_pins)} signal pins off M1 to M{TOP_SIGNAL_LAYER} ({', '.join(high_pins[:3])})")
    high_nets = [net for net, layers in design.net_layers.items()
                 if any((layer_number(layer) or 0) > TOP_SIGNAL_LAYER for layer in layers)]
    if high_nets:
        faults.append(f"{len(high_nets)} signal nets routed above M{TOP_SIGNAL_LAYER} ({', '.join(high_nets[:3])})")
    routed = len(design.net_layers)
    verdicts.item("layers", not faults, "; ".join(faults) or
                  f"signals {settings.get('signal_layers')}, clocks {settings.get('clock_layers')}, pins and "
                  f"{routed} routed nets within M1 to M{TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed layout and the flow settings to the floorplan.")
    parser.add_argument("placed", help="placed (or later) DEF")
    parser.add_argument("--floorplan", help="DEF written at the floorplan, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", default=None, help="list of open items (default: signoff/pending)")
    arguments = parser.parse_args()

    verdicts = Verdicts("floorplan")
    missing = [path for path in (arguments.placed, arguments.floorplan, arguments.settings) if path and not Path(path).is_file()]
    if missing:
        verdicts.item("inputs", False, f"no file {', '.join(missing)}")
        return verdicts.finish(*([arguments.pending] if arguments.pending else []))
    settings = read_settings(arguments.settings)
    masters = kit_masters()
    design = read_def(arguments.placed, site_height=settings.get("row_height", 0.27))
    floorplan = read_def(arguments.floorplan, sections=("COMPONENTS",)) if arguments.floorplan else None

    check_outline(verdicts, design, settings)
    check_utilization(verdicts, design, floorplan, masters)
    boxes = check_macros(verdicts, design, masters, settings)
    check_rows(verdicts, design, masters, boxes, settings)
    check_pins(verdicts, design)
    check_layers(verdicts, design, settings)

    return verdicts.finish(*([arguments.pending] if arguments.pending else []))


if __name__ == "__main__":
    sys.exit(main())
