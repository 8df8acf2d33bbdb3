#!/usr/bin/env python3
"""Register banks of a signed-off layout: flops, power and load rate at the workload.

Reads the final netlist, sign-off's per-instance power table and the pin activity that sign-off's workload
simulation gave, and writes one row per register bank (the flops of one RTL register, named as synthesis named
them) and one row per unit. The load rate e of a bank is read from the select net of its hold multiplexers: the
net that reaches the data input logic of most of the bank's flops through buffers and inverters. Its duty is the
share of time it is high; for a bank whose select is inverted the load rate is one minus that. Where no common
net is found (a queue whose entries have enables of their own, or a bank without enable), the rate is left empty
and the toggle rate of the outputs gives a lower bound.
"""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER = re.compile(r"(.*?)((?:\[\d+\])*)\$_(\w+)_$")


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"bank power: no activity read from {path}")
    return activity


def read_netlist(path):
    instances = {}
    text = open(path).read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"bank power: no instance read from {path}")
    return instances


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"bank power: unexpected header in {path}: {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[-1]))
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table (instances.tsv)")
    parser.add_argument("--activity", required=True, help="sign-off's pin activity of the workload")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the workload")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    cycle_rate = 1e9 / args.period_ns
    activity = read_activity(args.activity)
    instances = read_netlist(args.netlist)
    power = read_power(args.power)

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)

    def source(net):
        for _ in range(32):
            if net not in drivers:
                break
            name, _pin = drivers[net]
            cell, pins = instances[name]
            if not re.match(r"(BUF|HB|INV)", cell):
                break
            net = pins["A"]
        return net

    def net_activity(net):
        if net in drivers:
            return activity.get(".".join(drivers[net]))
        return activity.get(net)

    banks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if not cell.startswith("SDFH") or name.startswith("spare"):
            continue
        match = REGISTER.match(name)
        if not match:
            sys.exit(f"bank power: flop {name} does not carry a register name")
        base = re.sub(r"\[\d+\]", "[]", match.group(1))
        banks[base].append((name, match.group(3)))

    rows = []
    units = collections.defaultdict(lambda: [0, 0.0])
    for base, flops in banks.items():
        count = len(flops)
        total = 0.0
        toggles = 0.0
        clock = 0.0
        kinds = collections.Counter()
        selects = collections.Counter()
        for name, kind in flops:
            if name not in power:
                sys.exit(f"bank power: {name} has no row in the power table")
            total += power[name][1]
            toggles += activity.get(f"{name}.QN", (0.0, 0.0))[0] / cycle_rate
            clock += activity.get(f"{name}.CLK", (0.0, 0.0))[0] / (2 * cycle_rate)
            kinds[kind] += 1
            data = source(instances[name][1]["D"])
            if data in drivers:
                seen = set()
                for pin, net in instances[drivers[data][0]][1].items():
                    if pin in OUTPUTS:
                        continue
                    net = source(net)
                    if net not in seen:
                        seen.add(net)
                        selects[net] += 1
        duty = ""
        for net, hits in selects.most_common(3):
            value = net_activity(net)
            if hits >= 0.9 * count and value is not None and "rst" not in net:
                duty = f"{value[1]:.3f}"
                break
        unit = ".".join(base.split(".")[:2]) if base.startswith("u_framer.") or base.startswith("u_line_path.") \
            else base.split(".")[0]
        units[unit][0] += count
        units[unit][1] += total
        rows.append((total, base, unit, count, "+".join(sorted(kinds)), total / count, toggles / count,
                     clock / count, duty))

    rows.sort(key=lambda row: -row[0])
    with open(args.out, "w") as stream:
        stream.write("# Generated by scripts/bank_power.py from the final netlist, sign-off's power table and the\n")
        stream.write("# workload's pin activity. Power in uW; toggles per core cycle; clock = share of core edges;\n")
        stream.write("# select_duty = duty of the common hold-multiplexer select (load rate e or 1 - e).\n")
        stream.write("bank\tunit\tflops\tkind\tpower_uw\tuw_per_flop\tq_toggles\tclock\tselect_duty\n")
        for total, base, unit, count, kind, each, toggles, clock, duty in rows:
            stream.write(f"{base}\t{unit}\t{count}\t{kind}\t{total * 1e6:.1f}\t{each * 1e6:.2f}\t{toggles:.3f}\t"
                         f"{clock:.2f}\t{duty}\n")
        stream.write("\nunit\tflops\tpower_uw\n")
        for unit, (count, total) in sorted(units.items(), key=lambda item: -item[1][1]):
            stream.write(f"{unit}\t{count}\t{total * 1e6:.1f}\n")
    print(f"bank power: {len(rows)} banks, {sum(row[3] for row in rows)} flops, "
          f"{sum(row[0] for row in rows) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
