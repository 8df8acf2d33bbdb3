#!/usr/bin/env python3
import argparse
import collections
import statistics
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("ff", "ss")

# Classes in the order of the table, which also settles a tie between the endpoints of one cell
CLASSES = {
    "table": "table macro inputs (fakeram7_256x34)",
    "frame_buffer": "frame buffer macro inputs (fakeram_256x128)",
    "pass_in": "pass_in registers",
    "scan_slice": "scan data hops within a slice",
    "scan_cross": "lockup latches and scan hops between slices or clock trees",
    "crossing": "clock-domain crossings and synchronizer first stages",
    "input": "other input ports to registers",
    "output": "output ports",
    "other": "register to register within one clock",
}
MACRO_CLASSES = {"fakeram7_256x34": "table", "fakeram_256x128": "frame_buffer"}
SPLIT = ("input", "other")

# Mode selects are held by case analysis in every mode, so they start no path. The AHB reset is sampled on clk_ahb
# like the bus, while the core and line resets are asynchronous and pass synchronizers.
CONSTANT_PORTS = {"test_mode", "scan_en"}
ASYNCHRONOUS_PORTS = {"rst_core_n", "rst_line_n"}
PORT_DOMAINS = {"pass_in": "core", "frm_": "core", "ahb_": "ahb", "rst_ahb_n": "ahb", "scan_in": "test"}
ROOT_DOMAINS = {"core0": "core", "core1": "core", "core2": "core", "core3": "core", "clk_core": "core",
                "line": "line", "clk_line": "line", "ahb": "ahb", "clk_ahb": "ahb"}
LATCH_MASTERS = ("DLL", "DHL")

FIELDS = {
    "session": 3, "aim": 4, "register": 4, "macro": 4, "cell": 3, "delay_cell": 2, "end": 4, "drivers": 1,
    "arrival": 4, "hold": 5, "path": 8, "skew": 6, "summary": 8, "end_of_session": 0,
}


class Failure(Exception):
    pass


class Session:
    def __init__(self, path):
        self.path = path
        self.records = collections.defaultdict(list)
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.rstrip("\n").split("\t")
                kind, values = words[0], words[1:]
                if kind not in FIELDS or len(values) < FIELDS[kind]:
                    raise Failure(f"{path}:{number}: unread line: {line.strip()[:80]}")
                self.records[kind].append(values)
        if not self.records["end_of_session"] or not self.records["session"]:
            raise Failure(f"{path}: the session did not finish")
        self.mode, self.corner, self.design = self.records["session"][0]
        aim = self.records["aim"][0]
        self.aims = {"ff": float(aim[1]), "ss": float(aim[3])}
        self.summary = dict(zip(self.records["summary"][0][::2], self.records["summary"][0][1::2]))
        self.arrivals = collections.defaultdict(dict)
        for inst, clock, early, late in self.records["arrival"]:
            self.arrivals[inst][clock] = (float(early), float(late))
        self.holds = {values[0]: (float(values[1]), values[2], values[3], values[4]) for values in self.records["hold"]}

    # Mid latency of the rising edge, between early and late, as the flow's port budgets take it
    def latency(self, inst, clock=None):
        clocks = self.arrivals.get(inst)
        if not clocks:
            return None
        if clock not in clocks:
            clock = sorted(clocks)[0]
        early, late = clocks[clock]
        return (early + late) / 2


