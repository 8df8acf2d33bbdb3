#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from own_check import LOCKUP, PLAIN_FLOP, SCAN_FLOP, Connectivity, Verdicts, kit_masters, read_def

WIDTH = 576
REGISTERS = 2


def is_flop(connectivity, instance):
    master = connectivity.design.components[instance].master
    return bool(PLAIN_FLOP.fullmatch(master) or SCAN_FLOP.fullmatch(master))


def functional(connectivity, terminals):
    # Scan data pins, lockup latches and scan_out are left out
    kept = []
    for owner, pin, inversions in terminals:
        if owner == "PIN" and pin.startswith("scan_out"):
            continue
        if owner != "PIN":
            master = connectivity.design.components[owner].master
            if SCAN_FLOP.fullmatch(master) and pin == "SI" or LOCKUP.fullmatch(master):
                continue
        kept.append((owner, pin, inversions))
    return kept


def output_of(connectivity, flop):
    master = connectivity.master_of(flop)
    for pin in master.outputs():
        if (flop, pin) in connectivity.net_of:
            return connectivity.net_of[flop, pin], int(pin == "QN")
    return None, 0


def follow(connectivity, bit):
    net = connectivity.port_net.get(f"pass_in[{bit}]")
    if net is None:
        return None, "pass_in drives nothing", 0
    registers, inversions = [], 0
    for _ in range(REGISTERS + 2):
        loads = functional(connectivity, connectivity.terminals(net))
        if len(loads) != 1:
            names = ", ".join(f"{owner}/{pin}" for owner, pin, _ in loads[:3])
            return registers, f"{len(loads)} loads after {registers[-1] if registers else 'the pin'} ({names})", inversions
        owner, pin, through = loads[0]
        inversions += through
        if owner == "PIN":
            if pin != f"pass_out[{bit}]":
                return registers, f"reaches {pin}", inversions
            return registers, None, inversions
        if not is_flop(connectivity, owner) or pin != "D":
            return registers, f"reaches {owner}/{pin}, which is not a register's data pin", inversions
        registers.append(owner)
        net, flipped = output_of(connectivity, owner)
        inversions += flipped
        if net is None:
            return registers, f"{owner} drives nothing", inversions
    return registers, "more registers than expected", inversions


def main():
    parser = argparse.ArgumentParser(description="Structure and latency of the passing bus in a placed or routed DEF.")
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--pending", default=None, help="list of open items (default: signoff/pending)")
    arguments = parser.parse_args()

    verdicts = Verdicts("pass_bus")
    if not Path(arguments.design).is_file():
        verdicts.item("inputs", False, f"no file {arguments.design}")
        return verdicts.finish(*([arguments.pending] if arguments.pending else []))

    design = read_def(arguments.design, sections=("COMPONENTS", "PINS", "NETS"))
    connectivity = Connectivity(design, kit_masters())
    bits = sorted(int(match[1]) for name in design.pins if (match := re.fullmatch(r"pass_in\[(\d+)\]", name)))

    faults, latencies, inverted = [], {}, []
    for bit in bits:
        registers, fault, inversions = follow(connectivity, bit)
        if fault:
            faults.append(f"bit {bit}: {fault}")
            continue
        latencies[bit] = len(registers)
        if inversions % 2:
            inverted.append(bit)

        # The driver of the pin, seen from the other end, is the last register.
        net = connectivity.port_net.get(f"pass_out[{bit}]")
        owner, _, _ = connectivity.source(net) if net else (None, None, 0)
        if owner != registers[-1]:
            faults.append(f"bit {bit}: pass_out is driven by {owner}, not by {registers[-1]}")

    verdicts.item("width", len(bits) == WIDTH, f"{len(bits)} bits, {WIDTH} planned")
    problems = faults[:3] + [f"{len(inverted)} bits inverted end to end ({', '.join(map(str, inverted[:5]))})"] * bool(inverted)
    verdicts.item("structure", bits and not faults and not inverted,
                  "; ".join(problems) if problems else
                  "each bit passes one register behind the pin and one before the pin, with buffers or inverters only between")
    wrong = {bit: count for bit, count in latencies.items() if count != REGISTERS}
    untraced = len(bits) - len(latencies)
    verdicts.item("latency", bits and not wrong and not untraced,
                  f"{REGISTERS} registers on each of {len(latencies)} traced bits" + (f", {untraced} bits not traced" if untraced else "")
                  if not wrong else f"{len(wrong)} bits with another count: {dict(list(wrong.items())[:5])}")
    return verdicts.finish(*([arguments.pending] if arguments.pending else []))


if __name__ == "__main__":
    sys.exit(main())
