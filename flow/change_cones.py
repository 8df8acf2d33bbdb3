import argparse
import gzip
import hashlib
import json
import os
import random
import re
import sys
from collections import Counter, defaultdict

SUFFIX = re.compile(r"\$_\w+_$")


def base_name(name):
    return SUFFIX.sub("", name)


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.buses = {}
        self.state = False

    @property
    def kind(self):
        if self.state:
            return "register"
        if any(function is None for function in self.outputs.values()):
            return "macro"
        if not self.inputs:
            return "tie"
        return "gate"


GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            pin = None
            types = {}
            bus_type = None
            for line in stream:
                head = line.lstrip()[:1]
                if head in ('"', "\\", "") and "}" not in line:
                    continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "type":
                        bus_type = types.setdefault(name, {})
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = name
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.state = True
                elif stack and stack[-1] in ("pin", "bus") and len(stack) == 3 and pin is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "direction" and value == "input":
                            cell.inputs.append(pin)
                        elif key == "direction" and value == "output":
                            cell.outputs.setdefault(pin, None)
                        elif key == "function":
                            cell.outputs[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
                        elif key == "bus_type":
                            cell.buses[pin] = value
                elif stack and stack[-1] == "type" and bus_type is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) in ("bit_from", "bit_to"):
                        bus_type[attribute.group(1)] = int(attribute.group(2))
                elif cell is not None and stack and stack[-1] == "cell":
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                        cell.state = True
                for _ in range(line.count("}") - line.count("{") + (1 if group else 0)):
                    if not stack:
                        break
                    closed = stack.pop()
                    if closed == "cell":
                        cell = None
                    elif closed in ("pin", "bus") and len(stack) == 2:
                        pin = None
            for cell_name, cell_entry in cells.items():
                for bus, type_name in list(cell_entry.buses.items()):
                    if isinstance(type_name, str):
                        if type_name not in types:
                            raise SystemExit(f"change_cones: bus type {type_name} of {cell_name} not found")
                        cell_entry.buses[bus] = (types[type_name]["bit_from"], types[type_name]["bit_to"])
    for cell in cells.values():
        for bus, (first, last) in cell.buses.items():
            step = -1 if first > last else 1
            bits = [f"{bus}[{index}]" for index in range(first, last + step, step)]
            if bus in cell.inputs:
                position = cell.inputs.index(bus)
                cell.inputs[position:position + 1] = bits
            if bus in cell.outputs:
                function = cell.outputs.pop(bus)
                for bit in bits:
                    cell.outputs[bit] = function
    return cells


# FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def compile_function(text, pins):
    # Liberty's operators become integer ones on pattern words; mask holds every pattern bit set.
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise SystemExit(f"change_cones: cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(mask ^ {primary()})"
        elif token == "(":
            value = either()
            if take() != ")":
                raise SystemExit(f"change_cones: unbalanced function {text!r}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        elif token in pins:
            value = f"v[{pins.index(token)}]"
        else:
            raise SystemExit(f"change_cones: unknown pin {token} in {text!r}")
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    def product():
        value = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = either()
    if position != len(tokens):
        raise SystemExit(f"change_cones: cannot read function {text!r}")
    return eval(f"lambda v, mask: {expression}")


# NETLIST

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.read(path, cells)
        self.connect(cells)

    def read(self, path, cells):
        text = open(path).read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]
        ranges = {}
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(token):
            if take() != token:
                raise SystemExit(f"change_cones: {path}: expected {token} near token {position}")

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def bits(token):
            base = name(token)
            if tokens[position:position + 1] == ["["]:
                take()
                index = take()
                if tokens[position] == ":":
                    raise SystemExit(f"change_cones: {path}: part select of {base} is not read")
                expect("]")
                return [f"{base}[{index}]"]
            if base in ranges:
                first, last = ranges[base]
                step = -1 if first > last else 1
                return [f"{base}[{index}]" for index in range(first, last + step, step)]
            return [base]

        def expression():
            token = take()
            if token == "{":
                result = []
                while True:
                    result += expression()
                    token = take()
                    if token == "}":
                        return result
                    if token != ",":
                        raise SystemExit(f"change_cones: {path}: bad concatenation near token {position}")
            match = re.fullmatch(r"(\d+)'[bB]([01_]+)", token)
            if match:
                digits = match.group(2).replace("_", "").zfill(int(match.group(1)))
                return [f"1'b{digit}" for digit in digits[-int(match.group(1)):]]
            if token[0].isdigit() or token == "'":
                raise SystemExit(f"change_cones: {path}: constant {token} is not read")
            return bits(token)

        modules = 0
        while position < len(tokens):
            keyword = take()
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit(f"change_cones: {path} holds more than one module")
                self.top = name(take())
                while take() != ";":
                    pass
            elif keyword in ("input", "output", "inout", "wire"):
                declared = None
                if tokens[position] == "[":
                    take()
                    first = int(take())
                    expect(":")
                    last = int(take())
                    expect("]")
                    declared = (first, last)
                while True:
                    net = name(take())
                    if declared:
                        ranges[net] = declared
                    if keyword in ("input", "output", "inout"):
                        if keyword == "inout":
                            raise SystemExit(f"change_cones: {path}: inout {net} is not read")
                        target = self.inputs if keyword == "input" else self.outputs
                        if declared:
                            step = -1 if declared[0] > declared[1] else 1
                            target += [f"{net}[{index}]" for index in range(declared[0], declared[1] + step, step)]
                        else:
                            target.append(net)
                    token = take()
                    if token == ";":
                        break
            elif keyword == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise SystemExit(f"change_cones: {path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif keyword == "endmodule":
                continue
            elif keyword in cells:
                cell = cells[keyword]
                instance = name(take())
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    nets = [] if tokens[position] == ")" else expression()
                    expect(")")
                    if tokens[position] == ",":
                        take()
                    if pin in cell.buses:
                        first, last = cell.buses[pin]
                        step = -1 if first > last else 1
                        indices = list(range(first, last + step, step))
                        if nets and len(nets) != len(indices):
                            raise SystemExit(f"change_cones: {path}: {instance}.{pin} has {len(nets)} bits")
                        for index, net in zip(indices, nets):
                            pins[f"{pin}[{index}]"] = net
                    elif nets:
                        if len(nets) != 1:
                            raise SystemExit(f"change_cones: {path}: {instance}.{pin} takes one bit")
                        pins[pin] = nets[0]
                expect(")")
                expect(";")
                self.instances[instance] = (cell, pins)
            else:
                raise SystemExit(f"change_cones: {path}: unknown cell or keyword {keyword} near token {position}")

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise SystemExit(f"change_cones: {self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self, cells):
        for instance, (cell, pins) in self.instances.items():
            for pin in list(pins):
                pins[pin] = self.resolve(pins[pin])
                net = pins[pin]
                if pin in cell.outputs:
                    if net in self.driver:
                        raise SystemExit(f"change_cones: {self.path}: net {net} has several drivers")
                    self.driver[net] = (instance, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance, pin))
                else:
                    raise SystemExit(f"change_cones: {self.path}: {cell.name} has no pin {pin}")
        for port in self.inputs:
            if port in self.driver:
                raise SystemExit(f"change_cones: {self.path}: input {port} is driven inside")
            self.driver[port] = ("", port)

    # Start point of a net, or None where a gate drives it.
    def start(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1])
        if net not in self.driver:
            return ("undriven",)
        instance, pin = self.driver[net]
        if instance == "":
            return ("port", pin)
        cell = self.instances[instance][0]
        if cell.kind == "register":
            return ("register", base_name(instance), pin)
        if cell.kind == "macro":
            return ("macro", instance, pin)
        if cell.kind == "tie":
            return ("constant", "1" if cell.outputs[pin].strip() == "1" else "0")
        return None

    def endpoints(self):
        found = {}
        for instance, (cell, pins) in self.instances.items():
            if cell.kind not in ("register", "macro"):
                continue
            for pin in cell.inputs:
                kind = "clock" if pin in cell.clocks else cell.kind
                owner = base_name(instance) if cell.kind == "register" else instance
                found[(kind, owner, pin)] = (instance, pins.get(pin))
        for port in self.outputs:
            found[("port", port, "")] = ("", self.resolve(port))
        return found


# STRUCTURE

def signatures(netlist, nets):
    # A net's signature hashes the functions and pin connections of its whole fan-in cone, with start points by
    # name. Buffers are passed through, so that sizing and buffering alone do not count as a change.
    memo = {}
    for root in nets:
        if root is None or root in memo:
            continue
        stack = [(root, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            start = netlist.start(net)
            if start is not None:
                memo[net] = hashlib.blake2b(repr(start).encode(), digest_size=16).digest()
                continue
            instance, pin = netlist.driver[net]
            cell, pins = netlist.instances[instance]
            inputs = [pins.get(name) for name in cell.inputs]
            if not expanded:
                if net in active:
                    raise SystemExit(f"change_cones: {netlist.path}: combinational loop through {instance}")
                active.add(net)
                stack.append((net, True))
                stack += [(source, False) for source in inputs if source is not None and source not in memo]
                continue
            active.discard(net)
            function = cell.outputs[pin]
            if function.strip() in cell.inputs:
                memo[net] = memo[pins[function.strip()]]
                continue
            key = (function, tuple((name, memo.get(pins.get(name))) for name in cell.inputs))
            memo[net] = hashlib.blake2b(repr(key).encode(), digest_size=16).digest()
    return memo


def cone(netlist, net):
    gates = []
    starts = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        start = netlist.start(current)
        if start is not None:
            starts.add(start)
            continue
        instance, _ = netlist.driver[current]
        gates.append(instance)
        cell, pins = netlist.instances[instance]
        stack += [pins.get(name) for name in cell.inputs]
    return gates, starts, seen


# SIMULATION

def simulate(netlist, nets, functions, width, seed):
    mask = (1 << width) - 1
    values = {}

    def start_value(start):
        if start[0] == "constant":
            return mask if start[1] == "1" else 0
        if start[0] == "undriven":
            return 0
        return random.Random(f"{seed}:{start}").getrandbits(width)

    for root in nets:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            start = netlist.start(net)
            if start is not None:
                values[net] = start_value(start)
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            cell, pins = netlist.instances[instance]
            inputs = [pins.get(name) for name in cell.inputs]
            missing = [source for source in inputs if source is not None and source not in values]
            if missing:
                stack += missing
                continue
            stack.pop()
            operands = [values[source] if source is not None else 0 for source in inputs]
            for output, output_net in pins.items():
                if output in cell.outputs:
                    values[output_net] = functions[(cell.name, output)](operands, mask)
    return values


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="change")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    release = Netlist(args.release, cells)
    patched = Netlist(args.patched, cells)
    print(f"change_cones: {len(release.instances)} instances in {args.release}, "
          f"{len(patched.instances)} in {args.patched}")

    # REGISTERS BY NAME
    def registers(netlist):
        found = {}
        for instance, (cell, _) in netlist.instances.items():
            if cell.kind == "register":
                found[base_name(instance)] = instance
        return found

    old_registers = registers(release)
    new_registers = registers(patched)
    renamed = sorted((old_registers[base], new_registers[base]) for base in old_registers.keys() & new_registers.keys()
                     if old_registers[base] != new_registers[base])
    dropped = sorted(old_registers[base] for base in old_registers.keys() - new_registers.keys())
    added = sorted(new_registers[base] for base in new_registers.keys() - old_registers.keys())
    for macro in sorted(set(name for name, (cell, _) in release.instances.items() if cell.kind == "macro")
                        ^ set(name for name, (cell, _) in patched.instances.items() if cell.kind == "macro")):
        raise SystemExit(f"change_cones: macro {macro} is not in both netlists")
    for port in sorted(set(release.inputs) ^ set(patched.inputs) | set(release.outputs) ^ set(patched.outputs)):
        raise SystemExit(f"change_cones: port {port} is not in both netlists")

    # STRUCTURAL COMPARISON
    old_ends = release.endpoints()
    new_ends = patched.endpoints()
    old_signatures = signatures(release, [net for _, net in old_ends.values()])
    new_signatures = signatures(patched, [net for _, net in new_ends.values()])
    changed = {}
    undecided = []
    clock_changes = []
    for key, (_, net) in sorted(new_ends.items()):
        if key not in old_ends:
            if key[0] != "clock":
                changed[key] = "new"
            continue
        old_net = old_ends[key][1]
        if old_signatures.get(old_net) == new_signatures.get(net):
            continue
        if key[0] == "clock":
            clock_changes.append(key)
        else:
            undecided.append(key)
    vanished = sorted(key for key in old_ends if key not in new_ends and key[0] != "clock")

    # SUPPORT, THEN SIMULATION
    simulated = []
    same_support = []
    for key in undecided:
        _, old_starts, _ = cone(release, old_ends[key][1])
        _, new_starts, _ = cone(patched, new_ends[key][1])
        if old_starts == new_starts:
            same_support.append(key)
        else:
            changed[key] = "start_points"
    if same_support:
        functions = {}
        for cell in cells.values():
            if cell.kind in ("gate", "tie"):
                for output, function in cell.outputs.items():
                    functions[(cell.name, output)] = compile_function(function, cell.inputs)
        old_values = simulate(release, [old_ends[key][1] for key in same_support], functions, args.patterns, args.seed)
        new_values = simulate(patched, [new_ends[key][1] for key in same_support], functions, args.patterns,
                              args.seed)
        for key in same_support:
            difference = old_values[old_ends[key][1]] ^ new_values[new_ends[key][1]]
            simulated.append({"endpoint": list(key), "patterns": args.patterns,
                              "differing": bin(difference).count("1")})
            if difference:
                changed[key] = "simulation"

    # NEW CONES
    cone_gates = set()
    cone_starts = {}
    for key in changed:
        net = new_ends[key][1]
        if net is None:
            continue
        gates, _, nets = cone(patched, net)
        cone_gates.update(gates)
        for current in nets:
            start = patched.start(current)
            if start is not None:
                cone_starts[current] = start

    added_bases = {base_name(name) for name in added}
    gates = []
    for instance in patched.instances:
        if instance in cone_gates:
            cell, pins = patched.instances[instance]
            gates.append({"name": f"{args.prefix}_{len(gates) + 1}", "source": instance, "master": cell.name,
                          "pins": pins})

    new_flops = []
    for instance in added:
        cell, pins = patched.instances[instance]
        clock_pins = sorted(cell.clocks)
        clock_net = pins.get(clock_pins[0]) if clock_pins else None
        peers = [load for load, pin in patched.loads.get(clock_net, []) if base_name(load) in old_registers
                 and pin in patched.instances[load][0].clocks]
        peer = max(peers, key=lambda name: (len(os.path.commonprefix([name, instance])), name), default=None)
        driver = patched.driver.get(clock_net)
        new_flops.append({
            "name": instance,
            "master": cell.name,
            "clock_pin": clock_pins[0] if clock_pins else None,
            "clock": clock_net,
            "clock_driver": f"{driver[0]}/{driver[1]}" if driver and driver[0] else (driver[1] if driver else None),
            "clock_peer": old_registers[base_name(peer)] if peer else None,
            "pins": {pin: net for pin, net in pins.items() if pin not in cell.clocks},
        })

    inputs = []
    for net, start in sorted(cone_starts.items()):
        if start[0] == "register":
            if start[1] in added_bases:
                continue
            inputs.append({"net": net, "kind": "register", "instance": old_registers[start[1]], "pin": start[2]})
        elif start[0] == "macro":
            inputs.append({"net": net, "kind": "macro", "instance": start[1], "pin": start[2]})
        elif start[0] == "port":
            inputs.append({"net": net, "kind": "port", "port": start[1]})
        elif start[0] == "constant":
            instance = patched.driver.get(net, ("", ""))[0]
            master = patched.instances[instance][0].name if instance else None
            inputs.append({"net": net, "kind": "constant", "value": int(start[1]), "master": master})
        else:
            raise SystemExit(f"change_cones: net {net} of a new cone has no driver")

    endpoints = []
    for key, reason in sorted(changed.items()):
        kind, owner, pin = key
        instance, net = new_ends[key]
        entry = {"kind": kind, "pin": pin, "net": net, "status": "new" if reason == "new" else "changed",
                 "decided_by": reason}
        if kind == "register":
            entry["instance"] = old_registers.get(owner, instance)
        elif kind == "macro":
            entry["instance"] = owner
        else:
            entry["port"] = owner
            del entry["pin"]
        endpoints.append(entry)

    result = {
        "release": args.release,
        "patched": args.patched,
        "endpoints": endpoints,
        "gates": gates,
        "registers": new_flops,
        "inputs": inputs,
        "renamed_registers": [{"release": old, "patched": new} for old, new in renamed],
        "dropped_registers": dropped,
        "vanished_endpoints": [list(key) for key in vanished],
        "clock_changes": [list(key) for key in clock_changes],
        "simulated": simulated,
    }
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1)

    # LISTS, THEN COUNTS
    for old, new in renamed:
        print(f"change_cones: renamed {old} -> {new}")
    for name in dropped:
        print(f"change_cones: dropped {name}")
    for key in vanished:
        print(f"change_cones: endpoint {'/'.join(key)} is gone")
    for key in clock_changes:
        print(f"change_cones: clock of {'/'.join(key)} differs, which this step does not change")
    for entry in simulated:
        verdict = f"differs on {entry['differing']} patterns" if entry["differing"] else "equal"
        print(f"change_cones: simulated {'/'.join(entry['endpoint'])}: {verdict}")

    status = Counter(entry["decided_by"] for entry in endpoints)
    print(f"change_cones: {len(old_ends)} endpoints in the release, {len(new_ends)} in the patched netlist")
    print(f"change_cones: {len(simulated)} endpoints simulated on {args.patterns} patterns, "
          f"{sum(1 for entry in simulated if entry['differing'])} differ")
    print(f"change_cones: {len(renamed)} registers renamed in type suffix, {len(dropped)} dropped, "
          f"{len(clock_changes)} clock pins changed")
    print(f"change_cones: {len(endpoints)} changed endpoints "
          f"({status['new']} new, {status['start_points']} by start points, {status['simulation']} by simulation)")
    print(f"change_cones: {len(gates)} gates, {len(new_flops)} new registers, {len(inputs)} cone inputs "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(Counter(entry['kind'] for entry in inputs).items()))})")
    if clock_changes:
        sys.exit(1)


if __name__ == "__main__":
    main()
