#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TEST_PERIOD_NS = 1.25

# Functional clock periods of the key residue bench, in ns
CORE_PERIOD_NS = 0.888
LINE_PERIOD_NS = 6.206
AHB_PERIOD_NS = 1.334

# Registers that can hold key material, each a register name with an optional bit range. Word 8 of the table's read
# register is the packet number and is not key material.
KEY_REGISTERS = [
    "u_assoc_table.read_word[0:271]",
    "u_assoc_table.macro_wdata[0:271]",
    "u_framer.u_gcm.key",
    "u_framer.u_gcm.gh_h",
    "u_aes.round_key",
    "u_aes.state",
    "u_aes.out_block",
    "u_key_load.key",
    "u_key_load.hash_subkey",
    "u_cmd_ahb.request_key",
]

REGISTER_PATTERN = re.compile(r"^([\w.]+)(?:\[(\d+):(\d+)\])?$")
FLOP_BIT = re.compile(r"^(.*)\[(\d+)\](?:\$\w*)?$")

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


def in_register(pattern, name):
    register, low, high = REGISTER_PATTERN.match(pattern).groups()
    flop = FLOP_BIT.match(name)
    if not flop or flop.group(1) != register:
        return False
    return low is None or int(low) <= int(flop.group(2)) <= int(high)


# A flop of a key register that is missing from the chains would escape the unload, so it fails here as well.
def find_key_bits(chains, netlist):
    places = {name: (number, position) for number, chain in enumerate(chains) for position, name in enumerate(chain)}
    instances = set()
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"^\s*\w+\s+\\(\S+)\s*\(", line)
            if match:
                instances.add(match.group(1))
    key_bits = []
    for index, pattern in enumerate(KEY_REGISTERS):
        if not REGISTER_PATTERN.match(pattern):
            sys.exit(f"key residue: cannot read the register pattern {pattern}")
        chained = [name for name in places if in_register(pattern, name)]
        outside = sorted(name for name in instances if in_register(pattern, name) and name not in places)
        if not chained:
            sys.exit(f"key residue: {pattern} matches no flop of the chains")
        if outside:
            sys.exit(f"key residue: {len(outside)} flops of {pattern} are not in the chains, {outside[0]} first")
        chained.sort(key=lambda name: int(FLOP_BIT.match(name).group(2)))
        key_bits += [(index, name) + places[name] for name in chained]
        print(f"key residue: {pattern} matches {len(chained)} flops")
    return key_bits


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


def write_design(add, ports, driven):
    connections = []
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


def write_chain_state(add, chains):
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


def write_chain_checks(add, chains, groups):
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


def write_shift(add, chains):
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
    driven = {"clk_core", "clk_line", "clk_ahb", "rst_core_n", "rst_line_n", "rst_ahb_n", "test_mode", "scan_en",
              "scan_in", "scan_out"}
    write_design(add, ports, driven)
    write_chain_state(add, chains)
    write_chain_checks(add, chains, groups)
    write_shift(add, chains)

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


