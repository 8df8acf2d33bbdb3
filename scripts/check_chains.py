#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

INVERTERS = ("INV", "CKINV")

CHAINS = 32
CHAINS_PER_GROUP = 8
LENGTH_SPREAD = 0.05
ASYNCHRONOUS_INPUTS = {"rst_core_n", "rst_line_n"}
FANIN_LEVELS = 4

ROOT = re.compile(r"^u_clk_ctrl\.u_mux_([a-z0-9]+)\.")
SHIFT_GATE = re.compile(r"^u_clk_ctrl\.u_gate_shift([0-3])\.")
POWER_PINS = {"VDD", "VSS"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Direction of every pin of every cell and macro.
def read_lef(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


# Statements of the COMPONENTS, PINS and NETS sections, one string each.
def sections(path):
    wanted = {"COMPONENTS", "PINS", "NETS"}
    found = {name: [] for name in wanted}
    current = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in wanted and current is None:
                current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current:
                buffer.append(line)
                if line.rstrip().endswith(";"):
                    found[current].append(" ".join(buffer))
                    buffer = []
    return found


class Design:
    def __init__(self, def_path, lef_paths):
        self.directions = read_lef(lef_paths)
        found = sections(def_path)
        self.master = {}
        for statement in found["COMPONENTS"]:
            words = statement.split()
            self.master[unescape(words[1])] = words[2]
        self.port_direction = {}
        for statement in found["PINS"]:
            words = statement.split()
            if "DIRECTION" in words:
                self.port_direction[unescape(words[1])] = words[words.index("DIRECTION") + 1]

        self.net_of = {}                  # (instance, pin) or ("PIN", port) -> net
        self.terms = defaultdict(list)    # net -> [(instance, pin)]
        for statement in found["NETS"]:
            head = statement.split(" + ")[0]
            name = unescape(head.split()[1])
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                term = (unescape(instance), unescape(pin))
                self.net_of[term] = name
                self.terms[name].append(term)

    def is_output(self, term):
        instance, pin = term
        if instance == "PIN":
            return self.port_direction.get(pin) == "INPUT"
        return self.directions.get(self.master[instance], {}).get(pin) == "OUTPUT"

    def inputs(self, instance):
        pins = self.directions.get(self.master[instance], {})
        return [pin for pin, direction in pins.items()
                if direction == "INPUT" and pin not in POWER_PINS and (instance, pin) in self.net_of]

    def output(self, instance):
        pins = self.directions.get(self.master[instance], {})
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"]

    def driver(self, net):
        drivers = [term for term in self.terms.get(net, []) if self.is_output(term)]
        return drivers[0] if len(drivers) == 1 else None

    def is_repeater(self, instance):
        return re.match(r"(BUF|HB|INV|CKINV)", self.master[instance]) is not None and len(self.inputs(instance)) == 1


# Shift group of each root multiplexer, from the shift clock gate that feeds it.
def clock_roots(design):
    groups = {}
    for instance in design.master:
        match = ROOT.match(instance)
        if not match:
            continue
        for pin in design.inputs(instance):
            driver = design.driver(design.net_of[(instance, pin)])
            if driver and driver[0] != "PIN":
                gate = SHIFT_GATE.match(driver[0])
                if gate:
                    groups[match.group(1)] = int(gate.group(1))
    return groups


def clock_root(design, instance, cache):
    net = design.net_of.get((instance, "CLK"))
    seen = []
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        seen.append(net)
        driver = design.driver(net)
        if driver is None or driver[0] == "PIN":
            root = None
            break
        match = ROOT.match(driver[0])
        if match:
            root = match.group(1)
            break
        master = design.master[driver[0]]
        if master.startswith("ICG"):
            net = design.net_of.get((driver[0], "CLK"))
        elif len(design.inputs(driver[0])) == 1:
            net = design.net_of[(driver[0], design.inputs(driver[0])[0])]
        else:
            root = None
            break
    else:
        root = None
    for name in seen:
        cache[name] = root
    return root


# Scan elements after a net, through buffers and inverters: a flop's SI, a lockup latch's D or a scan_out port, each
# with the number of inversions on the way.
def scan_successor(design, net):
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in design.terms[current]:
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            master = design.master[instance]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", instance, inversions))
            elif design.is_repeater(instance) and pin in design.inputs(instance):
                out = design.net_of.get((instance, design.output(instance)[0]))
                if out:
                    pending.append((out, inversions + master.startswith(INVERTERS)))
    return found


# A flop that sees another clock domain or an asynchronous reset within four levels of logic counts as the first
# stage of a synchronizer.
def first_stage(design, flop, domain_of):
    domain = domain_of[flop]
    nets = [design.net_of.get((flop, "D"))]
    for _ in range(FANIN_LEVELS):
        following = []
        for net in nets:
            if net is None:
                continue
            for instance, pin in design.terms[net]:
                if instance == "PIN" and pin in ASYNCHRONOUS_INPUTS:
                    return True
            driver = design.driver(net)
            if driver is None or driver[0] == "PIN":
                continue
            if driver[0] in domain_of:
                if domain_of[driver[0]] != domain:
                    return True
                continue
            master = design.master[driver[0]]
            if master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG", "fakeram")):
                continue
            following += [design.net_of[(driver[0], pin)] for pin in design.inputs(driver[0])]
        nets = following
    return False


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed or routed DEF and check them.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--report", help="chain table to write")
    parser.add_argument("--order", help="chain list of the flow (chain, group, kind, instance, tree) to compare")
    parser.add_argument("--spares", help="name pattern of spare flops, which stay off the chains with every input "
                        "on a tie-low cell")
    arguments = parser.parse_args()

    design = Design(arguments.def_file, arguments.lef)
    faults = []

    def fault(text):
        faults.append(text)

    root_group = clock_roots(design)
    for root in ("core0", "core1", "core2", "core3", "line", "ahb"):
        if root not in root_group:
            fault(f"root multiplexer u_mux_{root} not found with a shift clock")

    # CHAINS
    chains = []
    visited = Counter()
    for number in range(CHAINS):
        port = f"scan_in[{number}]"
        net = design.net_of.get(("PIN", port))
        elements = []
        end = None
        while net is not None:
            successors = scan_successor(design, net)
            if len(successors) != 1:
                names = ", ".join(name for _, name, _ in successors) or "nothing"
                fault(f"chain {number}: net {net} after {len(elements)} elements reaches {names}")
                break
            kind, name, inversions = successors[0]
            if inversions % 2:
                fault(f"chain {number}: an odd number of inverters leads to {name}")
            if kind == "port":
                end = name
                break
            if visited[name]:
                fault(f"chain {number}: {name} is reached twice")
                break
            visited[name] += 1
            elements.append((kind, name))
            net = design.net_of.get((name, "QN" if kind == "flop" else "Q"))
        if end != f"scan_out[{number}]":
            fault(f"chain {number}: scan_in[{number}] reaches {end or 'no scan output'}")
        chains.append(elements)

    # LISTED ORDER
    # The list that the flow hands off must name every element of each chain in the order traced here.
    if arguments.order:
        listed = defaultdict(list)
        with open(arguments.order) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    fault(f"{arguments.order}: cannot read line '{line.strip()}'")
                    continue
                listed[int(fields[0])].append((fields[2], fields[3].replace("\\", "")))
        for number, elements in enumerate(chains):
            traced = [(kind, name.replace("\\", "")) for kind, name in elements]
            if listed.get(number) != traced:
                at = next((index for index, pair in enumerate(zip(traced, listed.get(number, []))) if pair[0] != pair[1]),
                          min(len(traced), len(listed.get(number, []))))
                fault(f"chain {number}: the listed order differs from the layout at element {at}")
        if set(listed) - set(range(CHAINS)):
            fault(f"{arguments.order}: chains {sorted(set(listed) - set(range(CHAINS)))} are not in the layout")

    # CLOCK TREES AND GROUPS
    cache = {}
    root_of = {}
    for elements in chains:
        for _, name in elements:
            root_of[name] = clock_root(design, name, cache)
    domain_of = {}
    for instance, master in design.master.items():
        if master.startswith("SDF"):
            root = root_of.get(instance) or clock_root(design, instance, cache)
            domain_of[instance] = "core" if root and root.startswith("core") else root

    rows = []
    lengths = []
    lockup_total = 0
    for number, elements in enumerate(chains):
        group = number // CHAINS_PER_GROUP
        flops = [name for kind, name in elements if kind == "flop"]
        lengths.append(len(flops))
        outside = [name for name in flops if root_group.get(root_of[name]) != group]
        if outside:
            fault(f"chain {number}: {len(outside)} flops outside group {group}, such as {outside[0]} "
                  f"on {root_of[outside[0]]}")

        # A change of tree between two flops needs one latch clocked by the first flop's tree.
        lockups = 0
        previous = None
        latches = []
        for kind, name in elements:
            if kind == "lockup":
                latches.append(name)
                lockups += 1
                continue
            if previous is not None:
                changed = root_of[previous] != root_of[name]
                if changed and len(latches) != 1:
                    fault(f"chain {number}: {previous} ({root_of[previous]}) to {name} ({root_of[name]}) "
                          f"through {len(latches)} lockup latches")
                elif changed and root_of[latches[0]] != root_of[previous]:
                    fault(f"chain {number}: lockup {latches[0]} is clocked by {root_of[latches[0]]}, "
                          f"not by {root_of[previous]}")
                elif not changed and latches:
                    fault(f"chain {number}: lockup {latches[0]} between two flops of {root_of[name]}")
            elif latches:
                fault(f"chain {number}: lockup {latches[0]} ahead of the first flop")
            previous = name
            latches = []
        if latches:
            fault(f"chain {number}: lockup {latches[0]} after the last flop")
        lockup_total += lockups

        if flops and first_stage(design, flops[-1], domain_of):
            fault(f"chain {number}: ends on {flops[-1]}, the first stage of a synchronizer")
        trees = ", ".join(sorted({root_of[name] or "none" for name in flops}))
        rows.append(f"{number}\t{group}\t{len(flops)}\t{lockups}\t{trees}")

    # SPARE FLOPS
    # A spare flop is off every chain and tree until a change takes it, so each of its inputs must be tied low.
    spares = set()
    if arguments.spares:
        spares = {instance for instance, master in design.master.items()
                  if master.startswith("SDF") and fnmatch.fnmatchcase(instance, arguments.spares)}
        if not spares:
            fault(f"no spare flop matches {arguments.spares}")
        untied = []
        for instance in sorted(spares):
            for pin in ("CLK", "D", "SE", "SI"):
                driver = design.driver(design.net_of.get((instance, pin)))
                if driver is None or driver[0] == "PIN" or not design.master[driver[0]].startswith("TIELO"):
                    untied.append(f"{instance}/{pin}")
        if untied:
            fault(f"{len(untied)} spare flop inputs not on a tie-low cell, such as {untied[0]}")

    # SCAN FLOPS AND SCAN ENABLE
    scan_flops = [instance for instance, master in design.master.items()
                  if master.startswith("SDF") and instance not in spares]
    left_out = [instance for instance in scan_flops if not visited[instance]]
    if left_out:
        fault(f"{len(left_out)} scan flops on no chain, such as {left_out[0]}")
    # Inversions from each net to the scan_en port, or None where the net does not come from it.
    enable_parity = {}
    off_enable = []
    for instance in scan_flops:
        net = design.net_of.get((instance, "SE"))
        trail = []
        parity = None
        at_port = False
        while net is not None:
            if net in enable_parity:
                parity = enable_parity[net]
                break
            trail.append(net)
            if ("PIN", "scan_en") in design.terms[net]:
                parity = 0
                at_port = True
                break
            driver = design.driver(net)
            if driver is None or driver[0] == "PIN" or not design.is_repeater(driver[0]):
                break
            net = design.net_of.get((driver[0], design.inputs(driver[0])[0]))
        for index in range(len(trail) - 1, -1, -1):
            if parity is not None and not (at_port and index == len(trail) - 1):
                parity ^= design.master[design.driver(trail[index])[0]].startswith(INVERTERS)
            enable_parity[trail[index]] = parity
        if enable_parity.get(design.net_of.get((instance, "SE"))) != 0:
            off_enable.append(instance)
    if off_enable:
        fault(f"{len(off_enable)} scan flops with SE not on scan_en, such as {off_enable[0]}")

    # BALANCE
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        if spread > LENGTH_SPREAD:
            fault(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%, over "
                  f"{100 * LENGTH_SPREAD:.0f}%")
    else:
        fault("a chain holds no flop")
        spread = 0.0

    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("# chain\tgroup\tflops\tlockups\ttrees\n")
            stream.write("\n".join(rows) + "\n")

    per_group = Counter(number // CHAINS_PER_GROUP for number, elements in enumerate(chains) if elements)
    print(f"chains: {len(chains)} traced, {dict(sorted(per_group.items()))} per group, {len(scan_flops)} scan flops")
    print(f"chains: lengths {min(lengths)} to {max(lengths)} ({100 * spread:.1f}% spread), "
          f"{lockup_total} lockup latches")
    for text in faults[:40]:
        print(f"FAULT {text}")
    if len(faults) > 40:
        print(f"FAULT and {len(faults) - 40} more")
    print(f"CHAINS {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
