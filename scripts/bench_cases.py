#!/usr/bin/env python3
"""Run named bench cases on a design and judge each one: every case must pass, or with
--expect-fail every case must end with a failure that shows its own reason."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stuck_tag import RTL_BANK, RTL_MACRO, SEQ_MODELS, write_paths  # noqa: E402

MODELS = ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_32x46.sv"]
BENCH = "tb/dingo_l1d_tb.sv"
HARNESS = "tb/fault/stuck_tag.sv"

# Bit 40 is one of the zero bits of the tag word, so held at 1 it is a correctable error
# in whatever line the way holds.
HELD_WORD = ["+stuck_bit=40", "+stuck_value=1", "+held_bank=0", "+held_way=2", "+held_set=9"]

# Bits 45 and 44 are zero bits too. A case arms the word of its own line while it needs it.
ARMED_CORRECTABLE = ["+stuck_bit=45", "+stuck_value=1"]
ARMED_UNCORRECTABLE = ["+stuck_bit=45", "+stuck_bit2=44", "+stuck_value=1"]


@dataclass
class Case:
    test: str
    reasons: list
    harness: list = field(default_factory=list)


# Each reason is a pattern that a failing run must show, one line each.
CASES = {
    "uncorr_dirty": Case("uncorr_dirty", [
        r"S word of ctx 0: commit of ctx 0 after the error: status 0, expected 4",
        r"S word of ctx 0: invalidate probe answered hit 0",
        r"C word of ctx 0: commit of ctx 0 after the error: status 0, expected 4"]),
    "scrub_uncorr": Case("scrub_uncorr", [
        r"pair of ctx 2 scrubbed under two flipped bits: line \w+ not written back",
        r"dirty N line scrubbed under two flipped bits: line \w+ not written back"]),
    "held_way_store": Case("held_way_store", [
        r"held word: speculative store of ctx 0 still answered retry after \d+ sends"], HELD_WORD),
    "held_way_load": Case("held_way_load", [
        r"held word: load of a new line of the set not answered hit after \d+ sends"], HELD_WORD),
    "scrub_again": Case("scrub_again", [
        r"another line of a scrubbed way: load sent again after the second scrub: status [12], expected 0",
        r"the same line: load sent again after the second scrub: status [12], expected 0",
        r"an S copy made in a scrubbed way: commit of ctx 0: status 4, expected 0"]),
    "select_alias": Case("select_alias", [r"a_select_onehot"]),
    "retired_pair": Case("retired_pair", [
        r"stuck S copy: creation beside the retired way: 0 line\(s\) left the cache, expected 1"]),
    "retired_set": Case("retired_set", [
        r"retired ways: speculative store of ctx 0 with every way of a copy retired: status \d, expected 5",
        r"retired ways: load after a fill into a set with every way retired: status 0, expected 1"]),
    "retired_s_ways": Case("retired_s_ways", [
        r"stuck S copies of ctx 2 in set 2: speculative store with both s-ways retired: status \d, expected 5",
        r"stuck S copies of ctx 2 in set 10: speculative store with both s-ways retired: status \d, expected 5"]),
    "reset_loads": Case("reset_loads", [
        r"cycle 1 after a core reset, apb_pclk running, beside a store of its bank: load answered from edge \d+ after",
        r"cycle 2 after a core reset, apb_pclk running, beside a store of its bank: load answered from edge \d+ after",
        r"cycle 1 after a core reset, apb_pclk stopped, beside a store of its bank: load not answered within",
        r"cycle 1 after a core reset, APB domain in reset, beside a store of its bank: load not answered within"]),
    "partner_tag": Case("partner_tag", [
        r"pair of ctx 2: speculative store of ctx 2 after the stuck C copy left: status 2, expected 1",
        r"pair of ctx 3: load of ctx 0 after the stuck S copy left: status 0 conflict 1, expected a hit without conflict"]),
    "false_partner": Case("false_partner", [
        r"false partner: load of the twin by ctx 2: status 1, expected 0"], ARMED_CORRECTABLE),
    "probe_corrected": Case("probe_corrected", [
        r"probe beside an uncorrectable word: invalidate probe of X answered hit 0 state \d error 1",
        r"probe beside an uncorrectable word: load of X after the probe: status 2, expected 1"], ARMED_UNCORRECTABLE),
}


# JUDGEMENT
def verdict_lines(text):
    return [line for line in text.splitlines() if re.match(r"^BENCH (PASS|FAIL)$", line)]


def held_events(text):
    """Corrected and uncorrectable events of the held word's set, or None if not reported."""
    match = re.search(r"^FAULT HELD WORD .*: (\d+) corrected and (\d+) uncorrectable events", text, re.M)
    return (int(match.group(1)), int(match.group(2))) if match else None


def armed_events(text):
    """Corrected and uncorrectable events of each armed word, one pair a release."""
    return [(int(corrected), int(uncorrectable)) for corrected, uncorrectable in
            re.findall(r"^FAULT RELEASE .*: (\d+) corrected and (\d+) uncorrectable events of the word", text, re.M)]


