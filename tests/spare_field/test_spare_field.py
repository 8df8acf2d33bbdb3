import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "spare_field.py"

SITE = 54                   # database units, 1000 to the um
ROW_HEIGHT = 270
DIE = 60000
ROWS = DIE // ROW_HEIGHT
SITES = DIE // SITE
LOGIC_CELLS = 1000

# Width in sites, input pins and output pins
CELLS = {
    "INVx1": (3, "A", "Y"),
    "BUFx2": (6, "A", "Y"),
    "HB4xp67": (7, "A", "Y"),
    "NAND2x1": (5, "A B", "Y"),
    "NOR2x1": (5, "A B", "Y"),
    "AND2x2": (6, "A B", "Y"),
    "AO22x1": (9, "A1 A2 B1 B2", "Y"),
    "AOI22x1": (7, "A1 A2 B1 B2", "Y"),
    "OAI22x1": (7, "A1 A2 B1 B2", "Y"),
    "AND4x1": (9, "A B C D", "Y"),
    "XOR2x1": (12, "A B", "Y"),
    "SDFHx1": (25, "CLK D SE SI", "QN"),
    "TIEHIx1": (3, "", "H"),
    "TIELOx1": (3, "", "L"),
    "TAPCELL": (1, "", ""),
    "FILLERxp5": (1, "", ""),
}
FUNCTIONS = {
    "inv": ("INVx1", "lo"), "buf": ("BUFx2", "lo"), "delay": ("HB4xp67", "lo"), "nand2": ("NAND2x1", "hi"),
    "nor2": ("NOR2x1", "lo"), "and2": ("AND2x2", "hi"), "ao22": ("AO22x1", "lo"), "aoi22": ("AOI22x1", "hi"),
    "oai22": ("OAI22x1", "lo"), "and4a": ("AND4x1", "hi"), "and4b": ("AND4x1", "hi"), "xor2": ("XOR2x1", "lo"),
    "flop": ("SDFHx1", "lo"), "tiehi": ("TIEHIx1", None), "tielo": ("TIELOx1", None),
}
MACRO = ("u_table", "table_block", 12000, 36000, 8000, 20000)     # name, master, x, y, width, height


# SYNTHETIC LAYOUT

def lef_text():
    lines = ["VERSION 5.8 ;", "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.270 ;", "END asap7sc7p5t"]
    for base, (width, inputs, outputs) in CELLS.items():
        for flavour in ("L", "SL"):
            name = f"{base}_ASAP7_75t_{flavour}"
            lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width * SITE / 1000:.3f} BY 0.270 ;"]
            for pin, direction, use in ([(pin, "INPUT", "SIGNAL") for pin in inputs.split()]
                                        + [(pin, "OUTPUT", "SIGNAL") for pin in outputs.split()]
                                        + [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]):
                lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
            lines.append(f"END {name}")
    _, master, _, _, width, height = MACRO
    lines += [f"MACRO {master}", "  CLASS BLOCK ;", f"  SIZE {width / 1000:.3f} BY {height / 1000:.3f} ;",
              "  PIN CE", "    DIRECTION INPUT ;", "  END CE", f"END {master}", "END LIBRARY"]
    return "\n".join(lines) + "\n"


