#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys
from pathlib import Path

from own_check import read_settings

WIDTH = 576
CLOCK = "clk_core"
CLOCK_SLEW = 20.0           # ps at the clk_core pin
WIRE_LAYER = "M5"
EDGES = ("rise", "fall")


class Fault(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"[^"]*"|[{}():;,]|[^\s{}():;,"\\]+|.', re.S)


def tokens(text, name):
    for match in TOKEN.finditer(text):
        token = match[0]
        if token in ("\\", '"'):
            raise Fault(f"{name}: stray {token} at offset {match.start()}")
        if not token.isspace() and not token.startswith(("/*", "\\")):
            yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    stream = tokens(path.read_text(), path.name)
    root = Group("", [])
    stack = [root]
    for token in stream:
        if token == "}":
            if len(stack) == 1:
                raise Fault(f"{path.name}: a group is closed that was never opened")
            stack.pop()
            continue
        if token == ";":
            continue
        separator = next(stream, None)
        if separator == ":":
            value = []
            for item in stream:
                if item == ";":
                    break
                if item in ("{", "}"):
                    raise Fault(f"{path.name}: attribute {token} is not ended by a semicolon")
                value.append(unquote(item))
            stack[-1].simple[token] = " ".join(value)
        elif separator == "(":
            arguments = [unquote(item) for item in iter(lambda: next(stream, ")"), ")") if item != ","]
            after = next(stream, None)
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            elif after in (";", "}"):
                stack[-1].complex.setdefault(token, []).append(arguments)
                if after == "}":
                    stack.pop()
            else:
                raise Fault(f"{path.name}: {token}(...) is followed by {after!r}")
        else:
            raise Fault(f"{path.name}: {token} is followed by {separator!r}")
    if len(stack) != 1:
        raise Fault(f"{path.name}: {len(stack) - 1} groups are left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Fault(f"{path.name}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


# TABLES
class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.arguments[0] if group.arguments else "")
        if template is None:
            raise Fault(f"{where}: {group.kind} uses an unknown template")
        self.variables = [template.simple[key] for key in ("variable_1", "variable_2") if key in template.simple]
        self.indices = []
        for number in range(1, len(self.variables) + 1):
            own = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not own:
                raise Fault(f"{where}: {group.kind} has no index_{number}")
            self.indices.append(numbers(own[0][0]))
        if "values" not in group.complex:
            raise Fault(f"{where}: {group.kind} has no values")
        rows = [numbers(row) for row in group.complex["values"][0]]
        if len(self.variables) == 1:
            rows = [sum(rows, [])]
        shape = [len(index) for index in self.indices]
        if len(self.variables) == 1 and len(rows[0]) != shape[0] or len(self.variables) == 2 and (
                len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise Fault(f"{where}: {group.kind} values do not match its indices {shape}")
        self.rows = rows
        self.where = f"{where} {group.kind}"

    def at(self, **point):
        values = []
        for variable in self.variables:
            if variable not in point:
                raise Fault(f"{self.where}: no value given for {variable}")
            values.append(point[variable])
        if len(values) == 1:
            return interpolate(self.indices[0], self.rows[0], values[0])
        column = [interpolate(self.indices[1], row, values[1]) for row in self.rows]
        return interpolate(self.indices[0], column, values[0])


# Points beyond the ends are extrapolated from the last segment, as timers do.
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


# BUS ARCS
class View:
    def __init__(self, path):
        library = parse_liberty(path)
        if library.simple.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
            raise Fault(f"{path.name}: units are not ps and fF")
        self.name = path.name
        self.templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
        self.pins = {}
        cells = library.children("cell")
        if len(cells) != 1:
            raise Fault(f"{path.name}: expected one cell, found {len(cells)}")
        for group in cells[0].groups:
            members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                for name in pin.arguments:
                    self.pins[name] = pin

    def arcs(self, pin_name, timing_type):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise Fault(f"{self.name}: {pin_name} is missing")
        return [arc for arc in pin.children("timing")
                if arc.simple.get("related_pin") == CLOCK and arc.simple.get("timing_type") == timing_type]

    def table(self, arc, kind, where):
        groups = arc.children(kind)
        if len(groups) != 1:
            raise Fault(f"{self.name}: {where} has {len(groups)} {kind} tables")
        return Table(groups[0], self.templates, f"{self.name}: {where}")

    def capacitance(self, pin_name):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise Fault(f"{self.name}: {pin_name} is missing")
        if "capacitance" not in pin.simple:
            raise Fault(f"{self.name}: {pin_name} has no capacitance")
        return float(pin.simple["capacitance"])

    # Early and late clock-to-output times stand in two arcs, the early one marked by an sdf_cond. The load axis
    # starts at the port's own capacitance, the net inside the block, which a timer adds to the load outside it.
    def output(self, bit):
        pin = f"pass_out[{bit}]"
        arcs = self.arcs(pin, "rising_edge")
        early = [arc for arc in arcs if "sdf_cond" in arc.simple]
        late = [arc for arc in arcs if "sdf_cond" not in arc.simple]
        if len(early) != 1 or len(late) != 1:
            raise Fault(f"{self.name}: {pin} has {len(early)} early and {len(late)} late arcs from {CLOCK}, "
                        "expected one of each")
        load = self.capacitance(pin) + self.load
        result = {}
        for timing, arc in (("early", early[0]), ("late", late[0])):
            for edge in EDGES:
                where = f"{pin} {timing} {edge}"
                delay = self.table(arc, f"cell_{edge}", where).at(
                    input_net_transition=CLOCK_SLEW, total_output_net_capacitance=load)
                slew = self.table(arc, f"{edge}_transition", where).at(
                    input_net_transition=CLOCK_SLEW, total_output_net_capacitance=load)
                result[timing, edge] = (delay, slew)
        return result

    def constraint(self, bit, timing_type, data_slews):
        pin = f"pass_in[{bit}]"
        arcs = self.arcs(pin, timing_type)
        if len(arcs) != 1:
            raise Fault(f"{self.name}: {pin} has {len(arcs)} {timing_type} arcs from {CLOCK}, expected one")
        result = {}
        for edge in EDGES:
            result[edge] = self.table(arcs[0], f"{edge}_constraint", f"{pin} {timing_type} {edge}").at(
                related_pin_transition=CLOCK_SLEW, constrained_pin_transition=data_slews[edge])
        return result


# BUS TIMES
# Bit i of the slice above drives bit i of the slice below, so the data slew at pass_in[i] is that of pass_out[i].
# Each entry is (bit, edge, clock to pass_out, slew, pass_in check).
def bus_times(view, corner):
    timing = "early" if corner == "ff" else "late"
    check = "hold_rising" if corner == "ff" else "setup_rising"
    bits = []
    for bit in range(WIDTH):
        output = view.output(bit)
        if any(output["early", edge][0] > output["late", edge][0] for edge in EDGES):
            raise Fault(f"{view.name}: pass_out[{bit}] has an early delay above its late one")
        slews = {edge: output[timing, edge][1] for edge in EDGES}
        constraint = view.constraint(bit, check, slews)
        for edge in EDGES:
            bits.append((bit, edge, output[timing, edge][0], slews[edge], constraint[edge]))
    return bits


# INPUTS OF THE PROJECT
def layer_rc(path, layer):
    text = Path(path).read_text()
    match = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        raise Fault(f"{path}: no set_layer_rc for {layer}")
    return float(match[1]), float(match[2])


def tcl_variable(path, name):
    value = read_settings(path).get(name)
    if not isinstance(value, float):
        raise Fault(f"{path}: {name} is not set")
    return value


def grade_period(path, grade):
    script = f"source {{{path}}}; puts \"$core_period $core_setup_uncertainty\""
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env={**os.environ, "GRADE": grade})
    if run.returncode != 0:
        raise Fault(f"{path}: grade {grade}: {run.stderr.strip()}")
    period, uncertainty = (float(item) for item in run.stdout.split())
    return period, uncertainty


