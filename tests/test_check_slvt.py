import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_slvt"


def run_check(bank, top, *extra, kit=True):
    command = [sys.executable, str(ROOT / "scripts" / "check_slvt.py"), "--bank", str(bank), "--top", str(top), *extra]
    if kit:
        command += ["--cells", str(CASES / "cells.lef")]
    environment = {"PATH": "/usr/bin:/bin", "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


@pytest.mark.parametrize("bank", ["bank_good.v", "bank_good.def"])
@pytest.mark.parametrize("top", ["top_good.v", "top_good.def"])
def test_good_levels_pass(bank, top):
    code, output = run_check(CASES / bank, CASES / top)
    assert code == 0, output
    assert "FAIL" not in output
    assert "PASS l1d_bank: 28.00% SLVT (7 of 25 cells)" in output
    assert "PASS dingo_l1d: 10.00% SLVT (1 of 10 cells)" in output
    assert "PASS cache: 25.00% SLVT (15 of 60 cells in the top and 2 banks)" in output


def test_physical_cells_are_left_out():
    code, output = run_check(CASES / "bank_good.def", CASES / "top_good.def")
    assert code == 0, output
    assert "left out 7 fill and decap, 2 tap and 2 macros" in output
    assert "left out 2 tap and 2 macros" in output


def test_share_over_limit_fails():
    code, output = run_check(CASES / "bank_over.v", CASES / "top_good.v")
    assert code == 1, output
    assert "FAIL l1d_bank: 32.00% SLVT (8 of 25 cells)" in output
    assert "PASS dingo_l1d:" in output
    assert "FAIL cache: 28.33% SLVT (17 of 60 cells" in output


def test_unknown_master_fails():
    code, output = run_check(CASES / "bank_good.v", CASES / "top_unknown.def")
    assert code == 1, output
    assert "FAIL dingo_l1d: 2 masters are neither kit cells nor known macros: ['AND5x9_ASAP7_75t_SL', 'fakeram7_2048x39']" in output
    assert "FAIL cache: a level could not be counted" in output


def test_level_without_cells_fails():
    code, output = run_check(CASES / "bank_empty.def", CASES / "top_good.def")
    assert code == 1, output
    assert "FAIL l1d_bank: no standard cells counted" in output
    assert "FAIL cache:" in output


def test_top_without_banks_fails():
    code, output = run_check(CASES / "bank_good.v", CASES / "top_no_bank.def")
    assert code == 1, output
    assert "FAIL cache: the top has no instance of l1d_bank" in output


def test_missing_files_fail(tmp_path):
    code, output = run_check(tmp_path / "6_final.v", CASES / "top_good.def")
    assert code == 1, output
    assert f"FAIL l1d_bank: {tmp_path / '6_final.v'} does not exist" in output

    code, output = run_check(CASES / "bank_good.v", CASES / "top_good.def", "--cells", str(tmp_path / "cells.lef"))
    assert code == 1, output
    assert "FAIL kit:" in output


def test_kit_cells_follow_platform_naming():
    code, output = run_check(CASES / "bank_good.def", CASES / "top_good.v", kit=False)
    assert code == 0, output
    assert "PASS l1d_bank: 28.00% SLVT (7 of 25 cells)" in output
    assert "left out 7 fill and decap, 2 tap and 2 macros" in output
