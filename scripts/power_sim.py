#!/usr/bin/env python3

import argparse
import json
import os
import sys
import tomllib

from reset_sim import write_models
from scan_sim import write_cells


def workload_arguments(config, design):
    with open(config, "rb") as stream:
        workload = tomllib.load(stream)["power"]["workload"]
    with open(design) as stream:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(stream)["clocks"]}
    if "clk_core" not in clocks:
        sys.exit(f"power sim: {design} gives no period for clk_core")
    return ["+" + word for word in workload.split(",")] + [f"+period_ns={clocks['clk_core']}"]


def main():
    parser = argparse.ArgumentParser(description="Gather the workload simulation of a stage's netlist for power.")
    parser.add_argument("--netlist", required=True, help="netlist written from the stage's database")
    parser.add_argument("--bench", nargs="+", required=True, help="the bench's packages and top, in order")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--config", required=True, help="sign-off configuration that names the workload")
    parser.add_argument("--design", required=True, help="design description with the grade's clock periods")
    parser.add_argument("--out", required=True, help="folder for the cell models and the file list")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    models = write_models(arguments.models, arguments.out)
    cells = os.path.join(arguments.out, "cells.v")
    write_cells(arguments.liberty, arguments.netlist, models, cells)
    plusargs = workload_arguments(arguments.config, arguments.design)
    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        for file in [cells] + models + [arguments.netlist] + arguments.bench:
            stream.write(os.path.abspath(file) + "\n")
        stream.write("\n".join(plusargs) + "\n")
    print(f"power sim: models and file list written to {arguments.out}, running {' '.join(plusargs)}")


if __name__ == "__main__":
    main()
