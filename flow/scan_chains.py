#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict

GROUPS = 4
CHAINS_PER_GROUP = 8
SLICE_TOLERANCE = 0.02


def read_flops(path):
    flops = []
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            name, x, y, tree, group, first_stage = line.split("\t")
            flops.append({
                "name": name,
                "x": float(x),
                "y": float(y),
                "tree": tree,
                "group": int(group),
                "first_stage": first_stage.strip() == "1",
            })
    return flops


def split_even(items, parts):
    size, extra = divmod(len(items), parts)
    pieces = []
    start = 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        pieces.append(items[start:end])
        start = end
    return pieces


# Core flops are cut by x so that every group holds a quarter of all scan flops. Flops on the line and AHB trees
# keep the group whose shift clock their root takes.
def assign_slices(flops):
    fixed = [0] * GROUPS
    for flop in flops:
        if flop["group"] >= 0:
            fixed[flop["group"]] += 1
    total = len(flops)
    targets = [total // GROUPS + (1 if group < total % GROUPS else 0) for group in range(GROUPS)]
    movable = [flop for flop in flops if flop["group"] < 0]
    movable.sort(key=lambda flop: (flop["x"], flop["y"], flop["name"]))

    cuts = []
    start = 0
    for group in range(GROUPS):
        share = targets[group] - fixed[group]
        if share < 0:
            sys.exit(f"scan chains: group {group} has {fixed[group]} flops on fixed trees, more than its quarter")
        for flop in movable[start:start + share]:
            flop["group"] = group
        start += share
        if group < GROUPS - 1:
            west = movable[max(start - 1, 0)]["x"]
            east = movable[min(start, len(movable) - 1)]["x"]
            cuts.append((west + east) / 2)
    return cuts


# Down one column and up the next, west to east, so that a chain of two columns starts and ends at the north edge.
def snake(flops, columns):
    by_x = sorted(flops, key=lambda flop: (flop["x"], flop["y"], flop["name"]))
    order = []
    for index, column in enumerate(split_even(by_x, columns)):
        order.extend(sorted(column, key=lambda flop: (flop["y"], flop["x"]), reverse=index % 2 == 0))
    return order


def plan_group(members):
    by_tree = defaultdict(list)
    for flop in members:
        by_tree[flop["tree"]].append(flop)

    # The core tree comes first and the line or AHB tree after it, so that one chain of the group changes tree.
    sequence = []
    for tree in sorted(by_tree, key=lambda name: (name != "core", name)):
        flops = by_tree[tree]
        loops = max(1, round(CHAINS_PER_GROUP * len(flops) / len(members)))
        sequence.extend(snake(flops, 2 * loops))

    chains = split_even(sequence, CHAINS_PER_GROUP)

    # A chain must not end on the first stage of a synchronizer. Such a flop trades places with the nearest flop
    # before it on the same tree that is not one.
    for chain in chains:
        last = chain[-1]
        if not last["first_stage"]:
            continue
        for index in range(len(chain) - 2, -1, -1):
            if not chain[index]["first_stage"] and chain[index]["tree"] == last["tree"]:
                chain[index], chain[-1] = last, chain[index]
                break
        else:
            sys.exit(f"scan chains: no flop can take the place of {last['name']} at the end of its chain")
    return chains


# Every core flop moves onto the core root of its group.
def tree_label(flop):
    return f"core{flop['group']}" if flop["tree"] == "core" else flop["tree"]


def write_plan(path, chains):
    lockups = 0
    with open(path, "w") as stream:
        stream.write("# chain\tgroup\tkind\tinstance\ttree\n")
        for number, (group, chain) in enumerate(chains):
            count = 0
            for index, flop in enumerate(chain):
                if index and chain[index - 1]["tree"] != flop["tree"]:
                    source = tree_label(chain[index - 1])
                    stream.write(f"{number}\t{group}\tlockup\tscan_lockup_{number}_{count}\t{source}\n")
                    count += 1
                stream.write(f"{number}\t{group}\tflop\t{flop['name']}\t{tree_label(flop)}\n")
            lockups += count
    return lockups


def main():
    parser = argparse.ArgumentParser(description="Plan the scan groups and chains from the placed scan flops.")
    parser.add_argument("flops", help="scan flops: instance, x, y, tree, fixed group or -1, synchronizer first stage")
    parser.add_argument("plan", help="chain plan to write")
    arguments = parser.parse_args()

    flops = read_flops(arguments.flops)
    if len(flops) < GROUPS * CHAINS_PER_GROUP:
        sys.exit(f"scan chains: only {len(flops)} scan flops")
    cuts = assign_slices(flops)

    members = defaultdict(list)
    for flop in flops:
        members[flop["group"]].append(flop)
    quarter = len(flops) / GROUPS
    for group in range(GROUPS):
        if abs(len(members[group]) - quarter) > SLICE_TOLERANCE * quarter:
            sys.exit(f"scan chains: group {group} holds {len(members[group])} flops against {quarter:.0f}")

    chains = []
    for group in range(GROUPS):
        for chain in plan_group(members[group]):
            chains.append((group, chain))
    lockups = write_plan(arguments.plan, chains)

    edges = [float("-inf")] + cuts + [float("inf")]
    # REPORT
    print("scan chains: cuts at x = " + ", ".join(f"{cut:.2f}" for cut in cuts) + " um")
    for group in range(GROUPS):
        trees = defaultdict(int)
        outside = 0
        for flop in members[group]:
            trees[tree_label(flop)] += 1
            if not edges[group] <= flop["x"] <= edges[group + 1]:
                outside += 1
        lengths = [len(chain) for chain_group, chain in chains if chain_group == group]
        detail = ", ".join(f"{count} on {tree}" for tree, count in sorted(trees.items()))
        print(f"scan chains: group {group} holds {len(members[group])} flops ({detail}), {outside} outside its slice, "
              f"chains of {min(lengths)} to {max(lengths)}")
    lengths = [len(chain) for _, chain in chains]
    print(f"scan chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches")


if __name__ == "__main__":
    main()
