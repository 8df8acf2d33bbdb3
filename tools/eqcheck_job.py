import argparse
import pathlib
import re
import shutil

LATCH_CELL = re.compile(r"^D[HL]Lx\d")
SCAN_CELL = re.compile(r"^SDF")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


# NETLIST COPIES

def strip_port(text, top, port):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"eqcheck_job: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name and name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?" + port + r"\s*;", r"wire \1" + port + ";", text, count=1)
    if re.search(r"\boutput\b[^;]*\b" + port + r"\b", text):
        raise SystemExit(f"eqcheck_job: {port} is still an output of the netlist copy")
    return text


def instances(text):
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            pins = {pin: net for pin, net in PIN.findall(match.group(3))}
            yield match.group(1), match.group(2), pins, statement


def net_pattern(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


def bypass_lockups(text):
    # The scan step puts a lockup latch wherever a chain passes between clock trees. Synthesis uses no latch cell,
    # so the latches have no partner in the synthesized netlist. Each one is cut from the copy and the scan input
    # that it fed takes the latch's own data net instead. This is safe only while the latch feeds scan inputs alone,
    # which scan_en at 0 deselects, so any other load stops the job.
    latches = []
    scan_inputs = {}
    for cell, name, pins, statement in instances(text):
        if LATCH_CELL.match(cell):
            latches.append((name, pins, statement))
        elif SCAN_CELL.match(cell) and "SI" in pins:
            scan_inputs.setdefault(pins["SI"], []).append(name)

    for name, pins, statement in latches:
        output = pins.get("Q")
        data = pins.get("D")
        if output is None or data is None:
            raise SystemExit(f"eqcheck_job: latch {name} has no D or Q connection")
        readers = scan_inputs.get(output, [])
        uses = len(net_pattern(output).findall(text))
        if not readers or uses != 2 + len(readers):
            raise SystemExit(f"eqcheck_job: latch {name} drives {output}, which reaches more than scan inputs")
        text = text.replace(statement + ";", "", 1)
        text = re.sub(r"\.SI\(\s*" + re.escape(output) + r"\s*\)", lambda match: f".SI({data} )", text)
    return text, [name for name, _, _ in latches]


def copy_inputs(run, files):
    inputs = run / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for name, source in files.items():
        if isinstance(source, str):
            (inputs / name).write_text(source)
        else:
            shutil.copyfile(source, inputs / name)


# JOB FILE

def write_job(run, args, golden, candidate, keys):
    liberty = ", ".join(f"'{pathlib.Path(path).resolve()}'" for path in args.liberty)
    lines = [
        "input_paths:",
        f"  - ['in/{golden}', 'in/reference.v.boxes']",
        f"  - ['in/{candidate}', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{liberty}]",
        f"clock: [{', '.join(args.clocks)}]",
        *keys,
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")


# Every comparison is in functional mode. Scan and the test multiplexers are held off, because the RTL has no
# chains and its scan_out is tied low.
FUNCTIONAL = [
    "constants: {scan_en: 0, test_mode: 0}",
    # The rule refuses the root clock multiplexers, whose shift inputs stay wired to the flops' clocks while
    # test_mode holds them off, and it would judge the crossings between the three asynchronous clocks. Glitches on
    # clocks and resets are left to timing and the clock-domain crossing check.
    "control_rule: off",
]


def rtl_job(args, run):
    copy_inputs(run, {
        "reference.v": pathlib.Path(args.golden),
        "netlist.v": pathlib.Path(args.candidate),
        "reference.v.boxes": pathlib.Path(args.boxes),
    })
    keys = [
        # The reference holds the RTL as word-level cells, not library cells.
        "coarse_cells: true",
        # Data registers have no reset in the RTL and power up unknown. Each power-up of the netlist must act as one
        # of the RTL, which is the claim that synthesis can keep for registers without reset.
        "mode: replace",
        "golden_x: free",
        *FUNCTIONAL,
        f"hints: ['{pathlib.Path(args.hints).resolve()}']",
    ]
    write_job(run, args, "reference.v", "netlist.v", keys)


def layout_job(args, run):
    golden = strip_port(pathlib.Path(args.golden).read_text(), args.top, "scan_out")
    candidate = strip_port(pathlib.Path(args.candidate).read_text(), args.top, "scan_out")
    if any(LATCH_CELL.match(cell) for cell, _, _, _ in instances(golden)):
        raise SystemExit("eqcheck_job: the synthesized netlist holds latches")
    candidate, latches = bypass_lockups(candidate)
    print(f"eqcheck_job: {len(latches)} lockup latches bypassed: {' '.join(latches)}")
    copy_inputs(run, {"golden.v": golden, "netlist.v": candidate, "reference.v.boxes": pathlib.Path(args.boxes)})
    keys = [
        "registers: paired",
        # The scan step clones a clock gate whose flops fall in two shift groups, and the clone has no partner in
        # the synthesized netlist. Each gate is compared as the enable of its own flops, so the original and its
        # clones compare alike.
        "clock_gates: as_enables",
        *FUNCTIONAL,
    ]
    write_job(run, args, "golden.v", "netlist.v", keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["rtl", "layout"])
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    run = pathlib.Path(args.run).resolve()
    if args.step == "rtl":
        if args.hints is None:
            raise SystemExit("eqcheck_job: the RTL step needs --hints")
        rtl_job(args, run)
    else:
        layout_job(args, run)


if __name__ == "__main__":
    main()
