import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_report"


def run_report(tmp_path, bad=None, budget=CASES / "first_budget.toml"):
    reports = tmp_path / "reports"
    shutil.copytree(CASES / "good", reports)
    if bad:
        for path in (CASES / "bad" / bad).iterdir():
            shutil.copy(path, reports / path.name)
    command = [sys.executable, str(ROOT / "scripts" / "flat_report.py"), str(reports), "--run", "case",
               "--instances", "2", "--budget", str(budget),
               "--limits", str(ROOT / "signoff" / "dingo_l1d.limits.toml"), "--out", str(tmp_path / "tables.rst")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_reports_pass(tmp_path):
    code, output = run_report(tmp_path)
    assert code == 0, output
    assert output.rstrip().endswith("PASS flat timing")
    tables = (tmp_path / "tables.rst").read_text()
    assert "Run case:" in tables
    assert "req        input   func   850    850     870.0    838.0   880.0      860" in tables
    assert "SS      flat bank 0  3896   639.0  650.0  683.0  44.0    -5.0" in tables


def test_missing_section_fails(tmp_path):
    code, output = run_report(tmp_path, "missing_section")
    assert code == 1, output
    assert "FAIL flat func ff: no line for g_bank[1].u_bank req" in output


def test_negative_slack_fails(tmp_path):
    code, output = run_report(tmp_path, "negative_slack")
    assert code == 1, output
    assert "FAIL flat func ss: g_bank[1].u_bank setup slack -7.5 ps" in output
    assert "FAIL flat func ss: g_bank[1].u_bank req setup slack -7.5 ps" in output


def test_unparsed_line_fails(tmp_path):
    code, output = run_report(tmp_path, "unparsed_line")
    assert code == 1, output
    assert "FAIL bank_shift_ss.rpt:6: unparsed line: Warning: 3 nets have no parasitics" in output


def test_stopped_session_fails(tmp_path):
    code, output = run_report(tmp_path, "stopped_early")
    assert code == 1, output
    assert "FAIL flat_shift_ff.rpt: no end line" in output


def test_ungrouped_port_fails(tmp_path):
    code, output = run_report(tmp_path, "ungrouped_port")
    assert code == 1, output
    assert "FAIL bank_func_ss.rpt: bank port test_mode is in no group" in output


def test_group_budgets_of_the_bank(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import flat_report
    budget = flat_report.read_budget(ROOT / "signoff" / "l1d_bank.toml")
    assert set(budget) == set(flat_report.GROUPS)
    assert budget["rsp"] == (11.0, 850.0)
    assert budget["gang"] == (48.0, 590.0)
    assert budget["scan_out"] == (0.0, 550.0)


def test_missing_group_budget_fails(tmp_path):
    budget = tmp_path / "budget.toml"
    budget.write_text('[[timing.port]]\nname = ["req_*"]\ninput_ns = [0.0, 0.85]\n')
    code, output = run_report(tmp_path, budget=budget)
    assert code == 1, output
    assert "no port budget for group rst_n" in output


def test_bank_missing_its_budget_fails(tmp_path):
    code, output = run_report(tmp_path, "bank_missing_budget")
    assert code == 1, output
    assert "FAIL group req: the bank alone misses its budget 850/0 ps (room 846.0/-40.0 ps)" in output
