import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_ir_split"


def run_check(bank, top, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_ir_split.py"), "--bank", str(bank), "--top", str(top), *extra]
    result = subprocess.run(command, capture_output=True, text=True, env={"PATH": "/usr/bin:/bin"})
    return result.returncode, result.stdout + result.stderr


def test_split_within_limits_passes():
    code, output = run_check(CASES / "bank_good.json", CASES / "top_good.json")
    assert code == 0, output
    assert "FAIL" not in output
    assert "PASS VDD: 0.81234% in the bank (limit 1.0%), 1.4517% in the top (limit 2.0%), 2.26404% together" in output
    assert "PASS VSS: 1% in the bank (limit 1.0%), 2% in the top (limit 2.0%), 3% together (limit 3.0%)" in output


def test_bank_over_its_share_fails():
    code, output = run_check(CASES / "bank_over.json", CASES / "top_good.json")
    assert code == 1, output
    assert "FAIL VDD: 1.0421% in the bank" in output
    assert "the bank's drop is over its 1.0%" in output
    assert "PASS VSS:" in output


def test_top_over_its_share_and_the_total_fails():
    code, output = run_check(CASES / "bank_good.json", CASES / "top_over.json")
    assert code == 1, output
    assert "PASS VDD:" in output
    assert "FAIL VSS: 1% in the bank (limit 1.0%), 2.0002% in the top (limit 2.0%), 3.0002% together" in output
    assert "the top's drop is over its 2.0%, the levels together are over 3.0%" in output


def test_missing_rail_fails():
    code, output = run_check(CASES / "bank_one_rail.json", CASES / "top_good.json")
    assert code == 1, output
    assert "FAIL VSS: 2% in the top (limit 2.0%), no figure in the bank's report (the rail is not in the report)" in output


def test_rail_found_in_one_level_only_fails(tmp_path):
    report = json.loads((CASES / "top_good.json").read_text())
    report["checks"]["ir"]["items"].append({"name": "drop/VDDM", "status": "pass", "text": "0.2 % (at most 2), 0.1 mV"})
    top = tmp_path / "report.json"
    top.write_text(json.dumps(report))
    code, output = run_check(CASES / "bank_good.json", top)
    assert code == 1, output
    assert "FAIL VDDM: 0.2% in the top (limit 2.0%), no figure in the bank's report" in output


def test_rail_without_figure_fails():
    code, output = run_check(CASES / "bank_good.json", CASES / "top_error.json")
    assert code == 1, output
    assert "FAIL VSS: 1% in the bank (limit 1.0%), no figure in the top's report (VSS is not in one piece" in output


def test_report_without_ir_check_fails():
    code, output = run_check(CASES / "bank_good.json", CASES / "top_not_run.json")
    assert code == 1, output
    assert "did not run the ir check" in output


def test_missing_or_swapped_report_fails(tmp_path):
    code, output = run_check(tmp_path / "report.json", CASES / "top_good.json")
    assert code == 1, output
    assert f"FAIL bank: {tmp_path / 'report.json'} does not exist" in output

    code, output = run_check(CASES / "top_good.json", CASES / "bank_good.json")
    assert code == 1, output
    assert "reports on 'dingo_l1d', not l1d_bank" in output
    assert "reports on 'l1d_bank', not dingo_l1d" in output

    broken = tmp_path / "broken.json"
    broken.write_text((CASES / "bank_good.json").read_text()[:200])
    code, output = run_check(broken, CASES / "top_good.json")
    assert code == 1, output
    assert "cannot be read" in output
