#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TEST_PERIOD_NS = 1.25

# The Liberty views describe the clock gate by a state table, which has no Verilog equivalent, so it is written here.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def read_chains(path):
    chains = defaultdict(list)
    groups = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            chain, group, kind, name, _ = line.rstrip("\n").split("\t")
            groups[int(chain)] = int(group)
            if kind == "flop":
                chains[int(chain)].append(name.replace("\\", ""))
    return [chains[number] for number in sorted(chains)], [groups[number] for number in sorted(groups)]


def read_ports(netlist, top):
    ports = {}
    header = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if re.match(rf"^\s*module\s+{top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = header.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
            elif re.match(r"^\s*(wire|endmodule|\w+\s+\\?\S+\s*\()", line) and ports:
                break
    return ports


def write_cells(liberty, netlist, models, path):
    script = f"read_liberty -overwrite -ignore_miss_func {' '.join(liberty)}; write_verilog -noattr {path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    defined = set()
    for file in [path] + models:
        with open(file) as stream:
            defined.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    used = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                used.add(match.group(1))
    missing = sorted(used - defined)
    with open(path) as stream:
        text = stream.read()
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/1ps\n" + text)
        for name in missing:
            if name.startswith("ICG"):
                stream.write(CLOCK_GATE.format(name=name))
            elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
                stream.write(f"module {name};\nendmodule\n")
            else:
                sys.exit(f"scan sim: no model for {name}")


def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def write_bench(path, chains, groups, ports, seed):
    longest = max(len(chain) for chain in chains)
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("module scan_sim_tb;")
    add(f"  localparam real PERIOD = {TEST_PERIOD_NS};")
    add(f"  localparam int LONGEST = {longest};")
    add("  logic clk_core = 0;")
    add("  logic clk_line = 0;")
    add("  logic clk_ahb = 0;")
    add("  logic rst_core_n = 0;")
    add("  logic rst_line_n = 0;")
    add("  logic rst_ahb_n = 0;")
    add("  logic test_mode = 1;")
    add("  logic scan_en = 0;")
    add("  logic [31:0] scan_in = '0;")
    add("  wire [31:0] scan_out;")
    add("  int errors = 0;")
    add("  int cycles = 0;")
    add("  int unknown_captures = 0;")
    add("")

    # DESIGN
    connections = []
    driven = {"clk_core", "clk_line", "clk_ahb", "rst_core_n", "rst_line_n", "rst_ahb_n", "test_mode", "scan_en",
              "scan_in", "scan_out"}
    for name, (direction, width) in sorted(ports.items()):
        if name in driven:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    add("  alcor_dstx dut (")
    add(",\n".join(connections))
    add("  );")
    add("")

    # CHAIN STATE
    # Bit k of each vector is the k-th flop from scan_in. A flop holds the complement of its QN.
    for number, chain in enumerate(chains):
        size = len(chain)
        for vector, pin in (("qn", "QN"), ("d", "D"), ("clock", "CLK")):
            add(f"  wire [{size - 1}:0] {vector}_{number} = {{")
            add(",\n".join(f"    {reference(name, pin)}" for name in reversed(chain)))
            add("  };")
        add(f"  string names_{number} [{size}] = '{{")
        add(",\n".join(f'    "{name}"' for name in chain))
        add("  };")
        add(f"  logic [{size - 1}:0] expected_{number} = 'x;")
        add(f"  logic [{size - 1}:0] known_{number} = '0;")
        add(f"  logic [{size - 1}:0] last_clock_{number} = '0;")
        add(f"  logic [{size - 1}:0] rose_{number} = '0;")
        add(f"  logic [{size - 1}:0] rose_twice_{number} = '0;")
        add(f"  always @(clock_{number}) begin")
        add(f"    rose_twice_{number} = rose_twice_{number} | (rose_{number} & clock_{number} & ~last_clock_{number});")
        add(f"    rose_{number} = rose_{number} | (clock_{number} & ~last_clock_{number});")
        add(f"    last_clock_{number} = clock_{number};")
        add("  end")
        add("")

    # EDGE CHECKS
    add("  task automatic clear_edges();")
    for number in range(len(chains)):
        add(f"    rose_{number} = '0;")
        add(f"    rose_twice_{number} = '0;")
    add("  endtask")
    add("")
    add("  // Every flop of the group must have risen exactly once since the last call, and no other flop at all.")
    add("  task automatic check_edges(input int group, input string when);")
    for number, chain in enumerate(chains):
        add(f"    if (rose_twice_{number} !== '0 || rose_{number} !== (group == {groups[number]} ? '1 : '0)) begin")
        add("      errors++;")
        add(f"      if (errors < 20) $display(\"ERROR %s: %0d of {len(chain)} flops of chain {number} rose, %0d twice, "
            f"where group %s shifts\", when, $countones(rose_{number}), $countones(rose_twice_{number}), "
            f"group < 0 ? \"none\" : $sformatf(\"%0d\", group));")
        add("    end")
    add("    clear_edges();")
    add("  endtask")
    add("")

    # STATE CHECKS
    add("  task automatic check_state(input string when);")
    for number, chain in enumerate(chains):
        add(f"    if (((~qn_{number} ^ expected_{number}) & known_{number}) !== '0) begin")
        add("      errors++;")
        add(f"      for (int bit_index = 0; bit_index < {len(chain)}; bit_index++) begin")
        add(f"        if (known_{number}[bit_index] && qn_{number}[bit_index] !== ~expected_{number}[bit_index]) begin")
        add(f"          if (errors < 20) $display(\"ERROR %s: chain {number} flop %0d (%s) holds %b, expected %b\", "
            f"when, bit_index, names_{number}[bit_index], ~qn_{number}[bit_index], expected_{number}[bit_index]);")
        add("          break;")
        add("        end")
        add("      end")
        add("    end")
    add("  endtask")
    add("")
    add("  task automatic check_loaded(input string when);")
    for number in range(len(chains)):
        add(f"    if (known_{number} !== '1 || $isunknown(qn_{number})) begin")
        add("      errors++;")
        add(f"      $display(\"ERROR %s: chain {number} is not fully loaded\", when);")
        add("    end")
    add("  endtask")
    add("")

    # SHIFT
    add("  // One shift cycle: four test clock periods, in which group g shifts on edge g + 1. scan_in is set")
    add("  // before the first edge, and scan_out is compared after the last.")
    add("  task automatic shift_cycle(input string when);")
    add("    logic [31:0] bits;")
    add("    bits = $urandom;")
    add("    scan_in = bits;")
    add("    #(PERIOD / 4);")
    add("    for (int edge_index = 0; edge_index < 4; edge_index++) begin")
    add("      clk_core = 1;")
    add("      #(PERIOD / 2);")
    add("      clk_core = 0;")
    add("      check_edges(edge_index, when);")
    add("      #(PERIOD / 2);")
    add("    end")
    for number, chain in enumerate(chains):
        size = len(chain)
        add(f"    expected_{number} = {{~expected_{number}[{size - 2}:0], bits[{number}]}};")
        add(f"    known_{number} = {{known_{number}[{size - 2}:0], 1'b1}};")
    add("    #(PERIOD / 4);")
    add("    check_state(when);")
    for number, chain in enumerate(chains):
        size = len(chain)
        add(f"    if (known_{number}[{size - 1}] && scan_out[{number}] !== ~expected_{number}[{size - 1}]) begin")
        add("      errors++;")
        add(f"      if (errors < 20) $display(\"ERROR %s: scan_out[{number}] is %b\", when, scan_out[{number}]);")
        add("    end")
    add("    cycles++;")
    add("  endtask")
    add("")
    add("  task automatic shift(input int count, input string when);")
    add("    for (int cycle = 0; cycle < count; cycle++) shift_cycle(when);")
    add("  endtask")
    add("")

    # MODE CHANGES
    add("  // The tester stops the test clock low before scan_en changes. No flop may see an edge then.")
    add("  task automatic set_scan_enable(input logic value, input string when);")
    add("    #(PERIOD);")
    add("    scan_en = value;")
    add("    #(PERIOD);")
    add("    check_edges(-1, when);")
    add("    check_state(when);")
    add("  endtask")
    add("")

    # CAPTURE
    add("  // Capture with one pulse on each functional clock. A flop that saw its clock rise takes the value")
    add("  // its D pin had before the edge. A flop behind a closed clock gate keeps its value.")
    add("  task automatic capture(input string when);")
    for number, chain in enumerate(chains):
        add(f"    logic [{len(chain) - 1}:0] before_{number};")
    for number in range(len(chains)):
        add(f"    before_{number} = d_{number};")
    add("    clear_edges();")
    add("    clk_core = 1;")
    add("    clk_line = 1;")
    add("    clk_ahb = 1;")
    add("    #(PERIOD * 2);")
    add("    clk_core = 0;")
    add("    clk_line = 0;")
    add("    clk_ahb = 0;")
    add("    #(PERIOD * 2);")
    for number, chain in enumerate(chains):
        add(f"    if (rose_twice_{number} !== '0 || $isunknown(rose_{number})) begin")
        add("      errors++;")
        add(f"      $display(\"ERROR %s: %0d flops of chain {number} rose twice or unknown\", when, "
            f"$countones(rose_twice_{number}) + $countbits(rose_{number}, 1'bx));")
        add("    end")
        add(f"    for (int bit_index = 0; bit_index < {len(chain)}; bit_index++) begin")
        add(f"      if (rose_{number}[bit_index] === 1'b1) expected_{number}[bit_index] = before_{number}[bit_index];")
        add(f"      if ($isunknown(expected_{number}[bit_index])) begin")
        add(f"        known_{number}[bit_index] = 1'b0;")
        add("        unknown_captures++;")
        add("      end")
        add("    end")
    add("    clear_edges();")
    add("    check_state(when);")
    add("  endtask")
    add("")

    # SEQUENCE
    add("  initial begin")
    add(f"    process::self().srandom({seed});")
    add("    // The resets are released with every clock stopped, so they leave the flops unknown.")
    add("    #(PERIOD * 2);")
    add("    rst_core_n = 1;")
    add("    rst_line_n = 1;")
    add("    rst_ahb_n = 1;")
    add("    #(PERIOD * 2);")
    add("    clear_edges();")
    add("")
    add("    // Flush from the unknown start.")
    add("    set_scan_enable(1, \"shift entry\");")
    add("    shift(LONGEST + 8, \"flush\");")
    add("    check_loaded(\"flush\");")
    add("")
    add("    // Shift stops with two divider phases high, so scan_en falls while those shift clocks are high.")
    add("    set_scan_enable(0, \"shift exit\");")
    add("    capture(\"capture\");")
    add("    set_scan_enable(1, \"shift entry after capture\");")
    add("    shift(LONGEST + 8, \"unload after capture\");")
    add("    check_loaded(\"unload after capture\");")
    add("")
    add("    // A pattern may capture without a pulse on clk_core. The divider must still restart in its first phase.")
    add("    set_scan_enable(0, \"shift exit without capture\");")
    add("    set_scan_enable(1, \"shift entry without capture\");")
    add("    shift(LONGEST + 8, \"unload without capture\");")
    add("    check_loaded(\"unload without capture\");")
    add("")
    summary = f"scan sim: {len(chains)} chains of %0d flops at most, %0d shift cycles, %0d captured bits unknown"
    add(f"    $display(\"{summary}\", LONGEST, cycles, unknown_captures);")
    add("    if (errors) begin")
    add("      $error(\"SCAN SIM FAIL: %0d errors\", errors);")
    add("    end else begin")
    add("      $display(\"SCAN SIM PASS\");")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift simulation of the stitched netlist.")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--out", required=True, help="folder for the bench, the cell models and the file list")
    parser.add_argument("--top", default="alcor_dstx")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    chains, groups = read_chains(arguments.chains)
    if len(chains) != 32 or min(len(chain) for chain in chains) < 2:
        sys.exit("scan sim: the chain list does not hold 32 chains")
    ports = read_ports(arguments.netlist, arguments.top)

    cells = os.path.join(arguments.out, "cells.v")
    bench = os.path.join(arguments.out, "scan_sim_tb.sv")
    write_cells(arguments.liberty, arguments.netlist, arguments.models, cells)
    write_bench(bench, chains, groups, ports, arguments.seed)
    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        for file in [cells] + arguments.models + [arguments.netlist, bench]:
            stream.write(os.path.abspath(file) + "\n")
    print(f"scan sim: bench for {len(chains)} chains written to {arguments.out}")


if __name__ == "__main__":
    main()
