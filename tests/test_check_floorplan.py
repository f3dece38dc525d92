import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_floorplan"


def run_check(def_file, *extra):
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--level", "dingo_l1d",
        "--def", str(def_file),
        "--config", str(CASES / "config.mk"),
        "--pin-order", str(CASES / "pin_order.txt"),
        "--lef", str(CASES / "cells.lef"),
        "--no-platform",
        *extra,
    ]
    result = subprocess.run(command, capture_output=True, text=True, env={"PATH": "/usr/bin:/bin"})
    return result.returncode, result.stdout


def test_good_floorplan_passes():
    code, output = run_check(CASES / "top_good.def")
    assert code == 0, output
    assert "FAIL" not in output
    assert "PASS scan chains: 8 chains" in output


def test_bad_floorplan_fails():
    code, output = run_check(CASES / "top_bad.def")
    assert code == 1, output
    for check in ("keep-outs", "pin sides", "macro orientation", "channels", "scan chains"):
        assert f"FAIL {check}:" in output
    assert "bank 6 is N, expected FN" in output
    assert "north of bank 3: 13.000 um" in output
    assert "scan_in[3] is out of order" in output


def test_missing_stitch_fails_only_in_ci(tmp_path):
    unstitched = tmp_path / "unstitched.def"
    text = (CASES / "top_good.def").read_text()
    unstitched.write_text(text.replace(" ( u_flop SI )", "").replace(" ( u_flop QN )", ""))

    code, output = run_check(unstitched)
    assert code == 0, output
    assert "SKIP scan chains: the stitch has not run yet" in output

    code, output = run_check(unstitched, "--ci")
    assert code == 1, output
    assert "FAIL scan chains: the stitch has not run yet" in output


def test_pin_order_matches_specification():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pin_order.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_settings_that_name_each_other_in_a_loop_fail(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan

    config = tmp_path / "config.mk"
    config.write_text("export BANK_ROW_GAP = 1\nexport MACRO_ROWS_HALO_Y = $(BANK_ROW_GAP)\n"
                      "export FIRST = $(SECOND)\nexport SECOND = $(FIRST)\n")
    try:
        check_floorplan.read_settings(config)
    except ValueError as error:
        assert "loop" in str(error)
    else:
        raise AssertionError("a loop of settings was read without an error")

    config.write_text("export BANK_ROW_GAP = 1\nexport MACRO_ROWS_HALO_Y = $(BANK_ROW_GAP)\n")
    assert check_floorplan.read_settings(config)["MACRO_ROWS_HALO_Y"] == "1"


BAD_CHECKS = ("keep-outs", "pin_sides", "macro_orientation", "channels", "scan_chains")


def write_pending(path, keys):
    rows = [f"floorplan.dingo_l1d.{key}    listed miss" for key in keys]
    rows.append("floorplan.l1d_bank.utilization    a row of the other level")
    path.write_text("\n".join(rows) + "\n")
    return path


def test_listed_misses_are_open(tmp_path):
    pending = write_pending(tmp_path / "pending", BAD_CHECKS)
    code, output = run_check(CASES / "top_bad.def", "--pending", str(pending))
    assert code == 0, output
    assert "OPEN keep-outs:" in output
    assert "(pending: listed miss)" in output
    assert "OPEN dingo_l1d: 0 checks failed, 5 open" in output


def test_unlisted_miss_still_fails(tmp_path):
    pending = write_pending(tmp_path / "pending", BAD_CHECKS[1:])
    code, output = run_check(CASES / "top_bad.def", "--pending", str(pending))
    assert code == 1, output
    assert "FAIL keep-outs:" in output


def test_pending_row_that_does_not_fail_fails(tmp_path):
    pending = write_pending(tmp_path / "pending", ("keep-outs",))
    code, output = run_check(CASES / "top_good.def", "--pending", str(pending))
    assert code == 1, output
    assert "floorplan.dingo_l1d.keep-outs is listed but does not fail" in output