def judge(name, case, text, status, timed_out, expect_fail):
    """(ok, notes) for one run."""
    notes = []
    verdicts = verdict_lines(text)
    if timed_out:
        return False, ["timed out"]
    if not verdicts:
        return False, [f"no bench verdict (exit {status})"]
    if re.search(r"^FAULT ERROR", text, re.M):
        return False, ["the fault harness reported an error"]
    if case.harness and not any(arg.startswith("+held_way=") for arg in case.harness):
        releases = armed_events(text)
        if not releases or not re.search(r"^FAULT ARM ", text, re.M):
            return False, ["the harness armed and released no word"]
        if sum(corrected + uncorrectable for corrected, uncorrectable in releases) == 0:
            return False, ["no access met the armed word"]
        notes.append(f"armed word met {sum(sum(pair) for pair in releases)} times")
    elif case.harness:
        events = held_events(text)
        if events is None or not re.search(r"^FAULT HOLD ", text, re.M):
            return False, ["the held word was not armed and reported"]
        if events[0] + events[1] == 0:
            return False, ["no access met the held word"]
        notes.append(f"held word met {events[0]} + {events[1]} times")
    passed = status == 0 and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts
    if not expect_fail:
        if not passed:
            first = next((line for line in text.splitlines() if line.startswith("ERROR")), f"exit {status}")
            notes.append(first.strip()[:200])
        return passed, notes
    if passed:
        return False, notes + ["passed"]
    missing = []
    for reason in case.reasons:
        line = next((line for line in text.splitlines() if re.search(reason, line)), None)
        if line is None:
            missing.append(reason)
        else:
            notes.append(line.strip()[:200])
    if missing:
        return False, notes + [f"failed without the reason /{reason}/" for reason in missing]
    return True, notes


# RUNS
def run(sim, files, top, log, timeout):
    started = time.time()
    try:
        status = subprocess.run(shlex.split(sim) + [str(files), top, str(log)], timeout=timeout).returncode
        timed_out = False
    except subprocess.TimeoutExpired:
        status, timed_out = -1, True
    text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
    return status, text, timed_out, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description; the bench is read beside it")
    parser.add_argument("--cases", nargs="*", default=list(CASES))
    parser.add_argument("--expect-fail", action="store_true", help="every case must fail with its own reason")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--sim", required=True, help="simulator command: SIM FILELIST TOP LOG")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line):
        print(line, flush=True)
        report.append(line)

    def finish(failed):
        goal = "fails with its own reason" if args.expect_fail else "passes"
        say(f"RESULT {'FAIL' if failed else 'PASS'}: {'not every' if failed else 'every'} case {goal} on {args.design}")
        (out / "report.txt").write_text("\n".join(report) + "\n")
        return 1 if failed else 0

    # SOURCES
    design_path = Path(args.design)
    if not design_path.is_file():
        say(f"FAIL missing file: {design_path}")
        return finish(True)
    root = design_path.resolve().parent
    design = json.loads(design_path.read_text())
    cells = Path(args.flow_home) / SEQ_MODELS
    sources = [root / name for name in MODELS + design["files"] + [BENCH]]
    harness = root / HARNESS
    missing = [path for path in sources + [harness, cells] if not path.is_file()]
    unknown = [name for name in args.cases if name not in CASES]
    if missing or unknown or not args.cases:
        for path in missing:
            say(f"FAIL missing file: {path}")
        for name in unknown:
            say(f"FAIL unknown case {name}")
        if not args.cases:
            say("FAIL no case named")
        return finish(True)
    write_paths(out / "stuck_tag_paths.svh", {bank: RTL_BANK.format(bank=bank) for bank in range(8)},
                {(bank, way): RTL_MACRO.format(bank=bank, way=way) for bank in range(8) for way in range(8)})

    # CASES
    failed = False
    for name in args.cases:
        case = CASES[name]
        entries = ["-v " + str(cells.resolve()), f"+incdir+{out.resolve()}"] + [str(path) for path in sources]
        if case.harness:
            entries += [str(harness)] + case.harness
        entries.append(f"+test={case.test}")
        files = out / f"{name}.f"
        files.write_text("\n".join(entries) + "\n")
        top = "stuck_tag_fault" if case.harness else "dingo_l1d_tb"
        status, text, timed_out, elapsed = run(args.sim, files, top, out / f"{name}.log", args.timeout)
        ok, notes = judge(name, case, text, status, timed_out, args.expect_fail)
        failed |= not ok
        say(f"{'PASS' if ok else 'FAIL'} {name}: {'failed as expected' if ok and args.expect_fail else 'passed' if ok else 'see below'}, "
            f"{elapsed:.0f} s, exit {status} (see {out / (name + '.log')})")
        for note in notes:
            say(f"    {note}")
    return finish(failed)


if __name__ == "__main__":
    sys.exit(main())