class Layout:
    def __init__(self):
        self.components = {}    # name: [master, x, y]
        self.nets = {}          # name: [(instance, pin)]
        name, master, x, y, _, _ = MACRO
        self.components[name] = [master, x, y]

        # Spare modules, one cell a row around each lattice point
        for column in range(3):
            for row in range(3):
                point_x, point_y = 10000 + 20000 * column, 10000 + 20000 * row
                prefix = f"spare_x{column}_y{row}"
                for index, (function, (base, level)) in enumerate(FUNCTIONS.items()):
                    width = CELLS[base][0]
                    x = (point_x // SITE - width // 2) * SITE
                    y = (point_y // ROW_HEIGHT - 7 + index) * ROW_HEIGHT
                    self.components[f"{prefix}_{function}"] = [f"{base}_ASAP7_75t_L", x, y]
                    if level:
                        for pin in CELLS[base][1].split():
                            self.connect(f"{prefix}_{level}", f"{prefix}_{function}", pin)
                self.connect(f"{prefix}_hi", f"{prefix}_tiehi", "H")
                self.connect(f"{prefix}_lo", f"{prefix}_tielo", "L")
        self.components["spare_x1_y1_xor2"][0] = "XOR2x1_ASAP7_75t_SL"

        # Logic around the field, a chain of inverters, with taps and fill that the share leaves out
        for index in range(LOGIC_CELLS):
            x, y = (index * 131) % (SITES - 10) * SITE, (index * 7) % ROWS * ROW_HEIGHT
            self.components[f"u_logic_{index}"] = ["INVx1_ASAP7_75t_L", x, y]
            if index:
                self.connect(f"n{index}", f"u_logic_{index - 1}", "Y")
                self.connect(f"n{index}", f"u_logic_{index}", "A")
        for index in range(20):
            self.components[f"TAP_{index}"] = ["TAPCELL_ASAP7_75t_L", 0, index * 2 * ROW_HEIGHT]
            self.components[f"FILLER_{index}"] = ["FILLERxp5_ASAP7_75t_L", SITE, index * 2 * ROW_HEIGHT]

    def connect(self, net, instance, pin):
        for terminals in self.nets.values():
            if (instance, pin) in terminals:
                terminals.remove((instance, pin))
        self.nets.setdefault(net, []).append((instance, pin))

    def remove(self, prefix):
        for name in [name for name in self.components if name.startswith(prefix)]:
            del self.components[name]
        for net in self.nets:
            self.nets[net] = [terminal for terminal in self.nets[net] if not terminal[0].startswith(prefix)]

    def use(self, spare, output_net, input_net):
        base = self.components[spare][0].split("_")[0]
        for pin in CELLS[base][1].split():
            self.connect(input_net, spare, pin)
        self.connect(output_net, spare, CELLS[base][2])

    def def_text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN field ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;"]
        lines += [f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {'FS' if row % 2 else 'N'} DO {SITES} BY 1 STEP {SITE} 0 ;"
                  for row in range(ROWS)]
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y) in self.components.items():
            status = "FIXED" if name == MACRO[0] else "PLACED"
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
        nets = {name: terminals for name, terminals in self.nets.items() if terminals}
        lines.append(f"NETS {len(nets)} ;")
        for name, terminals in nets.items():
            lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in terminals) + " + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def run(folder, layout, *options, text=None):
    (folder / "cells.lef").write_text(lef_text())
    (folder / "layout.def").write_text(text if text is not None else layout.def_text())
    options = options or ("--max-distance", "24")
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "layout.def"), "--lef", str(folder / "cells.lef"),
                             "--share", "10", "12.5", "--report", str(folder / "report.txt"),
                             "--pending", str(folder / "pending"), *options],
                            capture_output=True, text=True, timeout=300)
    verdicts = {item: verdict for verdict, item in re.findall(r"^(PASS|OPEN|FAIL)\s+spares/(\S+)", result.stdout, re.M)}
    return result, verdicts


def failing(verdicts):
    return sorted(item for item, verdict in verdicts.items() if verdict != "PASS")


# GOOD LAYOUTS

def test_good_layout_passes(tmp_path):
    result, verdicts = run(tmp_path, Layout())
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(verdicts) == 21 and not failing(verdicts)
    assert "9 modules (9 of 15 cells)" in result.stdout
    assert "135 spare cells in 1136 placed instances" in result.stdout
    assert "MODULES PER TILE" in (tmp_path / "report.txt").read_text()