def hold_uncertainty(path):
    match = re.search(r"set_clock_uncertainty\s+-hold\s+(\S+)", Path(path).read_text())
    if not match:
        raise Fault(f"{path}: no hold uncertainty")
    return float(match[1])


# REPORT
def bit_name(port, entry):
    return f"{port}[{entry[0]}] {entry[1]}"


def row(label, value, note=""):
    return f"  {label:<32}{value:8.1f} ps   {note}".rstrip()


# The wire only delays the data, so the hold window leaves it out.
def hold_window(view, grade, hold_margin, lines):
    bits = bus_times(view, "ff")
    fastest = min(bits, key=lambda entry: entry[2])
    hold = max(bits, key=lambda entry: entry[4])
    margin = fastest[2] - hold[4]
    paired = min(bits, key=lambda entry: entry[2] - entry[4])
    late_by = margin - hold_margin
    lines += [
        f"grade {grade}, FF ({view.name})",
        row(f"least {CLOCK} to pass_out", fastest[2], bit_name("pass_out", fastest)),
        row("largest pass_in hold", hold[4], f"{bit_name('pass_in', hold)}, data slew {hold[3]:.1f} ps"),
        row("delay beyond hold", margin),
        row("hold uncertainty", hold_margin),
        row("slice below may be late by", late_by),
        row("tightest bit, delay less hold", paired[2] - paired[4], f"bit {paired[0]} {paired[1]}"),
        "",
    ]
    return grade, "FF", fastest[2], hold[4], margin, "late", late_by


