#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

from scan_sim import write_cells

# The kit's SRAM models OR the written word into the old one, which keeps an unknown word unknown for good. The
# copies write the word as the macro does.
OR_ON_WRITE = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)")

# A clock gate whose latched enable is unknown passes no edge here. A flop takes a clock that goes from 0 to X as
# an edge, so the open model would reset a bank whose gate is held by the unknown state that it guards.
GATE_OUTPUT = "assign GCLK = CLK & enabled;"
RESET_GATE_OUTPUT = "assign GCLK = CLK & (enabled === 1'b1);"

# Cells that pass a clock on unchanged or inverted, with their input and output pins
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SYNCHRONOUS_RESET = "$_SDFF"

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def write_models(models, out):
    copies = []
    for model in models:
        with open(model) as stream:
            text = stream.read()
        text, count = OR_ON_WRITE.subn("mem[addr_in] <= wd_in", text)
        if count != 1:
            sys.exit(f"reset sim: no write statement found to correct in {model}")
        copy = os.path.join(out, os.path.basename(model))
        with open(copy, "w") as stream:
            stream.write(text)
        copies.append(copy)
    return copies


def close_unknown_gates(cells):
    with open(cells) as stream:
        text = stream.read()
    gates = len(re.findall(r"^module ICG", text, re.M))
    text, count = re.subn(re.escape(GATE_OUTPUT), RESET_GATE_OUTPUT, text)
    if count != gates:
        sys.exit(f"reset sim: {gates} clock gate models in {cells}, but {count} outputs found to change")
    with open(cells, "w") as stream:
        stream.write(text)


# NETLIST

def net_name(text):
    return re.sub(r"\s+", "", text).replace("\\", "")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    instances = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[net_name(name)] = (cell, pins)
    return instances


def cell_outputs(cells):
    outputs = {}
    with open(cells) as stream:
        for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", stream.read(), re.M | re.S):
            outputs[match.group(1)] = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", match.group(2), re.M)
    return outputs


