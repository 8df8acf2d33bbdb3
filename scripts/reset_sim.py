#!/usr/bin/env python3

import argparse
import os
import re
import sys

from scan_sim import write_cells

# The kit's SRAM models OR the written word into the old one, which keeps an unknown word unknown for good. The
# copies write the word as the macro does.
OR_ON_WRITE = re.compile(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)")


def write_models(models, out):
    copies = []
    for model in models:
        with open(model) as stream:
            text = stream.read()
        text, count = OR_ON_WRITE.subn("mem[addr_in] <= wd_in", text)
        if count != 1:
            sys.exit(f"reset sim: no write statement found to correct in {model}")
        copy = os.path.join(out, os.path.basename(model))
        with open(copy, "w") as stream:
            stream.write(text)
        copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Gather the four-state reset simulation of the final netlist.")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--bench", required=True, help="reset testbench")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--out", required=True, help="folder for the cell models and the file list")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    models = write_models(arguments.models, arguments.out)
    cells = os.path.join(arguments.out, "cells.v")
    write_cells(arguments.liberty, arguments.netlist, models, cells)
    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        for file in [cells] + models + [arguments.netlist, arguments.bench]:
            stream.write(os.path.abspath(file) + "\n")
    print(f"reset sim: models and file list written to {arguments.out}")


if __name__ == "__main__":
    main()
