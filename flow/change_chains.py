#!/usr/bin/env python3

import argparse
import math
import sys
from collections import defaultdict

LENGTH_SPREAD = 0.05
BALANCE_WEIGHT = 2.0      # um of scan wire that one flop of difference to the group's shortest chain is worth
LEAF_REACH = 25.0         # um from a new sink to the nearest sink of its leaf
OVERLOAD_PRICE = 15.0     # um of clock wire that each sink beyond the cluster size is worth


def read_order(path):
    chains = defaultdict(list)
    groups = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"change chains: cannot read line '{line.strip()}' of {path}")
            chain, group, kind, name, tree = fields
            chains[int(chain)].append({"kind": kind, "name": name, "tree": tree, "new": False})
            groups[int(chain)] = int(group)
    return dict(sorted(chains.items())), groups


# Places in microns of chain elements, scan inputs, new flops (with their domain) and the sinks of each clock leaf
# (with its tree): kind, name, x, y, domain or tree
def read_places(path):
    places = {}
    ports = {}
    new = []
    leaves = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            kind, name, x, y, domain = line.rstrip("\n").split("\t")
            point = (float(x), float(y))
            if kind == "sink":
                leaves.setdefault(name, {"tree": domain, "sinks": []})["sinks"].append(point)
            elif kind == "port":
                ports[name] = point
            else:
                places[name] = point
            if kind == "new":
                new.append({"kind": "flop", "name": name, "tree": None, "domain": domain, "new": True})
    return places, ports, new, leaves


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# The cut between two neighbouring slices leaves the fewest flops of either on the wrong side.
def cut_between(west, east):
    marks = sorted([(x, 0) for x in west] + [(x, 1) for x in east])
    wrong = len(west)
    best = (wrong, marks[0][0])
    for index, (x, side) in enumerate(marks):
        wrong += 1 if side else -1
        if wrong < best[0] and index + 1 < len(marks):
            best = (wrong, (x + marks[index + 1][0]) / 2)
    return best[1]


def flop_count(elements):
    return sum(1 for element in elements if element["kind"] == "flop")