def setup_window(view, grade, period, uncertainty, wire, lines):
    bits = bus_times(view, "ss")
    slowest = max(bits, key=lambda entry: entry[2])
    setup = max(bits, key=lambda entry: entry[4])
    need = slowest[2] + setup[4]
    paired = max(bits, key=lambda entry: entry[2] + entry[4])
    # Elmore delay of the wire into the largest pass_in pin, added to the view's delay at the lumped load. The
    # platform gives kohm/um and fF/um, so it comes out in ps.
    resistance, capacitance = wire
    pin = max(view.capacitance(f"pass_in[{bit}]") for bit in range(WIDTH))
    wire_delay = resistance * (capacitance / 2 + pin)
    cycle = period - uncertainty
    early_by = cycle - need - wire_delay
    lines += [
        f"grade {grade}, SS ({view.name})",
        row(f"slowest {CLOCK} to pass_out", slowest[2], bit_name("pass_out", slowest)),
        row("largest pass_in setup", setup[4], f"{bit_name('pass_in', setup)}, data slew {setup[3]:.1f} ps"),
        row("delay and setup", need),
        row("wire", wire_delay, f"into {pin:.2f} fF, the largest pass_in pin"),
        row("period less setup uncertainty", cycle, f"{period:g} less {uncertainty:g}"),
        row("slice below may be early by", early_by),
        row("tightest bit, delay and setup", paired[2] + paired[4], f"bit {paired[0]} {paired[1]}"),
        "",
    ]
    return grade, "SS", slowest[2], setup[4], need, "early", early_by


def main():
    parser = argparse.ArgumentParser(description="Timing window of the passing bus across the channel")
    parser.add_argument("handoff", type=Path, help="folder of the hand-off views")
    parser.add_argument("--top", default="alcor_dstx")
    parser.add_argument("--grades", nargs="+", default=["1250", "1125"])
    parser.add_argument("--settings", default="flow/settings.tcl", help="holds channel_height")
    parser.add_argument("--rc", required=True, help="the platform's layer RC (set_layer_rc)")
    parser.add_argument("--grade-tcl", default="constraints/grade.tcl")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="holds the hold uncertainty")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    if arguments.report.exists():
        arguments.report.unlink()
    try:
        views = {}
        missing = []
        for grade in arguments.grades:
            for corner in ("ff", "ss"):
                path = arguments.handoff / f"{arguments.top}_func_{grade}_{corner}.lib"
                if path.is_file() and path.stat().st_size:
                    views[grade, corner] = path
                else:
                    missing.append(path.name)
        if missing:
            raise Fault(f"{arguments.handoff}: missing or empty views: {', '.join(missing)}")

        length = tcl_variable(arguments.settings, "channel_height")
        resistance, capacitance = layer_rc(arguments.rc, WIRE_LAYER)
        wire = (resistance * length, capacitance * length)
        hold_margin = hold_uncertainty(arguments.sdc)
        lines = [
            f"views       {arguments.handoff}",
            f"clock       {CLOCK} slew {CLOCK_SLEW:g} ps at the pin",
            "load        the wire and the view's largest pass_in pin on each pass_out bit, beyond the port's own"
            " capacitance",
            f"wire        {WIRE_LAYER}, {length:g} um (channel_height, {arguments.settings}),"
            f" {resistance * 1000:.2f} ohm/um and {capacitance:.4f} fF/um ({arguments.rc}),"
            f" {wire[0] * 1000:.0f} ohm and {wire[1]:.2f} fF",
            "",
        ]

        # Each pass_out bit drives the channel's wire and the largest pass_in pin of the view.
        def loaded(path):
            view = View(path)
            view.load = wire[1] + max(view.capacitance(f"pass_in[{bit}]") for bit in range(WIDTH))
            return view

        summaries = []
        for grade in arguments.grades:
            summaries.append(hold_window(loaded(views[grade, "ff"]), grade, hold_margin, lines))
            period, uncertainty = grade_period(arguments.grade_tcl, grade)
            summaries.append(setup_window(loaded(views[grade, "ss"]), grade, period, uncertainty, wire, lines))
    except Fault as fault:
        print(f"pass-window: {fault}", file=sys.stderr)
        return 1

    table = [f"{'grade':<6} {'corner':<6} {'clock to out':>12} {'check':>8} {'combined':>9}  edge at the slice below"]
    for grade, corner, delay, check, combined, direction, room in summaries:
        table.append(f"{grade:<6} {corner:<6} {delay:12.1f} {check:8.1f} {combined:9.1f}"
                     f"  up to {room:.1f} ps {direction}")
    arguments.report.write_text("\n".join(lines + table) + "\n")
    print("\n".join(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
