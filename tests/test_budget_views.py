import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "budget_views"
SCRIPT = ROOT / "flow" / "scripts" / "budget_views.py"


def run(tmp_path, corner, budget="budget.tcl", extra=()):
    out = tmp_path / f"view_{corner}.lib"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--view", str(CASES / "bank.lib"), "--budget", str(CASES / budget),
         "--clock-report", str(CASES / "clock.rpt"), "--corner", corner, "--out", str(out), *extra],
        capture_output=True, text=True)
    return result, out


def first_value(text, pin, kind, early=False):
    block = text.split(f'pin("{pin}")')[1].split("    pin(")[0]
    for group in block.split("timing()")[1:]:
        if f"timing_type : {kind}" in group and ("sdf_cond" in group) == early:
            return float(re.search(r'values\("([-\d.]+)', group).group(1))
    raise AssertionError(f"no {kind} arc on {pin}")


def test_slow_view_holds_the_late_budget(tmp_path):
    result, out = run(tmp_path, "ss")
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    # Setup at the reference point is T - 33 - 223.2 - 590 = 264.8 ps; the table is shifted.
    assert abs(first_value(text, "gang_valid", "setup_rising") - (-90 + 264.8 + 83)) < 0.02
    # Late clock-to-output at the reference point is 223.2 + T - 33 - 680 = 621.2 ps.
    assert abs(first_value(text, "busy", "rising_edge") - (320 + 621.2 - 337.5)) < 0.02
    # The early arcs stay the bank's own in the slow view.
    assert first_value(text, "gang_valid", "hold_rising") == 100
    assert first_value(text, "busy", "rising_edge", early=True) == 300
    assert "library (l1d_bank_budget_ss)" in text


def test_fast_view_holds_the_early_budget(tmp_path):
    result, out = run(tmp_path, "ff")
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    # Hold at the reference point is 117.7 + 48 - 8 = 157.7 ps.
    assert abs(first_value(text, "gang_valid", "hold_rising") - (100 + 157.7 - 113)) < 0.02
    # Early clock-to-output is 117.7 + 8 - 21 = 104.7 ps.
    assert abs(first_value(text, "busy", "rising_edge", early=True) - (300 + 104.7 - 317.5)) < 0.02
    assert first_value(text, "gang_valid", "setup_rising") == -90


def test_margins_tighten_the_budget(tmp_path):
    result, out = run(tmp_path, "ss", extra=("--late-margin", "5"))
    assert result.returncode == 0
    assert abs(first_value(out.read_text(), "gang_valid", "setup_rising") - (-90 + 269.8 + 83)) < 0.02


def test_group_without_pins_fails(tmp_path):
    result, out = run(tmp_path, "ss", budget="budget_missing_group.tcl")
    assert result.returncode == 1
    assert "FAIL budget groups without pins in the view: cfg" in result.stdout
    assert not out.exists()


def test_missing_corner_in_clock_report_fails(tmp_path):
    report = tmp_path / "clock.rpt"
    report.write_text("corner   sinks       count      min     mean      max   spread\n")
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--view", str(CASES / "bank.lib"), "--budget", str(CASES / "budget.tcl"),
         "--clock-report", str(report), "--corner", "ss", "--out", str(tmp_path / "view.lib")],
        capture_output=True, text=True)
    assert result.returncode != 0