class Design:
    def __init__(self, session):
        self.registers = {}
        for name, master, root, group in (values[:4] for values in session.records["register"]):
            self.registers[name] = (master, root, group)
        self.macros = {}
        for name, master, root, group in (values[:4] for values in session.records["macro"]):
            self.macros[name] = master
            self.registers[name] = (master, root, group)
        self.cells = {values[0]: (values[1], values[2:]) for values in session.records["cell"]}
        self.endpoints = {values[0]: values[1:] for values in session.records["end"]}
        self.drivers = {values[0]: values[1:] for values in session.records["drivers"]}
        self.delay_cells = {prefix: int(count) for prefix, count in session.records["delay_cell"]}
        if not self.cells:
            raise Failure(f"{session.path}: no hold cells")

    def domain(self, name):
        if name in self.registers:
            root = self.registers[name][1]
            return ROOT_DOMAINS.get(root, root)
        if name in ASYNCHRONOUS_PORTS:
            return "asynchronous"
        for prefix, domain in PORT_DOMAINS.items():
            if name.startswith(prefix):
                return domain
        return None

    def classify(self, endpoint):
        kind, inst, master, *sources = self.endpoints[endpoint]
        if kind == "port":
            return "output", None
        if kind == "macro":
            return MACRO_CLASSES.get(master), None
        if master.startswith(LATCH_MASTERS):
            return "scan_cross", None
        if kind == "scan":
            driver = sources[0] if sources else ""
            if driver not in self.registers:
                return ("input", bus(driver)) if self.domain(driver) == "test" else (None, None)
            if self.registers[driver][0].startswith(LATCH_MASTERS):
                return "scan_cross", None
            same_tree = self.registers[driver][1] == self.registers[inst][1]
            return ("scan_slice" if same_tree else "scan_cross"), None
        starts = [name for name in sources if name not in CONSTANT_PORTS]
        domains = {self.domain(name) for name in starts}
        if not starts or None in domains:
            return None, None
        if any(name.startswith("pass_in") for name in starts):
            return "pass_in", None
        own = self.domain(inst)
        if "asynchronous" in domains or any(domain not in (own, "test") for domain in domains):
            return "crossing", None
        ports = sorted({bus(name) for name in starts if name not in self.registers})
        if ports:
            return "input", ports[0]
        return "other", inst.split(".", 1)[0]


def bus(port):
    return port.split("[", 1)[0]


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return statistics.fmean(values), min(values), max(values), len(values)


def number(value):
    return "-" if value is None else f"{value:.1f}"


def classify(design):
    endpoint_class = {}
    unclassified = []
    for endpoint in design.endpoints:
        found = design.classify(endpoint)
        if found[0] is None:
            unclassified.append(endpoint)
        endpoint_class[endpoint] = found
    if unclassified:
        listed = ", ".join(unclassified[:8])
        raise Failure(f"{len(unclassified)} endpoints fit no class: {listed}")

    order = list(CLASSES)
    cells = {}
    for name, (master, endpoints) in design.cells.items():
        votes = collections.Counter(endpoint_class[endpoint][0] for endpoint in endpoints)
        best = max(votes.values())
        chosen = min((label for label, count in votes.items() if count == best), key=order.index)
        units = collections.Counter(endpoint_class[endpoint][1] for endpoint in endpoints
                                    if endpoint_class[endpoint][0] == chosen)
        cells[name] = (chosen, units.most_common(1)[0][0], len(votes) > 1)
    return endpoint_class, cells


# Mean register latency of each clock, which the port budgets take as the clock outside the block
def clock_means(design, session):
    times = collections.defaultdict(list)
    for inst, clocks in session.arrivals.items():
        if inst in design.macros:
            continue
        for clock, (early, late) in clocks.items():
            times[clock].append((early + late) / 2)
    return {clock: statistics.fmean(values) for clock, values in times.items()}


def class_arrivals(design, session, endpoint_class):
    rows = {}
    means = clock_means(design, session)
    members = collections.defaultdict(list)
    for endpoint, (name, unit) in endpoint_class.items():
        members[name].append(endpoint)
    for name in CLASSES:
        endpoints = members.get(name, [])
        capture, launch, slacks = [], [], []
        missing = []
        for endpoint in endpoints:
            kind, inst = design.endpoints[endpoint][:2]
            hold = session.holds.get(endpoint)
            if kind == "port":
                if hold:
                    capture.append(means.get(hold[3]))
            else:
                value = session.latency(inst, hold[3] if hold else None)
                if value is None:
                    missing.append(endpoint)
                capture.append(value)
            if hold:
                slacks.append(hold[0])
                if hold[1] in design.registers:
                    launch.append(session.latency(hold[1], hold[2]))
                else:
                    launch.append(means.get(hold[2]))
        if missing:
            raise Failure(f"{session.path}: no clock arrival at {len(missing)} {name} endpoints, such as {missing[0]}")
        rows[name] = {
            "endpoints": len(endpoints),
            "timed": len(slacks),
            "slack": spread(slacks),
            "capture": spread(capture),
            "launch": spread(launch),
        }
    return rows


# Mode of the smallest hold slack at each endpoint, where a mode times it at all
def binding_modes(sessions, endpoint_class):
    counts = collections.defaultdict(collections.Counter)
    for endpoint, (name, unit) in endpoint_class.items():
        slacks = [(session.holds[endpoint][0], MODES.index(mode), mode) for mode, session in sessions.items()
                  if endpoint in session.holds]
        counts[name][min(slacks)[2] if slacks else "none"] += 1
    return counts


