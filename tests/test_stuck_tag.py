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


# UNCORRECTABLE WORDS
import uncorr_tag  # noqa: E402

# A commit that fails behind the sequence of a load at G-16, and one that lands ahead of
# the sequence of a load at G-6, from a run on the RTL with the R4-1 change.
UNCORR_FAILED = """\
FAULT ARM point 1 slot 0 cycle 272: bank 0 way 2 set 0 bit 45 stuck at 1, stored 0, bit 44 stuck at 1, stored 0
FAULT WORD point 1 slot 0: bank 0 way 2 set 0, S way of ctx 0, line 000028a0000
FAULT MET point 1 slot 0: edge 283, load answered error
FAULT BUSY point 1 bank 0: edge 283 level 1
FAULT READ point 1 slot 0: ld0 ctx 2 half 0 accepted 278 answered 285 status 3 data committed released 0
FAULT UNCORR point 1 slot 0: edge 290
FAULT ALERT point 1 bank 0: edge 290 ctx 0001
FAULT BUSY point 1 bank 0: edge 290 level 0
FAULT SPEC point 1: edge 293 ctx 0001
FAULT GANG point 1: command register at edge 294, op 2 ctx 0
FAULT STORE point 1: edge 300 status 4
FAULT RELEASE point 1 slot 0 cycle 321: 0 corrected and 1 uncorrectable events of the word, 0 loads retried
FAULT READ point 1 slot 0: ld0 ctx 0 half 0 accepted 326 answered 333 status 0 data committed released 1
FAULT READ point 1 slot 0: ld1 ctx 0 half 1 accepted 335 answered 342 status 0 data committed released 1
STUCK POINT 1 commit offset -16: FAIL, gang accepted 293 status 4, load accepted 278 first status 5 final 5
"""

UNCORR_LANDED = """\
FAULT ARM point 2 slot 0 cycle 2058: bank 2 way 2 set 1 bit 45 stuck at 1, stored 0, bit 44 stuck at 1, stored 0
FAULT WORD point 2 slot 0: bank 2 way 2 set 1, S way of ctx 0, line 000028c8280
FAULT MET point 2 slot 0: edge 2079, load answered error
FAULT BUSY point 2 bank 2: edge 2079 level 1
FAULT READ point 2 slot 0: ld0 ctx 2 half 0 accepted 2074 answered 2081 status 3 data committed released 0
FAULT GANG point 2: command register at edge 2080, op 1 ctx 0
FAULT STORE point 2: edge 2086 status 0
FAULT UNCORR point 2 slot 0: edge 2086
FAULT BUSY point 2 bank 2: edge 2086 level 0
FAULT RELEASE point 2 slot 0 cycle 2107: 0 corrected and 1 uncorrectable events of the word, 0 loads retried
FAULT READ point 2 slot 0: ld0 ctx 0 half 0 accepted 2112 answered 2119 status 1 data other released 1
FAULT READ point 2 slot 0: ld0 ctx 0 half 0 accepted 2124 answered 2132 status 2 data other released 1
FAULT READ point 2 slot 0: ld0 ctx 0 half 0 accepted 2133 answered 2142 status 0 data committed released 1
FAULT READ point 2 slot 0: ld1 ctx 0 half 1 accepted 2144 answered 2151 status 0 data committed released 1
STUCK POINT 2 commit offset -6: FAIL, gang accepted 2079 status 0, load accepted 2074 first status 5 final 5
"""

# Release 1.0 at G-16: the way is invalidated without an alert and the commit is done.
UNCORR_RELEASE = """\
FAULT ARM point 1 slot 0 cycle 272: bank 0 way 2 set 0 bit 45 stuck at 1, stored 0, bit 44 stuck at 1, stored 0
FAULT WORD point 1 slot 0: bank 0 way 2 set 0, S way of ctx 0, line 000028a0000
FAULT MET point 1 slot 0: edge 283, load answered error
FAULT READ point 1 slot 0: ld0 ctx 2 half 0 accepted 278 answered 285 status 3 data committed released 0
FAULT UNCORR point 1 slot 0: edge 287
FAULT GANG point 1: command register at edge 294, op 1 ctx 0
FAULT STORE point 1: edge 300 status 0
FAULT RELEASE point 1 slot 0 cycle 321: 0 corrected and 1 uncorrectable events of the word, 0 loads retried
FAULT READ point 1 slot 0: ld0 ctx 0 half 0 accepted 326 answered 333 status 1 data other released 1
FAULT READ point 1 slot 0: ld0 ctx 0 half 0 accepted 346 answered 355 status 0 data committed released 1
FAULT READ point 1 slot 0: ld1 ctx 0 half 1 accepted 357 answered 364 status 0 data committed released 1
STUCK POINT 1 commit offset -16: FAIL, gang accepted 293 status 0, load accepted 278 first status 5 final 5
"""