RESIDUE_FUNCTIONAL = """
  // REGISTERS AND COMMANDS
  localparam logic [11:0] KEY0 = 12'h010;
  localparam logic [11:0] PN_INIT = 12'h020;
  localparam logic [11:0] CMD = 12'h024;
  localparam logic [11:0] STATUS = 12'h028;
  localparam logic [11:0] EVENTS = 12'h02C;
  localparam logic [11:0] CNT_SENT = 12'h040;
  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_ZEROIZE = 3'd2;
  localparam logic [2:0] OP_SNAPSHOT = 3'd4;
  localparam int CORE_READY = 2;
  localparam int LOAD_DONE = 0;
  localparam int ZEROIZE_DONE = 1;
  localparam int SNAPSHOT_DONE = 7;

  // RESETS AND WAITS
  localparam int CORE_RESET_CYCLES = 64;
  localparam int LINE_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 2;
  localparam int POLLS = 2000;               // register reads or frame cycles before a wait fails
  localparam real DRAIN_TIME = 2000;         // ns for a 64-byte frame to leave the line
  localparam int IDLE_CYCLES = 500;          // core cycles with the key load idle before the idle zeroize
  localparam real TIME_LIMIT = 80000;        // ns

  function automatic void fail(input string message);
    errors++;
    if (errors < 40) $display("ERROR %s", message);
  endfunction

  // FUNCTIONAL CLOCKS
  // Each clock ends its period low after clocks_running falls, so a stop takes at most one line period.
  bit clocks_running = 0;

  initial forever begin
    wait (clocks_running);
    #(CORE_PERIOD / 2) clk_core = 1;
    #(CORE_PERIOD / 2) clk_core = 0;
  end

  initial begin
    #0.311;
    forever begin
      wait (clocks_running);
      #(LINE_PERIOD / 2) clk_line = 1;
      #(LINE_PERIOD / 2) clk_line = 0;
    end
  end

  initial begin
    #0.173;
    forever begin
      wait (clocks_running);
      #(AHB_PERIOD / 2) clk_ahb = 1;
      #(AHB_PERIOD / 2) clk_ahb = 0;
    end
  end

  task automatic stop_clocks();
    clocks_running = 0;
    #(LINE_PERIOD * 2);
  endtask

  // RESETS
  // Each pin falls on a falling edge of its own clock and stays low for its minimum number of rising edges.
  task automatic reset_core();
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
  endtask

  task automatic reset_line();
    @(negedge clk_line);
    rst_line_n = 0;
    repeat (LINE_RESET_CYCLES) @(posedge clk_line);
    @(negedge clk_line);
    rst_line_n = 1;
  endtask

  task automatic reset_ahb();
    @(negedge clk_ahb);
    rst_ahb_n = 0;
    repeat (AHB_RESET_CYCLES) @(posedge clk_ahb);
    @(negedge clk_ahb);
    rst_ahb_n = 1;
  endtask

  // The pins fall before the clocks start, because the flops hold scan data after an unload.
  task automatic start_with_reset();
    rst_core_n = 0;
    rst_line_n = 0;
    rst_ahb_n = 0;
    clocks_running = 1;
    fork
      reset_core();
      reset_line();
      reset_ahb();
    join
  endtask

  // AHB-LITE
  // Single transfers with an idle cycle after each. Inputs change on the falling edge. HRDATA is registered at
  // the end of the address phase, so it is read half a cycle into the data phase.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_ahb);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    @(negedge clk_ahb);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    @(negedge clk_ahb);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_ahb);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    @(negedge clk_ahb);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  task automatic command(input logic [2:0] op, input logic [7:0] index);
    ahb_write(CMD, {21'd0, op, index});
  endtask

  task automatic wait_core_ready(input string when);
    logic [31:0] value;
    for (int poll = 0; poll < POLLS; poll++) begin
      ahb_read(STATUS, value);
      if (value[CORE_READY] === 1'b1) return;
    end
    fail($sformatf("%s: STATUS.CORE_READY did not rise", when));
  endtask

  // The event is cleared once seen.
  task automatic wait_event(input int bit_index, input string when);
    logic [31:0] value;
    for (int poll = 0; poll < POLLS; poll++) begin
      ahb_read(EVENTS, value);
      if (value[bit_index] === 1'b1) begin
        ahb_write(EVENTS, 32'd1 << bit_index);
        return;
      end
    end
    fail($sformatf("%s: EVENTS bit %0d was not set", when, bit_index));
  endtask

  // PENDING and BUSY
  task automatic check_idle(input string when);
    logic [31:0] value;
    ahb_read(STATUS, value);
    if (value[1:0] !== 2'b00) fail($sformatf("%s: STATUS is %h, not idle", when, value));
  endtask

  // Drops and CMD_ERROR
  task automatic check_events(input string when);
    logic [31:0] value;
    ahb_read(EVENTS, value);
    if (value[6:2] !== 5'd0) fail($sformatf("%s: EVENTS is %h", when, value));
  endtask

  // KEY LOAD, FRAME AND ZEROIZE
  task automatic load_key(input logic [7:0] index, input logic [127:0] key, input logic [31:0] pn);
    for (int word = 0; word < 4; word++) ahb_write(KEY0 + 12'(4 * word), key[127 - 32 * word -: 32]);
    ahb_write(PN_INIT, pn);
    command(OP_LOAD, index);
    wait_event(LOAD_DONE, $sformatf("load of entry %0d", index));
  endtask

  task automatic send_frame(input logic [7:0] index, input int words);
    int word = 0;
    int stalls = 0;
    while (word < words && stalls < POLLS) begin
      @(negedge clk_core);
      frm_valid = 1;
      frm_sop = word == 0;
      frm_eop = word == words - 1;
      frm_empty = 0;
      frm_llid = 16'h0123;
      frm_sa = index;
      for (int lane = 0; lane < 8; lane++) frm_data[8 * lane +: 8] = 8'(8 * word + lane + 1);
      if (frm_ready === 1'b1) begin
        word++;
      end else begin
        stalls++;
      end
    end
    @(negedge clk_core);
    frm_valid = 0;
    frm_sop = 0;
    frm_eop = 0;
    if (word < words) fail($sformatf("frame on entry %0d: frm_ready stayed low", index));
  endtask

  // A frame dropped on an unusable entry would leave the check without a key in use, so the first frame must
  // count as sent. The second pass issues no command between the load and the core reset, because every command
  // overwrites the key of the AHB side's request.
  task automatic check_sent(input string when);
    logic [31:0] value;
    command(OP_SNAPSHOT, 8'd0);
    wait_event(SNAPSHOT_DONE, when);
    ahb_read(CNT_SENT, value);
    if (value !== 32'd1) fail($sformatf("%s: CNT_SENT is %0d, not 1", when, value));
  endtask
"""


