import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "stuck_tag"
sys.path.insert(0, str(ROOT / "scripts"))

import stuck_tag  # noqa: E402
from scan_shift import NetlistError  # noqa: E402


def judge(name, status=0, forced=True):
    lines = []
    failed, rows = stuck_tag.judge("stuck_commit", (CASES / name).read_text(), status, forced, lines.append)
    return failed, rows, lines


# NETLIST SEARCH
def test_tag_macros_found_by_ports_and_width():
    macros = stuck_tag.tag_macros((CASES / "bank.v").read_text(), "l1d_bank", 46)
    assert sorted(macros) == list(range(8))
    assert macros[3] == "\\u_tags.g_way[3].u_ram.u_macro "
    assert all("u_data" not in name for name in macros.values())


def test_missing_tag_macro_is_an_error():
    with pytest.raises(NetlistError):
        stuck_tag.tag_macros((CASES / "bank_seven_ways.v").read_text(), "l1d_bank", 46)


def test_bank_instances():
    banks = stuck_tag.bank_instances((CASES / "top.v").read_text(), "dingo_l1d", "l1d_bank")
    assert banks[7] == "\\g_bank[7].u_bank "


def test_paths_force_every_macro(tmp_path):
    banks = {bank: f"bench.dut.\\g_bank[{bank}].u_bank " for bank in range(8)}
    macros = {(bank, way): f"{banks[bank]}.\\u_tags.g_way[{way}].u_ram.u_macro " for bank in range(8) for way in range(8)}
    stuck_tag.write_paths(tmp_path / "paths.svh", banks, macros)
    text = (tmp_path / "paths.svh").read_text()
    assert text.count("force ") == 64
    assert text.count("release ") == 64
    assert "63: return bench.dut.\\g_bank[7].u_bank .\\u_tags.g_way[7].u_ram.u_macro .mem[set];" in text


# VERDICTS
def test_passing_log():
    failed, rows, lines = judge("pass.log")
    assert not failed, lines
    assert [row[7] for row in rows] == ["PASS", "PASS"]
    assert rows[0][6] == "1+2"
    assert rows[0][8] == "G - accept 6"


def test_failed_point():
    failed, rows, _ = judge("point_fail.log")
    assert failed
    assert [row[7] for row in rows] == ["PASS", "FAIL"]


def test_early_point_that_never_met_the_word():
    failed, rows, lines = judge("unmet.log")
    assert failed
    assert rows[0][7] == "FAIL"
    assert any("no point met" in line for line in lines)


def test_late_point_may_miss_the_word():
    _, rows, _ = judge("pass.log")
    assert rows[1][6] == "0+0" and rows[1][7] == "PASS"


def test_crash_without_verdict():
    failed, rows, _ = judge("crash.log")
    assert failed


def test_point_not_released():
    failed, rows, _ = judge("unreleased.log")
    assert failed
    assert rows[0][7] == "FAIL"


def test_simulator_exit_status_fails():
    failed, _, _ = judge("pass.log", status=1)
    assert failed


def test_plain_run_needs_no_harness_lines():
    text = "\n".join(line for line in (CASES / "pass.log").read_text().splitlines() if not line.startswith("FAULT"))
    failed, rows = stuck_tag.judge("stuck_commit", text, 0, False, lambda line: None)
    assert not failed
    assert all(row[6] == "-" for row in rows)
