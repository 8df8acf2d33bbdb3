import gzip
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7")))
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram7_256x34.lef"]

SIDEWAYS = {"W", "E", "FW", "FE"}

REPEATER = re.compile(r"(BUF|INV|CKINVDC|HB)\w*_ASAP7_75t_\w+")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_\w+")
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+")
PLAIN_FLOP = re.compile(r"DFF\w*_ASAP7_75t_\w+")
LOCKUP = re.compile(r"DLLx\d+_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_\w+")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)    # name: (direction, use)
    shapes: dict = field(default_factory=dict)  # name: [(x0, y0, x1, y1)]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = ""
    layer: str = ""
    box: tuple = ()       # absolute, in um
    placed: bool = False


@dataclass
class Row:
    name: str
    x: float
    y: float
    width: float
    height: float


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)           # name: [(instance or "PIN", pin)]
    net_layers: dict = field(default_factory=dict)     # name: set of routing layers
    special: dict = field(default_factory=dict)        # name: [(layer, width, points)]

    @property
    def width(self):
        return self.die[2] - self.die[0]

    @property
    def height(self):
        return self.die[3] - self.die[1]


# LEF

def read_lef(paths, shapes_for=()):
    # Pin shapes are kept only for the masters in shapes_for, the macros, to keep the read short.
    masters = {}
    for path in paths:
        master = pin = None
        in_port = False
        layer_ok = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = ["", ""]
            elif pin is not None and key == "DIRECTION":
                master.pins[pin][0] = words[1]
            elif pin is not None and key == "USE":
                master.pins[pin][1] = words[1]
            elif pin is not None and key == "PORT":
                in_port = True
            elif in_port and key == "LAYER":
                layer_ok = True
            elif in_port and key == "RECT" and layer_ok and master.name in shapes_for:
                x0, y0, x1, y1 = map(float, words[1:5])
                master.shapes.setdefault(pin, []).append((x0, y0, x1, y1))
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                master.pins[pin] = tuple(master.pins[pin])
                pin, in_port, layer_ok = None, False, False
            elif key == "END" and in_port:
                in_port = False
    return masters


def kit_masters():
    lefs = [PLATFORM / "lef" / name for name in CELL_LEFS + MACRO_LEFS]
    return read_lef([path for path in lefs if path.is_file()], shapes_for={Path(name).stem for name in MACRO_LEFS})


def placed_box(component, master):
    width, height = master.width, master.height
    if component.orient in SIDEWAYS:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def placed_point(component, master, x, y):
    width, height = master.width, master.height
    flips = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if component.orient not in flips:
        raise ValueError(f"{component.name}: orientation {component.orient} is not handled")
    dx, dy = flips[component.orient]
    return component.x + dx, component.y + dy


# FLOW SETTINGS

# The flow settings read the slice's own settings from the file that DESIGN names, as Tcl does.
SLICE_SOURCE = re.compile(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\w+)\$::env\(DESIGN\)\.tcl\]\s*$")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        slice_file = SLICE_SOURCE.match(line)
        if slice_file:
            design = os.environ.get("DESIGN")
            if not design:
                raise SystemExit(f"{path} reads the slice's settings from DESIGN, which is not set")
            slice_path = Path(path).parent / f"{slice_file[1]}{design}.tcl"
            if not slice_path.exists():
                raise SystemExit(f"{path}: no settings for the slice {design} ({slice_path})")
            settings.update(read_settings(slice_path))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            value = match[2].strip("{}")
            try:
                settings[match[1]] = float(value)
            except ValueError:
                settings[match[1]] = value
    return settings


# DEF

def _statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and len(word) > 1 and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def _unescape(name):
    return name.replace("\\", "")


def _points(words, start):
    # A * in a point repeats that coordinate of the point before.
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        last = points[-1] if points else (0, 0)
        point = [last[i] if value == "*" else int(value) for i, value in enumerate(values[:2])]
        points.append(tuple(point))
        index = close + 1
    return points, index


def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS"), site_height=0.27):
    design = Design()
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        section, body = None, []
        for line in stream:
            stripped = line.strip()
            if section:
                if stripped.startswith("END " + section):
                    if section in sections:
                        _take(design, section, body)
                    section, body = None, []
                elif section in sections:
                    body.append(line)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                points, _ = _points(words, 1)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                design.die = tuple(value / design.units for value in (min(xs), min(ys), max(xs), max(ys)))
            elif words[0] == "ROW":
                design.rows.append(_row(words, design.units, site_height))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "VIAS",
                              "NONDEFAULTRULES", "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS"):
                section = words[0]
    return design


def _row(words, units, site_height):
    x, y = int(words[3]), int(words[4])
    count_x = int(words[7])
    step_x = int(words[words.index("STEP") + 1]) if "STEP" in words else 0
    return Row(words[1], x / units, y / units, count_x * step_x / units, site_height)