RESIDUE_SCAN = """
  // SCAN ENTRY AND UNLOAD
  // The clocks stop low, then test_mode and scan_en rise in the tester's order.
  task automatic enter_shift(input string when);
    stop_clocks();
    clear_edges();
    test_mode = 1;
    set_scan_enable(1, when);
  endtask

  task automatic leave_shift(input string when);
    set_scan_enable(0, when);
    test_mode = 0;
    forget_state();
  endtask

  // scan_out is the last flop's QN, and every hop inverts, so the bit that leaves after an even number of shift
  // cycles is the complement of the flop's value.
  task automatic unload(input string when);
    hold_state();
    for (int chain = 0; chain < CHAINS; chain++) unloaded[chain] = 'x;
    for (int shift_index = 0; shift_index < LONGEST; shift_index++) begin
      if (shift_index > 0) shift_cycle(when);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift_index < chain_length[chain]) begin
          unloaded[chain][chain_length[chain] - 1 - shift_index] = scan_out[chain] ^ ~shift_index[0];
        end
      end
    end
  endtask

  // Two offending flops of each register are named.
  task automatic check_keys(input string when);
    int bits [REGISTERS];
    int offending [REGISTERS];
    int nonzero = 0;
    int unknown = 0;
    logic value;
    for (int index = 0; index < KEY_BITS; index++) begin
      value = unloaded[key_chain[index]][key_position[index]];
      bits[key_register[index]]++;
      if (value !== 1'b0) begin
        if (value === 1'b1) nonzero++;
        else unknown++;
        offending[key_register[index]]++;
        if (offending[key_register[index]] <= 2) begin
          $display("ERROR %s: %s (chain %0d flop %0d) unloaded as %b", when, key_names[index], key_chain[index],
                   key_position[index], value);
        end
      end
    end
    for (int entry = 0; entry < REGISTERS; entry++) begin
      $display("key residue %s: %s %4d bits, %4d not 0", when, register_names[entry], bits[entry],
               offending[entry]);
    end
    $display("key residue %s: %0d key register bits checked, %0d nonzero, %0d unknown", when, KEY_BITS, nonzero,
             unknown);
    if (nonzero || unknown) errors++;
  endtask
"""


