#!/usr/bin/env python3
import argparse
import math
import pathlib
import statistics
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff")


def flow_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        endpoint, slack = line.split("\t")
        slacks[endpoint] = float(slack)
    if not slacks:
        sys.exit(f"timer difference: no endpoints in {path}")
    return slacks


# Sign-off lists each endpoint's hold slack, in ns, on a 'slack min' line of its timing table.
def signoff_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"]:
            continue
        if len(fields) < 7 or fields[-4] not in ("0", "1"):
            sys.exit(f"timer difference: unread line in {path}: {line}")
        slacks[fields[-2]] = float(fields[-3]) * 1000.0
    if not slacks:
        sys.exit(f"timer difference: no hold slack in {path}")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=pathlib.Path, required=True, help="folder of MODE_CORNER.tsv")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off run folder")
    parser.add_argument("--near", type=float, default=30.0, help="sign-off hold slack that counts as near, ps")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = ["Hold slack of the flow's timer against sign-off, on the same routed layout (ps; difference = flow - sign-off)",
             "",
             f"{'scene':<12} {'common':>7} {'missing':>7} {'near':>6} {'mean':>6} {'p99':>6} {'max':>6} "
             f"{'least':>6} {'flow WNS':>8} {'sign-off WNS':>12}"]
    worst = -math.inf
    for mode in MODES:
        for corner in CORNERS:
            flow = flow_slacks(args.flow / f"{mode}_{corner}.tsv")
            signoff = signoff_slacks(args.signoff / "timing" / mode / corner.upper() / "sta.tsv")
            common = sorted(set(flow) & set(signoff))
            missing = len(set(signoff) - set(flow))
            if not common:
                sys.exit(f"timer difference: no common endpoint in {mode} at {corner}")
            near = [flow[end] - signoff[end] for end in common if signoff[end] < args.near]
            if not near:
                sys.exit(f"timer difference: no endpoint under {args.near} ps in {mode} at {corner}")
            worst = max(worst, max(near))
            lines.append(f"{mode + '_' + corner:<12} {len(common):>7} {missing:>7} {len(near):>6} "
                         f"{statistics.mean(near):>6.2f} {percentile(near, 0.99):>6.2f} {max(near):>6.2f} "
                         f"{min(near):>6.2f} {min(flow.values()):>8.2f} {min(signoff.values()):>12.2f}")
    lines += ["", f"largest optimism of the flow at endpoints near hold: {worst:.2f} ps"]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