def macro_leads(design, session):
    rows = []
    for macro, master in sorted(design.macros.items()):
        clock_time = session.latency(macro)
        clock = sorted(session.arrivals.get(macro, {"-": 0}))[0]
        drivers = [name for name in design.drivers.get(macro, []) if name in design.registers
                   and name not in design.macros]
        leads = [session.latency(name, clock) for name in drivers]
        if clock_time is None or not leads or None in leads:
            raise Failure(f"{session.path}: no lead for {macro} (clock arrival or drivers missing)")
        leads = [lead - clock_time for lead in leads]
        aim = session.aims[session.corner]
        rows.append({
            "macro": macro, "master": master, "clock": clock_time, "drivers": len(leads),
            "lead_min": min(leads), "lead_mean": statistics.fmean(leads),
            "under_aim": sum(lead < aim for lead in leads), "aim": aim,
        })
    return rows


def worst_paths(session):
    rows = []
    for rank, launcher, endpoint, slack, source, target, capture, crpr in (values[:8] for values in
                                                                           session.records["path"]):
        launch = None
        if launcher in session.arrivals and source in session.arrivals[launcher]:
            launch = session.arrivals[launcher][source][0]
        rows.append({
            "rank": int(rank), "start": launcher, "end": endpoint, "slack": float(slack), "source": source,
            "target": target, "launch": launch, "capture": float(capture), "crpr": float(crpr),
        })
    if not rows:
        raise Failure(f"{session.path}: no hold paths")
    return rows


def skews(session):
    rows = [{"clock": values[0], "skew": float(values[1]), "source": float(values[2]), "source_pin": values[3],
             "target": float(values[4]), "target_pin": values[5]} for values in session.records["skew"]]
    if not rows:
        raise Failure(f"{session.path}: no clock skew")
    return rows


def arrival_fields(row):
    capture, launch, slack = row["capture"], row["launch"], row["slack"]
    difference = capture[0] - launch[0] if capture and launch else None
    return [number(slack and slack[1]), number(slack and slack[0]), number(capture and capture[0]),
            number(capture and capture[1]), number(capture and capture[2]), number(launch and launch[0]),
            number(difference)]