class Planner:
    def __init__(self, chains, groups, places, ports, leaves, cluster_size, fanout_limit):
        self.chains = chains
        self.groups = groups
        self.places = places
        self.ports = ports
        self.leaves = leaves
        self.cluster_size = cluster_size
        self.fanout_limit = fanout_limit
        self.clocks = {}
        lengths = [flop_count(elements) for elements in chains.values()]
        # Chains only grow, so the shortest stays at least as long as it is now.
        self.limit = math.floor(min(lengths) * (1 + LENGTH_SPREAD))
        self.lockups = 0
        self.added_wire = 0.0

        # Group of each tree, and the x slice of each core tree
        self.tree_groups = defaultdict(set)
        core_x = defaultdict(list)
        for number, elements in chains.items():
            for element in elements:
                if element["kind"] != "flop":
                    continue
                self.tree_groups[element["tree"]].add(groups[number])
                if element["tree"].startswith("core"):
                    core_x[element["tree"]].append(places[element["name"]][0])
        trees = sorted(core_x, key=lambda tree: sorted(core_x[tree])[len(core_x[tree]) // 2])
        self.cuts = [cut_between(core_x[west], core_x[east]) for west, east in zip(trees, trees[1:])]
        edges = [-math.inf] + self.cuts + [math.inf]
        self.core_slices = {tree: (edges[index], edges[index + 1]) for index, tree in enumerate(trees)}

    def point(self, element):
        return self.places[element["name"]]

    def room(self, number):
        return self.limit - flop_count(self.chains[number])

    def group_shortest(self, group):
        return min(flop_count(elements) for number, elements in self.chains.items() if self.groups[number] == group)

    def trees_of(self, number):
        return {element["tree"] for element in self.chains[number] if element["kind"] == "flop"}

    def slice_distance(self, x, tree):
        low, high = self.core_slices[tree]
        return max(low - x, x - high, 0)

    # CLOCK LEAVES
    # A new sink takes the leaf of its tree with the nearest sink within reach. Each sink beyond the cluster size
    # counts as a few microns more, up to the fanout limit.
    def nearest_leaf(self, point, tree):
        best = None
        for name, leaf in self.leaves.items():
            load = len(leaf["sinks"])
            if leaf["tree"] != tree or load >= self.fanout_limit or leaf.get("closed"):
                continue
            reach = min(distance(point, sink) for sink in leaf["sinks"])
            if reach > LEAF_REACH:
                continue
            cost = reach + OVERLOAD_PRICE * max(0, load + 1 - self.cluster_size)
            if best is None or cost < best[0]:
                best = (cost, name)
        return best[1] if best else None

    def hang(self, name, leaf):
        self.clocks[name] = leaf
        self.leaves[leaf]["sinks"].append(self.places[name])

    # GAPS
    # Gaps of a chain that a flop of the tree can fill without a new lockup latch. A chain never gets a new last
    # flop, so no chain comes to end on the first stage of a synchronizer.
    def gaps(self, number, tree):
        elements = self.chains[number]
        for index in range(len(elements) - 1):
            before, after = elements[index], elements[index + 1]
            if before["kind"] == "flop" and before["tree"] == tree:
                if after["tree"] == tree:
                    yield index + 1, self.point(before), self.point(after)
            elif before["kind"] == "lockup" and after["kind"] == "flop" and after["tree"] == tree:
                yield index + 1, self.point(before), self.point(after)

    def best_gap(self, flop, tree):
        point = self.places[flop["name"]]
        best = None
        for number in self.chains:
            if tree not in self.trees_of(number) or self.room(number) <= 0:
                continue
            balance = BALANCE_WEIGHT * (flop_count(self.chains[number]) - self.group_shortest(self.groups[number]))
            for index, before, after in self.gaps(number, tree):
                wire = distance(before, point) + distance(point, after) - distance(before, after)
                if best is None or wire + balance < best[0]:
                    best = (wire + balance, wire, number, index)
        return best

    # A chain of the group without the tree takes the flop at its start, behind scan_in, with a lockup latch on the
    # flop's own tree ahead of the chain's first flop.
    def best_start(self, flop, tree, group):
        point = self.places[flop["name"]]
        best = None
        for number, elements in self.chains.items():
            if self.groups[number] != group or self.room(number) <= 0 or elements[0]["tree"] == tree:
                continue
            source = self.ports[f"scan_in[{number}]"]
            first = self.point(elements[0])
            wire = distance(source, point) + distance(point, first) - distance(source, first)
            if best is None or wire < best[0]:
                best = (wire, number)
        return best

    def new_segment(self, flop, tree, number, wire, leaf):
        taken = {element["name"] for elements in self.chains.values() for element in elements}
        count = 0
        while f"scan_lockup_{number}_{count}" in taken:
            count += 1
        lockup = {"kind": "lockup", "name": f"scan_lockup_{number}_{count}", "tree": tree, "new": True}
        self.places[lockup["name"]] = self.places[flop["name"]]
        flop["tree"] = tree
        self.chains[number][0:0] = [flop, lockup]
        self.hang(flop["name"], leaf)
        self.hang(lockup["name"], self.nearest_leaf(self.places[flop["name"]], tree))
        self.lockups += 1
        self.added_wire += wire

    def insert(self, flop):
        point = self.places[flop["name"]]
        if flop["domain"] == "core":
            trees = sorted(self.core_slices, key=lambda tree: self.slice_distance(point[0], tree))
        else:
            trees = [flop["domain"]]
        for tree in trees:
            if tree not in self.tree_groups:
                sys.exit(f"change chains: no chain holds flops of the {tree} tree for {flop['name']}")
            leaf = self.nearest_leaf(point, tree)
            if leaf is None:
                continue
            best = self.best_gap(flop, tree)
            if best is not None:
                _, wire, number, index = best
                flop["tree"] = tree
                self.chains[number].insert(index, flop)
                self.hang(flop["name"], leaf)
                self.added_wire += wire
                return number
            # A new segment needs a second sink on the tree nearby for its lockup latch.
            self.leaves[leaf]["sinks"].append(point)
            latch_leaf = self.nearest_leaf(point, tree)
            self.leaves[leaf]["sinks"].pop()
            if latch_leaf is None:
                continue
            for group in sorted(self.tree_groups[tree]):
                start = self.best_start(flop, tree, group)
                if start is not None:
                    self.new_segment(flop, tree, start[1], start[0], leaf)
                    return start[1]
        sys.exit(f"change chains: no chain of its trees has room for {flop['name']} ({flop['domain']}) within "
                 f"{self.limit} flops, with a clock leaf in reach")


def main():
    parser = argparse.ArgumentParser(description="Stitch new scan flops into the chains of their shift group.")
    parser.add_argument("order", help="chain order of the start: chain, group, kind, instance, tree")
    parser.add_argument("places", help="kind (flop, lockup, port, new, sink), name, x, y, domain or tree")
    parser.add_argument("cluster_size", type=int, help="sinks of a clock leaf that the tree builder aimed at")
    parser.add_argument("fanout_limit", type=int, help="most sinks of a clock leaf")
    parser.add_argument("closed", help="clock leaves that take no new sink, one a line")
    parser.add_argument("new_order", help="chain order to write")
    parser.add_argument("clocks", help="clock leaf of each new flop and lockup latch, to write")
    arguments = parser.parse_args()

    chains, groups = read_order(arguments.order)
    places, ports, new, leaves = read_places(arguments.places)
    with open(arguments.closed) as stream:
        for name in stream.read().split():
            leaves[name]["closed"] = True
    missing = [element["name"] for elements in chains.values() for element in elements if element["name"] not in places]
    if missing:
        sys.exit(f"change chains: {len(missing)} chain elements have no place, such as {missing[0]}")
    before = {number: flop_count(elements) for number, elements in chains.items()}

    # Flops of the AHB and line trees have one group each, so they go first. Core flops deep inside their slice go
    # before those near its edges, which are the first to move to the next slice when their own is full.
    planner = Planner(chains, groups, places, ports, leaves, arguments.cluster_size, arguments.fanout_limit)

    def depth(flop):
        x = places[flop["name"]][0]
        low, high = next(span for span in planner.core_slices.values() if span[0] <= x <= span[1])
        return -min(x - low, high - x)

    new.sort(key=lambda flop: (flop["domain"] == "core", depth(flop) if flop["domain"] == "core" else 0,
                               flop["name"]))
    for flop in new:
        planner.insert(flop)

    with open(arguments.new_order, "w") as stream:
        stream.write("# chain\tgroup\tkind\tinstance\ttree\n")
        for number, elements in chains.items():
            for element in elements:
                stream.write(f"{number}\t{groups[number]}\t{element['kind']}\t{element['name']}\t{element['tree']}\n")
    with open(arguments.clocks, "w") as stream:
        stream.write("# instance\tleaf\n")
        for name, leaf in planner.clocks.items():
            stream.write(f"{name}\t{leaf}\n")

    # REPORT
    lengths = [flop_count(elements) for elements in chains.values()]
    for number, elements in chains.items():
        added = [element for element in elements if element["new"]]
        if added:
            trees = ", ".join(sorted({element["tree"] for element in added}))
            print(f"change chains: chain {number} (group {groups[number]}) {before[number]} -> {lengths[number]} "
                  f"flops, {len(added)} new elements on {trees}")
    taken = defaultdict(int)
    for name, leaf in planner.clocks.items():
        taken[leaves[leaf]["tree"]] += 1
    over = [name for name in set(planner.clocks.values()) if len(leaves[name]["sinks"]) > arguments.cluster_size]
    print("change chains: new sinks by tree: " + ", ".join(f"{tree} {count}" for tree, count in sorted(taken.items()))
          + f"; {len(set(planner.clocks.values()))} leaves take them, {len(over)} beyond {arguments.cluster_size} sinks")
    print("change chains: core slices cut at x = " + ", ".join(f"{cut:.2f}" for cut in planner.cuts) + " um")
    spread = max(lengths) / min(lengths) - 1
    print(f"change chains: {len(new)} new flops, {planner.lockups} new lockup latches, {planner.added_wire:.1f} um "
          f"of scan wire added, chains of {min(lengths)} to {max(lengths)} flops ({100 * spread:.1f}% spread, "
          f"limit {planner.limit})")
    if spread > LENGTH_SPREAD:
        sys.exit("change chains: chain lengths differ by more than the limit")


if __name__ == "__main__":
    main()