def test_used_spare_is_listed_and_passes(tmp_path):
    layout = Layout()
    layout.use("spare_x1_y1_nand2", "n_eco", "n10")
    layout.connect("n_eco", "u_logic_500", "A")
    result, verdicts = run(tmp_path, layout)
    assert result.returncode == 0, result.stdout
    assert "1 used (nand2 1)" in result.stdout
    assert re.search(r"nand2\s+x1_y1\s+spare_x1_y1_nand2\s+drives n_eco", (tmp_path / "report.txt").read_text())


# FAULTS

def test_removed_module_fails(tmp_path):
    layout = Layout()
    layout.remove("spare_x2_y0_")
    result, verdicts = run(tmp_path, layout)
    assert result.returncode == 1
    assert verdicts["tiles"] == "FAIL" and "tile x2_y0 has 100% rows and no module" in result.stdout
    assert verdicts["modules"] == "PASS"


def test_input_on_wrong_level_fails(tmp_path):
    layout = Layout()
    layout.connect("spare_x1_y1_lo", "spare_x1_y1_nand2", "A")
    result, verdicts = run(tmp_path, layout)
    assert result.returncode == 1
    assert failing(verdicts) == ["connections"]
    assert "spare_x1_y1_nand2: A on the tielo net spare_x1_y1_lo" in result.stdout


def test_output_connected_with_tied_inputs_fails(tmp_path):
    layout = Layout()
    layout.connect("n_probe", "spare_x0_y2_buf", "Y")
    layout.connect("n_probe", "u_logic_3", "A")
    result, verdicts = run(tmp_path, layout)
    assert result.returncode == 1
    assert verdicts["connections"] == "FAIL"
    assert "spare_x0_y2_buf: drives n_probe while every input is still tied" in result.stdout


def test_wrong_master_fails(tmp_path):
    layout = Layout()
    layout.components["spare_x2_y2_nor2"][0] = "NAND2x1_ASAP7_75t_L"
    result, verdicts = run(tmp_path, layout)
    assert result.returncode == 1
    assert failing(verdicts) == ["modules"]
    assert "spare_x2_y2_nor2 is NAND2x1_ASAP7_75t_L, not NOR2x1" in result.stdout


def test_farthest_site_over_limit_fails(tmp_path):
    result, verdicts = run(tmp_path, Layout(), "--max-distance", "24", "--max-distance", "and4a=15")
    assert result.returncode == 1
    assert failing(verdicts) == ["distance_and4a"]


def test_used_spares_leave_sites_too_far(tmp_path):
    layout = Layout()
    for module in ("x0_y0", "x1_y0", "x0_y1", "x1_y1"):
        layout.use(f"spare_{module}_and4a", f"n_eco_{module}", "n20")
    result, verdicts = run(tmp_path, layout)
    assert result.returncode == 1
    assert failing(verdicts) == ["distance_and4a"]
    assert "4 used (and4a 4)" in result.stdout


# INPUTS THAT CANNOT BE READ

def truncated(text):
    return text[:len(text) * 2 // 3]


def bad_coordinate(text):
    return text.replace("+ PLACED ( ", "+ PLACED ( 1x", 1)


def unknown_master(text):
    return text.replace("INVx1_ASAP7_75t_L", "INVx9_ASAP7_75t_L", 1)


def not_a_layout(text):
    return "module alcor_dstx (clk);\n  input clk;\nendmodule\n"


@pytest.mark.parametrize("damage", [truncated, bad_coordinate, unknown_master, not_a_layout])
def test_unreadable_layout_fails(tmp_path, damage):
    result, verdicts = run(tmp_path, None, text=damage(Layout().def_text()))
    assert result.returncode == 1
    assert verdicts.get("inputs") == "FAIL"
    assert "Traceback" not in result.stderr


def test_missing_spares_fail(tmp_path):
    layout = Layout()
    layout.remove("spare_")
    result, verdicts = run(tmp_path, layout)
    assert result.returncode == 1
    assert verdicts["modules"] == "FAIL" and verdicts["distance_inv"] == "FAIL"
