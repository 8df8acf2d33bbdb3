#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
POWER_GROUPS = ("internal_power", "leakage_power")


def zero_numbers(line):
    return re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub("0", quoted[0]), line)


def without_power(lines):
    groups, in_values, changed = [], False, 0
    result = []
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        in_power = any(group in POWER_GROUPS for group in groups) or opened and opened[1] in POWER_GROUPS
        new = line
        if in_power and (in_values or re.match(r"\s*values\s*\(", line)):
            in_values = not re.search(r"\)\s*;?\s*$", line)
            new = zero_numbers(line)
        elif in_power and re.match(r"\s*value\s*:", line):
            new = re.sub(r":\s*[^;]+;", ": 0;", line)
        elif re.match(r"\s*cell_leakage_power\s*:", line):
            new = re.sub(r":\s*[^;]+;", ": 0;", line)
        changed += new != line
        result.append(new)

        if opened:
            groups.append(opened[1])
        for _ in range(line.count("}")):
            if groups:
                groups.pop()
    return result, changed


def main():
    parser = argparse.ArgumentParser(description="Copy a macro's Liberty file with its internal and leakage power at zero.")
    parser.add_argument("source", help="the kit's Liberty file")
    parser.add_argument("output", help="the run-time copy to write")
    arguments = parser.parse_args()

    lines = Path(arguments.source).read_text().splitlines(keepends=True)
    result, changed = without_power(lines)

    # Timing must come through untouched: only lines inside power groups and the leakage line may differ.
    if changed == 0:
        sys.exit(f"macro_liberty.py: {arguments.source} has no power figure to clear")
    left = [line for line in result if (match := re.match(r"\s*cell_leakage_power\s*:\s*([^;]+);", line)) and float(match[1]) != 0]
    if left:
        sys.exit(f"macro_liberty.py: leakage left in {left[0].strip()}")

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(result))
    print(f"{output}: {changed} power lines set to zero, the other {len(lines) - changed} lines as in {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
