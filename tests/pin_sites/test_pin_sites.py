import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "pin_sites.py"


def count(flow, design):
    return subprocess.run([sys.executable, str(SCRIPT), "count", "--settings", str(flow / "settings.tcl"),
                           "--ports", str(ROOT / "rtl" / "alcor_dstx.sv")],
                          capture_output=True, text=True, env={**os.environ, "DESIGN": design})


def slice_copy(tmp_path, design, changes):
    flow = tmp_path / "flow"
    flow.mkdir()
    shutil.copy(ROOT / "flow" / "settings.tcl", flow)
    text = (ROOT / "flow" / f"slice_{design}.tcl").read_text()
    for name, value in changes.items():
        lines = [f"set {name} {value}" if line.startswith(f"set {name} ") else line for line in text.splitlines()]
        text = "\n".join(lines) + "\n"
    (flow / "slice_trial.tcl").write_text(text)
    for table in ROOT.glob("flow/pin_sites*.tsv"):
        shutil.copy(table, flow)
    return flow


# SLICES AS BUILT

@pytest.mark.parametrize("design", ["standard", "narrow"])
def test_every_edge_has_room(design):
    run = count(ROOT / "flow", design)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "SHORT" not in run.stdout
    assert len([line for line in run.stdout.splitlines() if line.startswith("pin sites:")]) == 6


def test_narrow_bus_takes_every_third_track():
    run = count(ROOT / "flow", "narrow")
    north = next(line for line in run.stdout.splitlines() if "north M5" in line)
    sites = int(north.split()[6])
    assert 576 <= sites <= 711


# EDGES TOO SHORT

def test_short_edge_fails(tmp_path):
    flow = slice_copy(tmp_path, "narrow", {"die_width": "110.0"})
    run = count(flow, "trial")
    assert run.returncode != 0
    assert "north M5" in run.stdout and "SHORT" in run.stdout
    assert "fewer sites than pins" in run.stderr


def test_wider_spacing_fails(tmp_path):
    flow = slice_copy(tmp_path, "narrow", {})
    settings = flow / "settings.tcl"
    settings.write_text(settings.read_text().replace("set pin_spacing 3", "set pin_spacing 4"))
    run = count(flow, "trial")
    assert run.returncode != 0
    assert "SHORT" in run.stdout


def test_missing_strap_settings_fail(tmp_path):
    flow = slice_copy(tmp_path, "narrow", {})
    settings = flow / "settings.tcl"
    settings.write_text(settings.read_text().replace("set m5_offset 0.3\n", ""))
    run = count(flow, "trial")
    assert run.returncode != 0


def test_unset_design_fails():
    run = subprocess.run([sys.executable, str(SCRIPT), "count", "--settings", str(ROOT / "flow" / "settings.tcl"),
                          "--ports", str(ROOT / "rtl" / "alcor_dstx.sv")],
                         capture_output=True, text=True, env={k: v for k, v in os.environ.items() if k != "DESIGN"})
    assert run.returncode != 0
    assert "DESIGN" in run.stderr
