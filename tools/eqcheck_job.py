"""Prepares an equivalence run of a layout netlist against the RTL.

Copies the netlist without its scan outputs into the run folder and writes the
job file. The scan outputs carry chain data that the RTL does not have, and
scan_en and test_mode are held at 0, so the comparison is in functional mode.
"""
import argparse
import pathlib
import re


def strip_scan_out(text):
    text = re.sub(r"\boutput\s+\[31:0\]\s+scan_out\s*;", "wire [31:0] scan_out;", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    run = pathlib.Path(args.run).resolve()
    inputs = run / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = pathlib.Path(args.netlist).read_text()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", netlist, re.S)
    if header is None:
        raise SystemExit(f"eqcheck_job: module {args.top} not found in {args.netlist}")
    ports = header.group(1)
    stripped = ports.replace("scan_out,", "").replace(",\n    scan_out", "").replace("scan_out", "")
    stripped = re.sub(r",\s*\)", ")", stripped)
    netlist = netlist.replace(ports, stripped, 1)
    netlist = strip_scan_out(netlist)
    if re.search(r"\boutput\b[^;]*\bscan_out\b", netlist):
        raise SystemExit("eqcheck_job: scan_out is still an output of the netlist copy")
    (inputs / "netlist.v").write_text(netlist)

    reference = pathlib.Path(args.reference)
    (inputs / "reference.v").write_text(reference.read_text())
    (inputs / "reference.v.boxes").write_text(pathlib.Path(str(reference) + ".boxes").read_text())

    liberty = ", ".join(f"'{str(pathlib.Path(path).resolve())}'" for path in args.liberty)
    clocks = ", ".join(args.clocks)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{liberty}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        f"hints: ['{pathlib.Path(args.stages).resolve()}']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (run / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