RESIDUE_SEQUENCE = """
  // SEQUENCE
  initial begin
    #(TIME_LIMIT);
    $error("KEY RESIDUE FAIL: no end after %0.0f ns", TIME_LIMIT);
    $finish;
  end

  initial begin
    process::self().srandom({seed});

    // Load, frame and zeroize
    start_with_reset();
    wait_core_ready("after the resets");
    load_key(8'd90, 128'h2B7E1516_28AED2A6_ABF71588_09CF4F3C, 32'h0000_1001);
    send_frame(8'd90, 8);
    #(DRAIN_TIME);
    check_sent("frame before zeroize");
    command(OP_ZEROIZE, 8'd0);
    wait_event(ZEROIZE_DONE, "zeroize");
    check_events("zeroize");
    enter_shift("shift entry after zeroize");
    unload("unload after zeroize");
    check_unload("unload after zeroize");
    write_unload("unload_after_zeroize.txt");
    check_keys("after zeroize");
    leave_shift("shift exit after zeroize");

    // Load, frame and core reset alone
    start_with_reset();
    wait_core_ready("after the second resets");
    load_key(8'd37, 128'hF0E1D2C3_B4A59687_78695A4B_3C2D1E0F, 32'h0000_2001);
    send_frame(8'd37, 8);
    #(DRAIN_TIME);
    check_events("frame before core reset");
    reset_core();
    wait_core_ready("after the core reset");
    enter_shift("shift entry after core reset");
    unload("unload after core reset");
    check_unload("unload after core reset");
    write_unload("unload_after_core_reset.txt");
    check_keys("after core reset");
    leave_shift("shift exit after core reset");

    // Load, frame and zeroize with the key load idle. No command comes between the load and the zeroize, and the
    // zeroize is written long after LOAD_DONE and the frame, with STATUS showing no command pending or running.
    start_with_reset();
    wait_core_ready("after the third resets");
    load_key(8'd201, 128'h00112233_44556677_8899AABB_CCDDEEFF, 32'h0000_3001);
    send_frame(8'd201, 8);
    #(DRAIN_TIME);
    check_events("frame before idle zeroize");
    repeat (IDLE_CYCLES) @(posedge clk_core);
    check_idle("before idle zeroize");
    command(OP_ZEROIZE, 8'd0);
    wait_event(ZEROIZE_DONE, "idle zeroize");
    check_events("idle zeroize");
    enter_shift("shift entry after idle zeroize");
    unload("unload after idle zeroize");
    check_unload("unload after idle zeroize");
    write_unload("unload_after_idle_zeroize.txt");
    check_keys("after idle zeroize");

    $display("key residue: %0d chains of %0d flops at most, %0d shift cycles", CHAINS, LONGEST, cycles);
    if (errors) begin
      $error("KEY RESIDUE FAIL: %0d errors", errors);
    end else begin
      $display("KEY RESIDUE PASS");
    end
    $finish;
  end

endmodule
"""


