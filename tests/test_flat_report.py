import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "flat_report"


def run_report(tmp_path, bad=None, budget=CASES / "first_budget.tcl"):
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
    budget = flat_report.read_budget(ROOT / "constraints" / "l1d_bank.common.tcl")
    assert set(budget) == set(flat_report.GROUPS)
    assert budget["rsp"] == (11.0, 850.0)
    assert budget["gang"] == (48.0, 590.0)
    assert budget["scan_out"] == (0.0, 550.0)


def test_missing_group_budget_fails(tmp_path):
    budget = tmp_path / "budget.tcl"
    text = (CASES / "first_budget.tcl").read_text()
    budget.write_text(text.replace("    rst_n     {rst_n}                                                   850  0\n", ""))
    code, output = run_report(tmp_path, budget=budget)
    assert code == 1, output
    assert "no port budget for group rst_n" in output


def test_unreadable_budget_fails(tmp_path):
    budget = tmp_path / "budget.tcl"
    text = (CASES / "first_budget.tcl").read_text()
    budget.write_text(text.replace("{gang_valid gang_op* gang_ctx*}                           850  0",
                                   "{gang_valid gang_op* gang_ctx*}                           $gang_late  0"))
    code, output = run_report(tmp_path, budget=budget)
    assert code == 1, output
    assert "cannot read the word at '$'" in output


def test_bank_missing_its_budget_fails(tmp_path):
    code, output = run_report(tmp_path, "bank_missing_budget")
    assert code == 1, output
    assert "FAIL group req: the bank alone misses its budget 850/0 ps (room 846.0/-40.0 ps)" in output


def test_top_side_within_budget(tmp_path):
    code, output = run_report(tmp_path)
    assert code == 0, output
    tables = (tmp_path / "tables.rst").read_text()
    assert "gang       input   func   850     800.0  812.5  37.5" in tables
    assert "req        input   func   850     828.0  812.5  22.0" in tables
    assert "req_ready  output  func   550     528.0  520.0  22.0" in tables
    assert "req_ready  output  func   0       28.0  25.0  25.0" in tables
    assert "req        input   func   0       28.0  45.0  28.0" in tables
    assert "scan_out   output  shift  550     none   none   left out" in tables
    assert "scan_out   output  shift  0       30.0  25.0  25.0" in tables
    assert "SS      1     443.0    200.0           643.0  653.0      -10.0" in tables


def test_top_side_over_budget_fails(tmp_path):
    code, output = run_report(tmp_path, "boundary_over_budget")
    assert code == 1, output
    assert "FAIL boundary gang g_bank[1].u_bank late at SS: 900.0 ps against the budget of 850 ps" in output


def test_top_side_early_miss_fails(tmp_path):
    code, output = run_report(tmp_path, "boundary_early_miss")
    assert code == 1, output
    assert "FAIL boundary rsp g_bank[0].u_bank early at FF: -12.0 ps against the budget of 0 ps" in output


def test_bank_to_bank_over_budget_fails(tmp_path):
    code, output = run_report(tmp_path, "link_over_budget")
    assert code == 1, output
    assert "FAIL boundary req g_bank[0].u_bank late at SS: 928.0 ps against the budget of 850 ps" in output
    assert "FAIL boundary req_ready g_bank[0].u_bank late at SS: 628.0 ps against the budget of 550 ps" in output


def test_budget_in_force_fails_the_cases(tmp_path):
    code, output = run_report(tmp_path, budget=ROOT / "constraints" / "l1d_bank.common.tcl")
    assert code == 1, output
    assert "FAIL boundary gang g_bank[1].u_bank late at SS: 812.5 ps against the budget of 590 ps" in output


def test_group_without_path_fails(tmp_path):
    code, output = run_report(tmp_path, "boundary_no_path")
    assert code == 1, output
    assert "FAIL boundary cfg g_bank[0].u_bank late: no timed path at SS" in output


def test_unparsed_boundary_line_fails(tmp_path):
    code, output = run_report(tmp_path, "boundary_unparsed")
    assert code == 1, output
    assert "FAIL pins_shift_ss.rpt:35: unparsed line: boundary g_bank[0].u_bank   scan_in    input  max    4    1440.0" in output


def test_missing_port_clock_fails(tmp_path):
    code, output = run_report(tmp_path, "missing_port_clock")
    assert code == 1, output
    assert "FAIL pins func ff: no clock arrival for g_bank[0].u_bank" in output