def _take(design, section, lines):
    units = design.units
    for words in _statements(lines):
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            component = Component(_unescape(words[1]), words[2])
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(words):
                    component.status = word
                    component.x, component.y = int(words[index + 2]) / units, int(words[index + 3]) / units
                    component.orient = words[index + 5]
                elif word == "UNPLACED":
                    component.status = word
            design.components[component.name] = component
        elif section == "PINS":
            _pin(design, words)
        elif section == "NETS":
            name = _unescape(words[1])
            connections, layers = [], set()
            index = 2
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                if close - index == 3:
                    owner, pin = words[index + 1], words[index + 2]
                    connections.append(("PIN" if owner == "PIN" else _unescape(owner), _unescape(pin)))
                index = close + 1
            for position, word in enumerate(words[index:], index):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    layers.add(words[position + 1])
            design.nets[name] = connections
            if layers:
                design.net_layers[name] = layers
        elif section == "SPECIALNETS":
            name = _unescape(words[1])
            wires = design.special.setdefault(name, [])
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 2 < len(words):
                    layer, width = words[position + 1], words[position + 2]
                    if not width.isdigit():
                        continue
                    start = position + 3
                    while start < len(words) and words[start] != "(":
                        start += 1
                    points, _ = _points(words, start)
                    wires.append((layer, int(width) / units, [(x / units, y / units) for x, y in points]))


def _pin(design, words):
    units = design.units
    name = _unescape(words[1])
    pin = Pin(name, name)
    rect = None
    for index, word in enumerate(words):
        if word == "NET":
            pin.net = _unescape(words[index + 1])
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "LAYER" and not pin.layer:
            pin.layer = words[index + 1]
            points, _ = _points(words, index + 2)
            if len(points) == 2:
                rect = points
        elif word in ("PLACED", "FIXED", "COVER") and rect:
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
            (x0, y0), (x1, y1) = rect
            if orient in ("E", "W", "FE", "FW"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            if orient in ("S", "FS", "W", "FE"):
                y0, y1 = -y1, -y0
            if orient in ("S", "FN", "E", "FE"):
                x0, x1 = -x1, -x0
            pin.box = ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
            pin.placed = True
    design.pins[name] = pin


# NETLIST VIEW

class Connectivity:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.port_net[pin] = net
                    port = design.pins.get(pin)
                    direction = port.direction if port else ""
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                component = design.components.get(owner)
                master = masters.get(component.master) if component else None
                direction = master.pins.get(pin, ("", ""))[0] if master else ""
                self.net_of[owner, pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master_of(self, instance):
        return self.masters.get(self.design.components[instance].master)

    def output_nets(self, instance):
        master = self.master_of(instance)
        return [self.net_of[instance, pin] for pin in (master.outputs() if master else []) if (instance, pin) in self.net_of]

    def terminals(self, net, inversions=0, seen=None):
        seen = seen if seen is not None else {net}
        found = []
        for owner, pin in self.loads.get(net, []):
            master = self.design.components[owner].master if owner != "PIN" else ""
            if REPEATER.fullmatch(master):
                for out in self.output_nets(owner):
                    if out not in seen:
                        seen.add(out)
                        found += self.terminals(out, inversions + bool(INVERTER.fullmatch(master)), seen)
            else:
                found.append((owner, pin, inversions))
        return found

    def source(self, net, through_gates=False):
        inversions = 0
        for _ in range(64):
            owner, pin = self.driver.get(net, (None, None))
            if owner in (None, "PIN"):
                return owner, pin, inversions
            master = self.design.components[owner].master
            if REPEATER.fullmatch(master):
                net = self.net_of.get((owner, "A"))
                inversions += bool(INVERTER.fullmatch(master))
            elif through_gates and CLOCK_GATE.fullmatch(master):
                net = self.net_of.get((owner, "CLK"))
            else:
                return owner, pin, inversions
            if net is None:
                return owner, pin, inversions
        return None, None, inversions


# VERDICTS

ROOT = Path(__file__).resolve().parent.parent


class Verdicts:
    def __init__(self, check):
        self.check = check
        self.items = []

    def item(self, name, passed, text):
        self.items.append((f"{self.check}/{name}", bool(passed), text))

    def _open_rows(self, pending):
        rows = {}
        if pending.is_file():
            for line in pending.read_text().splitlines():
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0] and words[0].split("/")[0] == self.check:
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
        return rows

    def finish(self, pending=ROOT / "signoff" / "pending"):
        rows = self._open_rows(Path(pending))
        counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
        covering = set()
        for key, passed, text in self.items:
            row = next((row for row in rows if re.fullmatch(".*".join(map(re.escape, row.split("*"))), key)), None)
            verdict = "PASS" if passed else "OPEN" if row else "FAIL"
            if row and not passed:
                covering.add(row)
            counts[verdict] += 1
            print(f"{verdict:5} {key:34} {text}")
        # A row that covers no failing item must go, as in the sign-off command's own list.
        for row in sorted(set(rows) - covering):
            counts["FAIL"] += 1
            print(f"{'FAIL':5} {row:34} listed in {Path(pending).name}, but nothing fails under it: remove the row")
        print(f"{self.check}: {counts['PASS']} items pass, {counts['OPEN']} open, {counts['FAIL']} fail")
        return 1 if counts["FAIL"] else 0