# Every flop whose clock pin is reached from a bank gate's output through clock buffers, inverters and further
# gates. The shift-group gates sit at the roots of the trees and are not bank gates.
def find_gated_flops(instances, shift_gates):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads[net].append((name, pin))

    gates = sorted(name for name, (cell, _) in instances.items()
                   if cell.startswith("ICG") and not fnmatch.fnmatch(name, shift_gates))
    gated = {}
    for gate in gates:
        pending = [instances[gate][1].get("GCLK")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if CLOCK_BUFFER.match(cell) and pin == "A":
                    pending.append(pins.get("Y"))
                elif cell.startswith("ICG") and pin == "CLK":
                    pending.append(pins.get("GCLK"))
                elif pin == "CLK":
                    gated.setdefault(name, gate)
    return gates, gated


# RTL NAMES

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_rtl(files):
    sources = {}
    for path in files:
        with open(path) as stream:
            text = strip_comments(stream.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            sources[match.group(1)] = match.group(2)

    declaration = re.compile(r"\b(?:logic|reg|bit)\b\s*(?:signed\b\s*)?((?:\[[^\]]*\]\s*)*)")
    item = re.compile(r"\s*(\w+)\s*((?:\[[^\]]*\]\s*)*)")
    separator = re.compile(r"\s*(?:=[^,;]*)?\s*([,;)])")
    modules = {}
    for module, body in sources.items():
        registers = {}
        for match in declaration.finditer(body):
            packed = match.group(1).count("[")
            position = match.end()
            while True:
                found = item.match(body, position)
                if not found or found.group(1) in ("input", "output", "inout", "logic", "wire"):
                    break
                registers.setdefault(found.group(1), (packed, found.group(2).count("[")))
                following = separator.match(body, found.end())
                if not following or following.group(1) != ",":
                    break
                position = following.end()
        instances = {}
        pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
        for match in re.finditer(pattern, body):
            if match.group(1) in sources:
                instances[match.group(2)] = match.group(1)
        modules[module] = (registers, instances)
    return modules


# A flop of the netlist is named after its RTL register, with the unpacked indices first and then the bit of the
# packed register counted from 0 at its LSB. Generate blocks in the path add a scope but no module.
def rtl_reference(modules, top, name):
    register = name.split(SYNCHRONOUS_RESET)[0].split("$")[0]
    path, _, last = register.rpartition(".")
    module = top
    for scope in path.split(".") if path else []:
        if module not in modules:
            return None
        module = modules[module][1].get(re.sub(r"\[\d+\]$", "", scope), module)
    match = re.match(r"^(\w+)((?:\[\d+\])*)$", last)
    if not match or module not in modules:
        return None
    declared = modules[module][0].get(match.group(1))
    if declared is None:
        return None
    packed, unpacked = declared
    indices = re.findall(r"\[(\d+)\]", match.group(2))
    if len(indices) - unpacked not in (0, 1) or (packed == 0 and len(indices) != unpacked):
        return None
    element = f"{path + '.' if path else ''}{match.group(1)}" + "".join(f"[{index}]" for index in indices[:unpacked])
    bit_index = int(indices[unpacked]) if len(indices) > unpacked else None
    return element, packed, bit_index


# CHECKER

def write_checker(path, references, mode, floor, every_flop):
    lines = []
    add = lines.append
    count = len(references)
    add("module reset_sim_gated_flops;")
    add(f"  localparam int FLOPS = {count};")
    add("")
    flats = {}
    values = []
    for name, (kind, reference) in references:
        if kind == "flat":
            element, bit_index = reference
            if element not in flats:
                flats[element] = [f"flat_{len(flats)}", bit_index]
            flats[element][1] = max(flats[element][1], bit_index)
            values.append(f"{flats[element][0]}[{bit_index}]")
        else:
            values.append(reference)
    for element, (wire, high) in flats.items():
        add(f"  wire [{high}:0] {wire} = reset_sim_tb.dut.{element};")
    if count:
        add(f"  wire [{count - 1}:0] values = {{")
        add(",\n".join(f"    {value}" for value in reversed(values)))
        add("  };")
        add(f"  string names [{count}] = '{{")
        add(",\n".join(f'    "{name}"' for name, _ in references))
        add("  };")
    add("")
    add("  // Returns the number of unknown flops and names the first ten.")
    add("  function automatic int check(input string when);")
    add("    int unknown = 0;")
    if count:
        add("    for (int index = 0; index < FLOPS; index++) begin")
        add("      if ($isunknown(values[index])) begin")
        add("        unknown++;")
        add("        if (unknown <= 10) $display(\"ERROR %s: flop %s is %b\", when, names[index], values[index]);")
        add("      end")
        add("    end")
    label = "flops" if every_flop else "gated flops"
    add(f"    $display(\"reset sim: %0d {label} with a synchronous reset checked in the {mode} %s, %0d unknown\", "
        "FLOPS, when, unknown);")
    add("    return unknown;")
    add("  endfunction")
    add("")
    add("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if count < floor:
        sys.exit(f"reset sim: {count} gated flops with a synchronous reset found, fewer than the floor of {floor}")


def gated_reset_flops(netlist, shift_gates, every_flop):
    instances = read_netlist(netlist)
    gates, gated = find_gated_flops(instances, shift_gates)
    print(f"reset sim: {len(gates)} bank clock gates in {netlist}, {len(gated)} flops behind them, "
          f"{sum(SYNCHRONOUS_RESET in name for name in gated)} with a synchronous reset")
    if every_flop:
        gated = {name: "" for name, (cell, pins) in instances.items() if "CLK" in pins and not cell.startswith("ICG")}
        print("reset sim: every flop with a synchronous reset is checked, gated or not")
    flops = sorted((name for name in gated if SYNCHRONOUS_RESET in name),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    return instances, flops


def main():
    parser = argparse.ArgumentParser(description="Gather the four-state reset simulation of a netlist or the RTL.")
    parser.add_argument("--netlist", help="netlist to simulate")
    parser.add_argument("--rtl", nargs="+", help="RTL files to simulate in place of a netlist")
    parser.add_argument("--registers-from", help="synthesized netlist whose gated flops name the RTL registers")
    parser.add_argument("--top", default="alcor_dstx")
    parser.add_argument("--bench", help="reset testbench")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--shift-gates", default="u_clk_ctrl.u_gate_shift*",
                        help="instance names of the shift-group gates, which are not bank gates")
    parser.add_argument("--min-gated", type=int, default=1,
                        help="fewest gated flops with a synchronous reset that the check accepts")
    parser.add_argument("--every-flop", action="store_true",
                        help="check every flop with a synchronous reset, gated or not")
    parser.add_argument("--models-only", action="store_true",
                        help="write only the cell and macro models of the RTL, for the bench's own runs")
    parser.add_argument("--out", required=True, help="folder for the cell models, the checker and the file list")
    arguments = parser.parse_args()
    if not (arguments.bench or arguments.models_only):
        parser.error("--bench is needed")
    if bool(arguments.netlist) == bool(arguments.rtl):
        parser.error("give either --netlist or --rtl")
    if arguments.rtl and not (arguments.registers_from or arguments.models_only):
        parser.error("--rtl needs --registers-from")

    os.makedirs(arguments.out, exist_ok=True)
    models = write_models(arguments.models, arguments.out)
    cells = os.path.join(arguments.out, "cells.v")
    checker = os.path.join(arguments.out, "gated_flops.sv")

    if arguments.netlist:
        design = [arguments.netlist]
        write_cells(arguments.liberty, arguments.netlist, models, cells)
        close_unknown_gates(cells)
        outputs = cell_outputs(cells)
        instances, flops = gated_reset_flops(arguments.netlist, arguments.shift_gates, arguments.every_flop)
        references = []
        for name in flops:
            pins = outputs.get(instances[name][0], [])
            if len(pins) != 1:
                sys.exit(f"reset sim: cannot tell the output of {name} ({instances[name][0]})")
            references.append((name, ("direct", f"reset_sim_tb.dut.\\{name} .{pins[0]}")))
        write_checker(checker, references, "netlist", arguments.min_gated, arguments.every_flop)
    else:
        design = arguments.rtl
        gate_files = [path for path in arguments.rtl if os.path.basename(path) == "dstx_clock_gate.sv"]
        if len(gate_files) != 1:
            sys.exit("reset sim: the RTL has no clock gate wrapper (dstx_clock_gate.sv) to model the cells of")
        write_cells(arguments.liberty, gate_files[0], models, cells)
        close_unknown_gates(cells)
        if arguments.models_only:
            print(f"reset sim: cell and macro models written to {arguments.out}")
            return
        _, flops = gated_reset_flops(arguments.registers_from, arguments.shift_gates, arguments.every_flop)
        modules = read_rtl(arguments.rtl)
        references = []
        for name in flops:
            found = rtl_reference(modules, arguments.top, name)
            if found is None:
                sys.exit(f"reset sim: the synthesized flop {name} names no register of the RTL")
            element, packed, bit_index = found
            if bit_index is None:
                references.append((name, ("direct", f"reset_sim_tb.dut.{element}")))
            elif packed > 1:
                references.append((name, ("flat", (element, bit_index))))
            else:
                references.append((name, ("direct", f"reset_sim_tb.dut.{element}[{bit_index}]")))
        write_checker(checker, references, "RTL", arguments.min_gated, arguments.every_flop)

    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        for file in [cells] + models + design + [checker, arguments.bench]:
            stream.write(os.path.abspath(file) + "\n")
    print(f"reset sim: models, checker and file list written to {arguments.out}")


if __name__ == "__main__":
    main()
