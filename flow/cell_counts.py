#!/usr/bin/env python3
import collections
import re
import sys

# Cells of a flat netlist by the top-level instance that their name begins with. Glue logic of the top counts
# under (top).
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def main(path):
    cells = collections.Counter()
    flops = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if not found or found[1] in KEYWORDS:
                continue
            master, name = found[1], found[2].lstrip("\\")
            unit = name.split(".", 1)[0] if "." in name else "(top)"
            cells[unit] += 1
            flops[unit] += bool(FLOP.match(master))
    width = max(map(len, cells), default=4)
    print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>6}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<{width}}  {count:>7}  {flops[unit]:>6}")
    print(f"{'total':<{width}}  {sum(cells.values()):>7}  {sum(flops.values()):>6}")


if __name__ == "__main__":
    main(sys.argv[1])