# Release 1.0, core reset at G+4: the word is met after the commit landed, and the commit
# sent again after the reset is done.
UNCORR_RESET = """\
FAULT ARM point 7 slot 0 cycle 2176: bank 6 way 2 set 0 bit 45 stuck at 1, stored 0, bit 44 stuck at 1, stored 0
FAULT WORD point 7 slot 0: bank 6 way 2 set 0, S way of ctx 0, line 000028b8180
FAULT GANG point 7: command register at edge 2198, op 1 ctx 0
FAULT MET point 7 slot 0: edge 2201, load answered error
FAULT RESET point 7: asserted at edge 2203
FAULT STORE point 7: edge 2204 status 0
FAULT UNCORR point 7 slot 0: edge 2205
FAULT RESET point 7: released at edge 2207
FAULT GANG point 7: command register at edge 2210, op 1 ctx 0
FAULT STORE point 7: edge 2216 status 0
FAULT READ point 7 slot 0: ld1 ctx 0 half 0 accepted 2209 answered 2219 status 1 data other released 0
FAULT READ point 7 slot 0: ld1 ctx 0 half 0 accepted 2255 answered 2269 status 0 data committed released 0
FAULT RELEASE point 7 slot 0 cycle 2367: 0 corrected and 1 uncorrectable events of the word, 0 loads retried
FAULT READ point 7 slot 0: ld0 ctx 0 half 0 accepted 2371 answered 2378 status 0 data committed released 1
FAULT READ point 7 slot 0: ld1 ctx 0 half 1 accepted 2380 answered 2387 status 0 data committed released 1
STUCK POINT 7 core reset at G+4 offset -2: PASS, gang accepted 2209 status 0, load accepted 2209 first status 1 final 0
"""


def uncorr(text, status=0, expected=None, case="stuck_commit"):
    lines = []
    text = text + "BENCH FAIL\n" if "BENCH" not in text else text
    failed, completed, rows = uncorr_tag.judge(case, text, status, expected, lines.append)
    return failed, completed, rows, lines


def test_uncorrectable_points_pass():
    failed, completed, rows, lines = uncorr(UNCORR_FAILED + UNCORR_LANDED, expected=2)
    assert not failed and completed, (rows, lines)
    assert [row[4] for row in rows] == ["PASS", "PASS"]
    assert "U=G-4, before, alert" in rows[0][6]
    assert "U=G+6, after" in rows[1][6] and "committed miss" in rows[1][6]


def test_release_commit_done_after_silent_loss_is_r4_1():
    failed, completed, rows, _ = uncorr(UNCORR_RELEASE)
    assert failed and completed
    assert "R4-1 way invalidated while S at G-7" in rows[0][5]
    assert "without an alert" in rows[0][5]


def test_failed_commit_needs_a_cause():
    text = UNCORR_FAILED.replace("FAULT ALERT point 1 bank 0: edge 290 ctx 0001\n", "")
    failed, _, rows, _ = uncorr(text)
    assert failed
    assert "R4-1 commit answered failed without a cause" in rows[0][5]


def test_alert_too_late_for_the_decision_is_no_cause():
    text = UNCORR_FAILED.replace("edge 290 ctx 0001", "edge 293 ctx 0001").replace("UNCORR point 1 slot 0: edge 290",
                                                                                  "UNCORR point 1 slot 0: edge 293")
    failed, _, rows, _ = uncorr(text)
    assert failed and "without a cause" in rows[0][5]


def test_alert_must_reach_the_spec_port():
    text = UNCORR_FAILED.replace("FAULT SPEC point 1: edge 293 ctx 0001\n", "")
    failed, _, rows, _ = uncorr(text)
    assert failed and "not carried on spec_" in rows[0][5]


def test_alert_after_the_gang_landed_fails():
    text = UNCORR_LANDED.replace("FAULT BUSY point 2 bank 2: edge 2086 level 0",
                                 "FAULT ALERT point 2 bank 2: edge 2086 ctx 0001")
    failed, _, rows, _ = uncorr(text)
    assert failed and "already turned" in rows[0][5]


