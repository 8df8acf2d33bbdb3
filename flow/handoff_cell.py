import argparse
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"handoff_cell.py: {message}")


def main():
    parser = argparse.ArgumentParser(description="Copy the final GDS and netlist into the hand-off under the slice's cell name.")
    parser.add_argument("gds")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True, help="top module of the layout")
    parser.add_argument("--cell", required=True, help="cell name of the handed-off slice")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    gds_out, netlist_out = out / f"{arguments.cell}.gds", out / f"{arguments.cell}.v"

    if arguments.cell == arguments.top:
        shutil.copyfile(arguments.gds, gds_out)
        shutil.copyfile(arguments.netlist, netlist_out)
        print(f"handoff_cell.py: {arguments.cell} copied")
        return

    # GDS
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != arguments.top:
        fail(f"{arguments.gds} has top cells {[cell.name for cell in tops]}, not {arguments.top} alone")
    if layout.cell(arguments.cell) is not None:
        fail(f"{arguments.gds} already holds a cell {arguments.cell}")
    tops[0].name = arguments.cell
    layout.write(str(gds_out))

    # NETLIST
    text = Path(arguments.netlist).read_text()
    pattern = re.compile(rf"^module {re.escape(arguments.top)}\b", re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"{arguments.netlist} does not define module {arguments.top} exactly once")
    netlist_out.write_text(pattern.sub(f"module {arguments.cell}", text))
    print(f"handoff_cell.py: {arguments.top} handed off as {arguments.cell}")


if __name__ == "__main__":
    main()