def write_residue_bench(path, chains, groups, ports, seed, key_bits):
    longest = max(len(chain) for chain in chains)
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("module key_residue_tb;")
    add(f"  localparam real PERIOD = {TEST_PERIOD_NS};")
    add(f"  localparam real CORE_PERIOD = {CORE_PERIOD_NS};")
    add(f"  localparam real LINE_PERIOD = {LINE_PERIOD_NS};")
    add(f"  localparam real AHB_PERIOD = {AHB_PERIOD_NS};")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int LONGEST = {longest};")
    add(f"  localparam int REGISTERS = {len(KEY_REGISTERS)};")
    add(f"  localparam int KEY_BITS = {len(key_bits)};")
    add("")

    # PORTS
    start = {"rst_core_n": "1'b0", "rst_line_n": "1'b0", "rst_ahb_n": "1'b0", "ahb_hsize": "3'd2",
             "ahb_hready": "1'b1"}
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = start.get(name, "'0")
            add(f"  logic {vector}{name} = {value};")
        else:
            add(f"  wire {vector}{name};")
    add("  int errors = 0;")
    add("  int cycles = 0;")
    add("")
    write_design(add, ports, set(ports))
    write_chain_state(add, chains)
    write_chain_checks(add, chains, groups)
    write_shift(add, chains)
    lines.extend(RESIDUE_FUNCTIONAL.strip("\n").split("\n"))
    add("")

    # UNLOADED STATE
    add("  int chain_length [CHAINS] = '{" + ", ".join(str(len(chain)) for chain in chains) + "};")
    add("  logic [LONGEST-1:0] unloaded [CHAINS];")
    add("  logic [LONGEST-1:0] held [CHAINS];")
    add("")
    add("  task automatic forget_state();")
    for number in range(len(chains)):
        add(f"    known_{number} = '0;")
    add("  endtask")
    add("")
    add("  task automatic hold_state();")
    for number in range(len(chains)):
        add(f"    held[{number}] = 'x;")
        add(f"    held[{number}][{len(chains[number]) - 1}:0] = ~qn_{number};")
    add("  endtask")
    add("")
    add("  // The unload must give what the flops held, or the chain list does not describe the netlist.")
    add("  task automatic check_unload(input string when);")
    add("    int differences = 0;")
    add("    int unknown = 0;")
    for number, chain in enumerate(chains):
        add(f"    for (int position = 0; position < {len(chain)}; position++) begin")
        add(f"      if ($isunknown(unloaded[{number}][position])) unknown++;")
        add(f"      if (unloaded[{number}][position] !== held[{number}][position]) begin")
        add("        differences++;")
        add(f"        if (differences <= 4) $display(\"ERROR %s: chain {number} flop %0d (%s) unloaded as %b, held %b\", "
            f"when, position, names_{number}[position], unloaded[{number}][position], held[{number}][position]);")
        add("      end")
        add("    end")
    add("    if (differences) fail($sformatf(\"%s: %0d unloaded bits differ from the flops\", when, differences));")
    add(f"    $display(\"key residue %s: {sum(len(chain) for chain in chains)} flops unloaded, %0d unknown\", "
        "when, unknown);")
    add("  endtask")
    add("")
    add("  task automatic write_unload(input string file);")
    add("    int stream = $fopen(file, \"w\");")
    for number, chain in enumerate(chains):
        add(f"    for (int position = 0; position < {len(chain)}; position++) begin")
        add(f"      $fdisplay(stream, \"%0d %0d %s %b\", {number}, position, names_{number}[position], "
            f"unloaded[{number}][position]);")
        add("    end")
    add("    $fclose(stream);")
    add("  endtask")
    add("")

    # KEY REGISTER BITS
    add("  string register_names [REGISTERS] = '{")
    add(",\n".join(f'    "{pattern:<32}"' for pattern in KEY_REGISTERS))
    add("  };")
    for array, column in (("key_register", 0), ("key_chain", 2), ("key_position", 3)):
        values = [str(bit[column]) for bit in key_bits]
        add(f"  int {array} [KEY_BITS] = '{{")
        add(",\n".join("    " + ", ".join(values[first:first + 24]) for first in range(0, len(values), 24)))
        add("  };")
    add("  string key_names [KEY_BITS] = '{")
    add(",\n".join(f'    "{bit[1]}"' for bit in key_bits))
    add("  };")
    lines.extend(RESIDUE_SCAN.strip("\n").split("\n"))
    lines.extend(RESIDUE_SEQUENCE.replace("{seed}", str(seed)).rstrip("\n").split("\n"))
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
    parser.add_argument("--key-residue", action="store_true",
                        help="write the bench that unloads the key registers after a zeroize, a core reset and a "
                        "zeroize with the key load idle")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    chains, groups = read_chains(arguments.chains)
    if len(chains) != 32 or min(len(chain) for chain in chains) < 2:
        sys.exit("scan sim: the chain list does not hold 32 chains")
    ports = read_ports(arguments.netlist, arguments.top)

    if arguments.key_residue:
        # The reset simulation imports this module, so its macro models are imported only here.
        from reset_sim import write_models
        key_bits = find_key_bits(chains, arguments.netlist)
        models = write_models(arguments.models, arguments.out)
        cells = os.path.join(arguments.out, "cells.v")
        bench = os.path.join(arguments.out, "key_residue_tb.sv")
        write_cells(arguments.liberty, arguments.netlist, models, cells)
        write_residue_bench(bench, chains, groups, ports, arguments.seed, key_bits)
        with open(os.path.join(arguments.out, "files.f"), "w") as stream:
            for file in [cells] + models + [arguments.netlist, bench]:
                stream.write(os.path.abspath(file) + "\n")
        print(f"key residue: bench for {len(key_bits)} key register bits written to {arguments.out}")
        return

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