def test_boundary_between_before_and_after():
    # The write of U=G+2 reaches the flops with the gang operation and goes first.
    text = UNCORR_LANDED.replace("UNCORR point 2 slot 0: edge 2086", "UNCORR point 2 slot 0: edge 2082")
    failed, _, rows, _ = uncorr(text)
    assert failed and "R4-1 way invalidated while S at G+2" in rows[0][5]
    text = UNCORR_LANDED.replace("UNCORR point 2 slot 0: edge 2086", "UNCORR point 2 slot 0: edge 2083")
    failed, _, rows, _ = uncorr(text)
    assert not failed and "racing" in rows[0][6]


def test_owner_data_must_match_the_outcome():
    text = UNCORR_LANDED.replace("answered 2151 status 0 data committed", "answered 2151 status 0 data spec")
    failed, _, rows, _ = uncorr(text)
    assert failed and "owner read spec data in half 1, expected committed" in rows[0][5]


def test_lost_line_must_miss():
    text = UNCORR_LANDED.replace("answered 2119 status 1 data other", "answered 2119 status 0 data committed")
    failed, _, rows, _ = uncorr(text)
    assert failed and "hit a line that was lost" in rows[0][5]


def test_without_gang_pins_the_rule_is_not_decided():
    text = "\n".join(line for line in UNCORR_LANDED.splitlines() if "GANG" not in line) + "\n"
    failed, _, rows, _ = uncorr(text)
    assert failed and "can't be decided" in rows[0][5]


def test_reset_epochs_keep_the_later_commit_apart():
    failed, _, rows, lines = uncorr(UNCORR_RESET, case="stuck_reset")
    assert not failed, (rows, lines)
    assert "U=G+7, after" in rows[0][6]


def test_access_after_reset_must_be_accepted_at_once():
    text = UNCORR_RESET.replace("accepted 2209 answered 2219", "accepted 2210 answered 2219")
    failed, _, rows, _ = uncorr(text, case="stuck_reset")
    assert failed and "first cycle after the reset" in rows[0][5]


def test_uncorrectable_run_that_ends_early_fails():
    failed, completed, _, lines = uncorr(UNCORR_FAILED, expected=19)
    assert failed and not completed
    assert any("1 points reported, expected 19" in line for line in lines)


def test_uncorrectable_crash_and_timeout_fail():
    failed, completed, _, _ = uncorr(UNCORR_FAILED + "Segmentation fault\n" + "BENCH", status=139)
    assert failed and not completed
    failed, completed, _, _ = uncorr(UNCORR_FAILED + "BENCH FAIL\n\nTIMED OUT\n")
    assert failed and not completed


def test_harness_error_fails_the_run():
    failed, completed, _, _ = uncorr("FAULT ERROR: the second stuck bit is the first one, 45\n" + UNCORR_FAILED)
    assert failed and not completed


def test_line_after_the_outcome():
    # S word lost before a failed commit: its C partner ends as N.
    assert uncorr_tag.line_after("S", 291, [(297, 2)], False) == ("committed", True)
    # C word lost before the commit lands: the S partner ends as I.
    assert uncorr_tag.line_after("C", 291, [(297, 2)], False) == ("committed", False)
    # S word lost after the commit turned it N.
    assert uncorr_tag.line_after("S", 2087, [(2083, 1)], False) == ("committed", False)
    # No loss: the commit keeps the speculative data, a clear drops a clean line.
    assert uncorr_tag.line_after("C", None, [(2083, 1)], False) == ("spec", True)
    assert uncorr_tag.line_after("S", None, [(2083, 3)], False) == ("committed", False)
    assert uncorr_tag.line_after("S", None, [(2083, 3)], True) == ("committed", True)


def test_plain_runs_need_bench_pass_and_every_point():
    text = "STUCK POINT 1 commit offset -16: PASS, gang\nBENCH PASS\n"
    assert uncorr_tag.judge_plain("stuck_commit", text, 0, 1) == (False, 1, 1)
    assert uncorr_tag.judge_plain("stuck_commit", text, 0, 2)[0]
    assert uncorr_tag.judge_plain("stuck_commit", text.replace("BENCH PASS", "BENCH FAIL"), 0, 1)[0]


def test_events_watch_every_bank(tmp_path):
    banks = {bank: f"bench.dut.\\g_bank[{bank}].u_bank " for bank in range(8)}
    uncorr_tag.write_events(tmp_path / "events.svh", banks)
    text = (tmp_path / "events.svh").read_text()
    assert text.count("note_pins(") == 8
    assert "stuck_tag_fault.bench.dut.\\g_bank[7].u_bank .alert_ctx" in text
