import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "reset_x"


def run_reset_x(source, out):
    command = [
        sys.executable, str(ROOT / "scripts" / "reset_x.py"),
        "--files", str(source),
        "--top", "reset_stub",
        "--domain", "clk:1.111:rst_n:8",
        "--latency", "0",
        "--low-in-reset",
        "--after", "40",
        "--sim", str(ROOT / "tools" / "reset_sim.sh"),
        "--out", str(out),
    ]
    environment = dict(os.environ, SIM_THREADS="1", TMPDIR="/tmp")
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def row(output, signal):
    """Samples, unknown samples, samples not low in reset and verdict of one output."""
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == signal:
            return int(fields[3]), int(fields[4]), int(fields[6]), fields[7]
    return None


def test_reset_stage_is_known(tmp_path):
    code, output = run_reset_x(CASES / "good.sv", tmp_path)
    assert code == 0, output
    assert row(output, "in_ready") == (48, 0, 0, "PASS")
    assert row(output, "out_valid") == (48, 0, 0, "PASS")
    assert row(output, "out_data") is None
    assert "RESULT PASS" in output


def test_unreset_valid_fails(tmp_path):
    code, output = run_reset_x(CASES / "unreset_valid.sv", tmp_path)
    assert code == 1, output
    assert row(output, "out_valid") == (48, 48, 7, "FAIL")
    assert row(output, "in_ready") == (48, 40, 0, "FAIL")
    assert "RESULT FAIL" in output


def test_ready_in_reset_fails(tmp_path):
    code, output = run_reset_x(CASES / "ready_in_reset.sv", tmp_path)
    assert code == 1, output
    assert row(output, "in_ready") == (48, 0, 7, "FAIL")
    assert "RESULT FAIL" in output


@pytest.mark.parametrize("arguments", [["--files", "missing.sv"], ["--design", "missing.json"]])
def test_missing_source_fails(tmp_path, arguments):
    command = [sys.executable, str(ROOT / "scripts" / "reset_x.py"), *arguments, "--top", "reset_stub",
               "--domain", "clk:1.111:rst_n:8", "--sim", "true", "--out", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "FAIL missing file" in result.stdout