def write_report(path, design, cells, endpoint_class, results, binding):
    counts = collections.Counter(name for name, unit, is_shared in cells.values())
    shared = collections.Counter(name for name, unit, is_shared in cells.values() if is_shared)
    endpoint_counts = collections.Counter(name for name, unit in endpoint_class.values())
    units = collections.defaultdict(collections.Counter)
    unit_shared = collections.defaultdict(collections.Counter)
    for name, unit, is_shared in cells.values():
        if name in SPLIT:
            units[name][unit] += 1
            unit_shared[name][unit] += is_shared
    total = len(cells)
    total_shared = sum(shared.values())
    ordered = [(mode, corner) for corner in CORNERS for mode in MODES]
    table, lines, summary = [], [], []

    # MACHINE-READABLE TABLE
    table.append("# record\tclass\tunit\tcells\tshared\tendpoints\tbinding_func\tbinding_shift\tbinding_capture")
    for name in CLASSES:
        modes = "\t".join(str(binding[name][mode]) for mode in MODES)
        table.append(f"count\t{name}\t-\t{counts[name]}\t{shared[name]}\t{endpoint_counts[name]}\t{modes}")
        for unit, count in sorted(units[name].items(), key=lambda item: (-item[1], item[0])):
            table.append(f"count\t{name}\t{unit}\t{count}\t{unit_shared[name][unit]}\t-\t-\t-\t-")
    table.append(f"count\ttotal\t-\t{total}\t{total_shared}\t{len(endpoint_class)}\t-\t-\t-")
    table.append("# record\tmode\tcorner\tclass\tendpoints\ttimed\tslack_worst\tslack_mean\t"
                 "capture_mean\tcapture_min\tcapture_max\tlaunch_mean\tcapture_minus_launch")
    for mode, corner in ordered:
        for name, row in results[(mode, corner)]["classes"].items():
            if row["endpoints"]:
                fields = [mode, corner, name, str(row["endpoints"]), str(row["timed"])] + arrival_fields(row)
                table.append("arrival\t" + "\t".join(fields))
    table.append("# record\tmode\tcorner\tmacro\tclock_arrival\tdrivers\tlead_min\tlead_mean\tdrivers_under_aim\taim")
    for mode, corner in ordered:
        for row in results[(mode, corner)]["leads"]:
            table.append(f"lead\t{mode}\t{corner}\t{row['macro']}\t{row['clock']:.1f}\t{row['drivers']}\t"
                         f"{row['lead_min']:.1f}\t{row['lead_mean']:.1f}\t{row['under_aim']}\t{row['aim']:.0f}")
    table.append("# record\tmode\tcorner\trank\tstart\tend\tslack\tlaunch_clock\tcapture_clock\tlaunch_arrival\t"
                 "capture_arrival\tcrpr")
    for mode, corner in ordered:
        for row in results[(mode, corner)]["paths"]:
            table.append(f"path\t{mode}\t{corner}\t{row['rank']}\t{row['start']}\t{row['end']}\t{row['slack']:.2f}\t"
                         f"{row['source']}\t{row['target']}\t{number(row['launch'])}\t{row['capture']:.1f}\t"
                         f"{row['crpr']:.1f}")
    table.append("# record\tmode\tcorner\tclock\thold_skew\tsource_latency\tsource_pin\ttarget_latency\ttarget_pin")
    for mode, corner in ordered:
        for row in results[(mode, corner)]["skews"]:
            table.append(f"skew\t{mode}\t{corner}\t{row['clock']}\t{row['skew']:.2f}\t{row['source']:.2f}\t"
                         f"{row['source_pin']}\t{row['target']:.2f}\t{row['target_pin']}")
    table.append("# record\tmode\tcorner\thold_wns\thold_tns")
    for mode, corner in ordered:
        figures = results[(mode, corner)]["summary"]
        table.append(f"hold\t{mode}\t{corner}\t{figures['hold_wns']}\t{figures['hold_tns']}")

    # READABLE LINES
    summary.append(f"hold cells (hold*): {total}, their endpoints: {len(endpoint_class)}, "
                   f"cells that feed endpoints of several classes: {total_shared}")
    others = ", ".join(f"{prefix} {count}" for prefix, count in sorted(design.delay_cells.items()))
    summary.append(f"delay cells under other names, left out: {others or 'none'}")
    summary.append("")
    summary.append(f"{'class':<60}{'cells':>7}{'share':>8}{'shared':>8}{'ends':>7}   binding mode at FF")
    for name, title in CLASSES.items():
        modes = " ".join(f"{mode} {binding[name][mode]}" for mode in MODES if binding[name][mode])
        summary.append(f"{title:<60}{counts[name]:>7}{100 * counts[name] / total:>7.1f}%{shared[name]:>8}"
                       f"{endpoint_counts[name]:>7}   {modes}")
        for unit, count in sorted(units[name].items(), key=lambda item: (-item[1], item[0])):
            summary.append(f"  {unit:<58}{count:>7}{100 * count / total:>7.1f}%{unit_shared[name][unit]:>8}")
    summary.append(f"{'total':<60}{total:>7}{100.0:>7.1f}%{total_shared:>8}{len(endpoint_class):>7}")
    summary.append("")
    summary.append("hold WNS / TNS (ps): " + ", ".join(
        f"{mode} {corner.upper()} {results[(mode, corner)]['summary']['hold_wns']}"
        f" / {results[(mode, corner)]['summary']['hold_tns']}" for mode, corner in ordered))
    leads = results[("func", "ff")]["leads"]
    for master in sorted({row["master"] for row in leads}):
        rows = [row for row in leads if row["master"] == master]
        short = sum(row["lead_mean"] < row["aim"] for row in rows)
        means = [row["lead_mean"] for row in rows]
        least = min(row["lead_min"] for row in rows)
        summary.append(f"{master} clock lead at FF in func: mean {min(means):.1f} to {max(means):.1f} ps, "
                       f"least {least:.1f} ps, {short} of {len(rows)} under the {rows[0]['aim']:.0f} ps aim")

    for corner in CORNERS:
        lines.append("")
        lines.append(f"CLOCK ARRIVALS BY CLASS AT {corner.upper()}")
        lines.append(f"{'mode':<8}{'class':<14}{'ends':>6}{'timed':>6}{'worst':>8}{'mean':>8}"
                     f"{'capture':>9}{'min':>8}{'max':>8}{'launch':>8}{'c-l':>8}")
        for mode in MODES:
            for name, row in results[(mode, corner)]["classes"].items():
                if row["endpoints"]:
                    fields = arrival_fields(row)
                    lines.append(f"{mode:<8}{name:<14}{row['endpoints']:>6}{row['timed']:>6}{fields[0]:>8}"
                                 f"{fields[1]:>8}{fields[2]:>9}" + "".join(f"{field:>8}" for field in fields[3:]))
        lines.append("")
        aim = results[("func", corner)]["leads"][0]["aim"]
        lines.append(f"MACRO CLOCK LEAD AT {corner.upper()} (aim {aim:.0f} ps)")
        lines.append(f"{'mode':<8}{'macro':<42}{'clock':>7}{'drivers':>8}{'min':>8}{'mean':>8}{'under':>7}")
        for mode in MODES:
            for row in results[(mode, corner)]["leads"]:
                lines.append(f"{mode:<8}{row['macro']:<42}{row['clock']:>7.1f}{row['drivers']:>8}"
                             f"{row['lead_min']:>8.1f}{row['lead_mean']:>8.1f}{row['under_aim']:>7}")
        lines.append("")
        lines.append(f"WORST HOLD PATHS AT {corner.upper()}")
        for mode in MODES:
            for row in results[(mode, corner)]["paths"]:
                lines.append(f"{mode:<8}{row['rank']}  slack {row['slack']:7.2f}  launch {number(row['launch']):>6} "
                             f"({row['source']})  capture {row['capture']:6.1f} ({row['target']})  "
                             f"crpr {row['crpr']:6.1f}  {row['start']} -> {row['end']}")
        lines.append("")
        lines.append(f"CLOCK SKEW AT HOLD AT {corner.upper()}")
        for mode in MODES:
            for row in results[(mode, corner)]["skews"]:
                lines.append(f"{mode:<8}{row['clock']:<11} skew {row['skew']:8.2f}  source {row['source']:7.2f} "
                             f"{row['source_pin']}  target {row['target']:7.2f} {row['target_pin']}")

    notes = [
        "Times are in ps. A clock arrival is the latency of the rising edge, midway between early and late, with",
        "the clock's edge time taken off. Capture is taken at the clock pin of each endpoint, launch at the",
        "startpoint of its worst hold path in that mode, and a port stands at the mean register latency of its",
        "clock, as the port budgets place it. A macro's lead is the latency of each register that drives its",
        "inputs minus the macro's own. Worst paths give the timer's early launch and late capture latency. The",
        "binding mode of an endpoint is the mode of its smallest hold slack at FF, and a tie goes to the mode",
        "listed first. A scan hop stays within a slice only where both flops hang on the same clock tree.",
    ]
    with open(path, "w") as stream:
        stream.write(f"Hold cells of {results[('func', 'ff')]['design']} by the class of the endpoints they feed, "
                     "on the final database with extracted parasitics, one mode and corner per session\n\n")
        stream.write("\n".join(summary) + "\n\n" + "\n".join(notes) + "\n\n")
        stream.write("TABLE\n" + "\n".join(table) + "\n")
        stream.write("\n".join(lines) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        sessions = {}
        for path in arguments.sessions:
            session = Session(path)
            sessions[(session.mode, session.corner)] = session
        absent = [f"{mode} {corner}" for corner in CORNERS for mode in MODES if (mode, corner) not in sessions]
        if absent:
            raise Failure(f"no session for {', '.join(absent)}")
        design = Design(sessions[("func", "ff")])
        for session in sessions.values():
            if sorted(values[0] for values in session.records["cell"]) != sorted(design.cells):
                raise Failure(f"{session.path}: other hold cells than in the func FF session")
        endpoint_class, cells = classify(design)
        binding = binding_modes({mode: sessions[(mode, "ff")] for mode in MODES}, endpoint_class)
        results = {}
        for (mode, corner), session in sessions.items():
            results[(mode, corner)] = {
                "design": session.design,
                "summary": session.summary,
                "classes": class_arrivals(design, session, endpoint_class),
                "leads": macro_leads(design, session),
                "paths": worst_paths(session),
                "skews": skews(session),
            }
        summary = write_report(arguments.out, design, cells, endpoint_class, results, binding)
    except (Failure, OSError) as error:
        print(f"hold-classes: {error}", file=sys.stderr)
        return 1
    print("\n".join(summary))
    print(f"report: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
