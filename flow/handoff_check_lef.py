#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from pin_order import Fault, read_def  # noqa: E402

LISTED = 8                  # names printed for each fault


# LEF READER

def read_lef(path, units):
    macros = {}
    macro, pin, pin_name, section = None, None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin, pin_name = {"direction": "", "use": "SIGNAL", "shapes": set()}, words[1]
                macro["pins"][pin_name] = pin
                section = pin["shapes"]
            elif words[0] == "OBS":
                pin, section = None, "obstructions"
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                box = tuple(round(number * units) for number in numbers[-4:])
                if section == "obstructions":
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif section is not None:
                    section.add((layer, *box))
            elif words[0] == "END" and pin is not None and words[1:] == [pin_name]:
                pin, section = None, None
    return macros


# CHECKS

def listed(names):
    names = sorted(names)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def compare(design, units, die, def_pins, macro):
    faults = []
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if macro["size"] is None:
        faults.append("no SIZE")
    elif any(abs(lef - defined) * units > 0.5 for lef, defined in zip(macro["size"], (width, height))):
        faults.append(f"SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, the DEF's die is "
                      f"{width:.3f} x {height:.3f} um")
    if macro["origin"] != (0.0, 0.0) or die[:2] != (0, 0):
        faults.append(f"ORIGIN {macro['origin']} against a die corner at {die[:2]}")

    lef_pins = macro["pins"]
    defined = {pin.name: pin for pin in def_pins}
    missing = set(defined) - set(lef_pins)
    extra = set(lef_pins) - set(defined)
    if missing:
        faults.append(f"{len(missing)} DEF pins not in the LEF: {listed(missing)}")
    if extra:
        faults.append(f"{len(extra)} LEF pins not in the DEF: {listed(extra)}")

    turned, moved, supplies = [], [], []
    for name in set(defined) & set(lef_pins):
        source, abstract = defined[name], lef_pins[name]
        if source.direction != abstract["direction"] or source.use != abstract["use"]:
            turned.append(name)
        shapes = {(layer, x0, y0, x1, y1) for layer, x0, y0, x1, y1 in source.shapes}
        if source.use in ("POWER", "GROUND"):
            # The abstract may add the rails and straps of lower layers, but must keep every DEF strap.
            if not shapes <= abstract["shapes"]:
                supplies.append(name)
        elif shapes != abstract["shapes"]:
            moved.append(name)
    if turned:
        faults.append(f"{len(turned)} pins of another direction or use: {listed(turned)}")
    if moved:
        faults.append(f"{len(moved)} pins whose shapes differ from the DEF: {listed(moved)}")
    if supplies:
        faults.append(f"{len(supplies)} supply pins without every DEF strap: {listed(supplies)}")

    outside = [name for name in lef_pins if lef_pins[name]["use"] not in ("POWER", "GROUND")
               and any(x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]
                       for _, x0, y0, x1, y1 in lef_pins[name]["shapes"])]
    if outside:
        faults.append(f"{len(outside)} signal pins reach outside the die: {listed(outside)}")
    return faults


def overhang(die, macro):
    boxes = [box for boxes in macro["obstructions"].values() for box in boxes]
    boxes += [shape[1:] for pin in macro["pins"].values() for shape in pin["shapes"]]
    return max([0] + [max(die[0] - x0, die[1] - y0, x1 - die[2], y1 - die[3]) for x0, y0, x1, y1 in boxes])


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with the DEF it was written from.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--cell", help="the abstract's cell name, by default the DEF's design")
    arguments = parser.parse_args()
    name = Path(arguments.lef).name

    try:
        design, units, die, def_pins = read_def(arguments.def_file)
        design = arguments.cell or design
        macros = read_lef(arguments.lef, units)
        if design not in macros:
            raise Fault(f"no MACRO {design}, only {listed(macros) or 'none'}")
        faults = compare(design, units, die, def_pins, macros[design])
    except (Fault, OSError, IndexError, ValueError, KeyError) as error:
        faults = [str(error) or type(error).__name__]

    if faults:
        for fault in faults:
            print(f"FAULT {name}: {fault}")
        print(f"CHECK lef {name}: fail, {len(faults)} faults")
        return 1

    macro = macros[design]
    signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    supplies = ", ".join(f"{pin} on {' '.join(sorted({shape[0] for shape in value['shapes']}))}"
                         for pin, value in sorted(macro["pins"].items()) if value["use"] in ("POWER", "GROUND"))
    print(f"CHECK lef {name}: pass, {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, {signals} signal pins "
          f"as in the DEF, {supplies}, obstructions on {' '.join(macro['obstructions'])}, "
          f"shapes up to {overhang(die, macro) / units:.3f} um beyond the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
