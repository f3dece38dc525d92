import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_latency"


def run_check(*logs):
    command = [sys.executable, str(ROOT / "scripts" / "check_latency.py"), *[str(log) for log in logs]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_good_logs_pass():
    code, output = run_check(CASES / "good")
    assert code == 0, output
    assert "PASS load_hit_latency_cycles: 6 (limit 6, largest in test=version.log)" in output
    assert "PASS gang_latency_cycles: 2 (limit 4" in output
    assert "PASS way_select_edges: 1 (limit 1" in output
    assert "latency check of 2 logs: PASS" in output


def test_missing_figure_fails():
    code, output = run_check(CASES / "missing_gang.log")
    assert code == 1, output
    assert "FAIL gang_latency_cycles: no run printed it" in output
    assert "PASS load_hit_latency_cycles: 5" in output


def test_unparsed_figure_line_fails():
    code, output = run_check(CASES / "unparsed.log")
    assert code == 1, output
    assert "unparsed figure line 'FIGURE gang_latency_cycles x'" in output
    assert "latency check of 1 logs: FAIL" in output


def test_figure_over_its_limit_fails():
    code, output = run_check(CASES / "good", CASES / "over_limit.log")
    assert code == 1, output
    assert "FAIL load_hit_latency_cycles: 7 (limit 6, largest in over_limit.log)" in output
    assert "FAIL gang_latency_cycles: 5 (limit 4" in output
    assert "FAIL way_select_edges: 2 (limit 1" in output


def test_way_select_at_one_passes():
    code, output = run_check(CASES / "good" / "test=workload.log")
    assert code == 0, output
    assert "PASS way_select_edges: 1 (limit 1, largest in test=workload.log)" in output


def test_way_select_at_two_fails():
    code, output = run_check(CASES / "select_two.log")
    assert code == 1, output
    assert "FAIL way_select_edges: 2 (limit 1, largest in select_two.log)" in output
    assert "PASS load_hit_latency_cycles: 5 (limit 6" in output
    assert "PASS gang_latency_cycles: 2 (limit 4" in output
    assert "latency check of 1 logs: FAIL" in output


def test_derived_way_select_alone_fails():
    code, output = run_check(CASES / "derived_only.log")
    assert code == 1, output
    assert "FAIL way_select_edges: no run printed it" in output
    assert "PASS load_hit_latency_cycles: 6 (limit 6" in output


def test_no_logs_fails(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 1, output
    assert "FAIL no bench log found" in output


def test_unreadable_log_fails(tmp_path):
    code, output = run_check(tmp_path / "absent.log")
    assert code == 1, output
    assert "cannot be read" in output


def test_stage_figures_pass():
    code, output = run_check(CASES / "stage")
    assert code == 0, output
    assert "PASS load_hit_latency_cycles: 6 (limit 6, largest in test=workload.log)" in output
    assert "PASS gang_latency_cycles: 3 (limit 4" in output
    assert "latency check of 2 logs: PASS" in output
