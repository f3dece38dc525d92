import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "bench_cases"
sys.path.insert(0, str(ROOT / "scripts"))

import bench_cases  # noqa: E402


def judge(name, log, status=0, expect_fail=False, timed_out=False):
    return bench_cases.judge(name, bench_cases.CASES[name], (CASES / log).read_text(), status, timed_out, expect_fail)


# ONE RUN
def test_pass_is_a_pass():
    ok, _ = judge("uncorr_dirty", "pass.log")
    assert ok


def test_failure_is_not_a_pass():
    ok, notes = judge("uncorr_dirty", "uncorr_dirty_fail.log")
    assert not ok
    assert "status 0, expected 4" in notes[0]


def test_expected_failure_with_every_reason():
    ok, notes = judge("uncorr_dirty", "uncorr_dirty_fail.log", expect_fail=True)
    assert ok
    assert len(notes) == 3


def test_expected_failure_for_another_reason():
    ok, notes = judge("uncorr_dirty", "uncorr_dirty_other.log", expect_fail=True)
    assert not ok
    assert any("C word" in note for note in notes)


def test_expected_failure_that_passed():
    ok, _ = judge("uncorr_dirty", "pass.log", expect_fail=True)
    assert not ok


def test_run_without_verdict_fails_both_ways():
    assert not judge("uncorr_dirty", "crash.log")[0]
    assert not judge("uncorr_dirty", "crash.log", expect_fail=True)[0]


def test_timed_out_run_fails_both_ways():
    assert not judge("uncorr_dirty", "pass.log", timed_out=True)[0]
    assert not judge("uncorr_dirty", "uncorr_dirty_fail.log", expect_fail=True, timed_out=True)[0]


def test_nonzero_exit_is_not_a_pass():
    ok, _ = judge("select_alias", "assertion.log", status=1)
    assert not ok
    ok, notes = judge("select_alias", "assertion.log", status=1, expect_fail=True)
    assert ok
    assert "a_select_onehot" in notes[0]


def test_held_word_must_be_met():
    assert judge("held_way_store", "held_pass.log")[0]
    ok, notes = judge("held_way_store", "held_unmet.log")
    assert not ok
    assert notes == ["no access met the held word"]


def test_held_word_failure():
    ok, notes = judge("held_way_store", "held_fail.log", expect_fail=True)
    assert ok
    assert notes[0] == "held word met 8 + 0 times"


def test_held_word_not_armed():
    ok, notes = judge("held_way_store", "pass.log")
    assert not ok
    assert "not armed" in notes[0]


def test_armed_word_pass():
    ok, notes = judge("false_partner", "armed_pass.log")
    assert ok
    assert notes == ["armed word met 2 times"]


def test_armed_word_failure():
    ok, notes = judge("false_partner", "armed_fail.log", status=1, expect_fail=True)
    assert ok
    assert "load of the twin by ctx 2: status 1, expected 0" in notes[1]


def test_armed_word_without_harness():
    assert not judge("false_partner", "armed_plain.log", status=1)[0]
    ok, notes = judge("false_partner", "armed_plain.log", status=1, expect_fail=True)
    assert not ok
    assert notes == ["the harness armed and released no word"]


def test_armed_word_must_be_met():
    ok, notes = judge("false_partner", "armed_unmet.log")
    assert not ok
    assert notes == ["no access met the armed word"]


# WHOLE RUNS
def design(tmp_path):
    root = tmp_path / "src"
    files = ["rtl/a.sv"]
    for name in files + bench_cases.MODELS + [bench_cases.BENCH, bench_cases.HARNESS]:
        (root / name).parent.mkdir(parents=True, exist_ok=True)
        (root / name).write_text("")
    (root / "design.json").write_text(json.dumps({"files": files}))
    cells = tmp_path / "flow" / bench_cases.SEQ_MODELS
    cells.parent.mkdir(parents=True)
    cells.write_text("")
    return root / "design.json", tmp_path / "flow"


def main(tmp_path, monkeypatch, logs, *options):
    path, flow = design(tmp_path)
    monkeypatch.setenv("FAKE_SIM_LOGS", " ".join(f"{test}={log}" for test, log in logs.items()))
    monkeypatch.setattr(sys, "argv", ["bench_cases.py", "--design", str(path), "--flow-home", str(flow),
                                      "--sim", str(CASES / "fake_sim.sh"), "--out", str(tmp_path / "out"),
                                      *options])
    status = bench_cases.main()
    return status, (tmp_path / "out" / "report.txt").read_text()


def test_main_expect_fail(tmp_path, monkeypatch):
    status, report = main(tmp_path, monkeypatch, {"uncorr_dirty": "uncorr_dirty_fail.log",
                                                  "held_way_store": "held_fail.log"},
                          "--expect-fail", "--cases", "uncorr_dirty", "held_way_store")
    assert status == 0, report
    assert "RESULT PASS" in report
    filelist = (tmp_path / "out" / "held_way_store.f").read_text()
    assert "+held_way=2" in filelist and filelist.rstrip().endswith("+test=held_way_store")


def test_main_armed_case(tmp_path, monkeypatch):
    status, report = main(tmp_path, monkeypatch, {"false_partner": "armed_fail.log"},
                          "--expect-fail", "--cases", "false_partner")
    assert status == 0, report
    filelist = (tmp_path / "out" / "false_partner.f").read_text()
    assert "stuck_tag.sv" in filelist and "+stuck_bit=45" in filelist and "+held_way" not in filelist


def test_main_one_case_not_failing(tmp_path, monkeypatch):
    status, report = main(tmp_path, monkeypatch, {"uncorr_dirty": "uncorr_dirty_fail.log", "scrub_again": "pass.log"},
                          "--expect-fail", "--cases", "uncorr_dirty", "scrub_again")
    assert status == 1
    assert "FAIL scrub_again" in report and "PASS uncorr_dirty" in report


def test_main_pass(tmp_path, monkeypatch):
    status, report = main(tmp_path, monkeypatch, {"uncorr_dirty": "pass.log", "select_alias": "assertion.log"},
                          "--cases", "uncorr_dirty", "select_alias")
    assert status == 1
    assert "PASS uncorr_dirty" in report and "FAIL select_alias" in report


def test_main_unknown_case_and_missing_design(tmp_path, monkeypatch):
    status, report = main(tmp_path, monkeypatch, {}, "--cases", "no_such_case")
    assert status == 1 and "unknown case" in report
    monkeypatch.setattr(sys, "argv", ["bench_cases.py", "--design", str(tmp_path / "none.json"), "--sim", "true",
                                      "--out", str(tmp_path / "out2")])
    assert bench_cases.main() == 1
