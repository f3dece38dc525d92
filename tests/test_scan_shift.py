import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_shift"


def run_scan_shift(netlist, out):
    command = [
        sys.executable, str(ROOT / "scripts" / "scan_shift.py"),
        "--netlist", str(netlist),
        "--top", "scan_top",
        "--chains", "2",
        "--block-chains", "scan_block=1",
        "--sim", str(ROOT / "tools" / "netlist_sim.sh"),
        "--out", str(out),
    ]
    environment = dict(os.environ, SIM_THREADS="1", TMPDIR="/tmp")
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def test_good_chains_shift(tmp_path):
    code, output = run_scan_shift(CASES / "good.v", tmp_path)
    assert code == 0, output
    assert "RESULT PASS" in output
    assert "    0      3           4       3 (true)            3  PASS" in output
    assert "    1      3           4       3 (true)            3  PASS    1 flops + u_block chain 0 (2)" in output
    assert (tmp_path / "report.txt").read_text().strip().endswith("RESULT PASS scan shift of scan_top")


@pytest.mark.parametrize("case, message", [
    ("broken_chain", "FAIL chain 0: chain broken: net net2 reaches no scan input or scan output"),
    ("scan_enable_low", "chain 0: 19 of 67 cycles differ"),
    ("clock_tied", "67 unknown; first at cycle 3: expected 0, got x"),
    ("zero_length", "FAIL chain 1: zero length"),
    ("two_drivers", "FAIL chain 0: net scan_out[0] on the chain has 2 drivers"),
    ("missing", "FAIL missing file"),
])
def test_bad_netlist_fails(tmp_path, case, message):
    code, output = run_scan_shift(CASES / f"{case}.v", tmp_path)
    assert code == 1, output
    assert message in output
    assert "RESULT FAIL" in output
