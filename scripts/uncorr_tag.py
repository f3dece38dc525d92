#!/usr/bin/env python3
"""Run the stuck tag word cases with two bits of one tag word held, which makes the word
uncorrectable, on the RTL or on the routed netlists, and judge every point against the
outcome of an uncorrectable word under an S or C way from the banks' pins and the top's
ports."""

import argparse
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, cell_library  # noqa: E402
from stuck_tag import (RTL_BANK, RTL_MACRO, SEQ_MODELS, TAG_WIDTH, bank_instances, run,  # noqa: E402
                       tag_macros, write_paths)

# Points of each run. A run that reports fewer ended early.
CASES = {
    "stuck_commit": 19,
    "stuck_restore": 19,
    "stuck_clear": 19,
    "stuck_c_line": 19,
    "stuck_c_restore": 19,
    "stuck_c_clear": 19,
    "stuck_two": 25,
    "stuck_reset": 10,
    "stuck_probe": 38,
}

# Edges after the command register G: the state flops take the gang operation at G+3.
# The bank's ecc_error and alert pins are registered at edge U from the step that
# invalidates, and that write reaches the state flops at U+1, ahead of a gang operation
# of the same edge. The sequencer's row read of that step holds the flops of edge U-1.
LAND = 3
WRITE = 1
READ = -1

# An alert at the bank's pins at edge A reaches the failed-commit decision of a command
# register that loads at A+2 or later.
ALERT_REACH = 2

# A core request accepted in the first cycle after a reset is accepted two edges after
# rst_n rises.
FIRST_ACCEPT = 2

# Edges within which an alert that left a bank is carried on spec_, with its ready high.
SPEC_WAIT = 16
# A load accepted this many edges before G, or earlier, starts its sequence early enough
# for the busy wait to hold the command register (*Interface specification*, section
# Load). G is the edge after the store port accepts the gang operation with nothing else
# waiting, which is what the bench's offsets count from.
SEEN_OFFSET = -7

OPS = {1: "commit", 2: "restore", 3: "clear"}


# LOG
@dataclass
class Slot:
    bank: int = -1
    kind: str = "?"
    owner: int = -1
    released: bool = False
    uncorrectable: list = field(default_factory=list)
    met: list = field(default_factory=list)
    reads: list = field(default_factory=list)


@dataclass
class Point:
    number: int
    what: str = ""
    access_accept: int = 0
    slots: dict = field(default_factory=dict)
    gangs: list = field(default_factory=list)
    answers: list = field(default_factory=list)
    alerts: list = field(default_factory=list)
    spec: list = field(default_factory=list)
    busy: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    reported: bool = False


PATTERNS = [
    ("point", r"^STUCK POINT (\d+) (.*): (?:PASS|FAIL), gang accepted (-?\d+) status (\d+), "
              r"load accepted (-?\d+) first status (\d+) final (\d+)"),
    ("arm", r"^FAULT ARM point (\d+) slot (\d+) cycle \d+: bank (\d+) way (\d+) set (\d+)"),
    ("word", r"^FAULT WORD point (\d+) slot (\d+): bank (\d+) way (\d+) set (\d+), ([SC?]) way of ctx (\d+)"),
    ("release", r"^FAULT RELEASE point (\d+) slot (\d+) "),
    ("gang", r"^FAULT GANG point (\d+): command register at edge (\d+), op (\d+) ctx (\d+)"),
    ("uncorr", r"^FAULT UNCORR point (\d+) slot (\d+): edge (\d+)"),
    ("met", r"^FAULT MET point (\d+) slot (\d+): edge (\d+), (load|probe) answered error"),
    ("alert", r"^FAULT ALERT point (\d+) bank (\d+): edge (\d+) ctx ([01]{4})"),
    ("spec", r"^FAULT SPEC point (\d+): edge (\d+) ctx ([01]{4})"),
    ("store", r"^FAULT STORE point (\d+): edge (\d+) status (\d+)"),
    ("busy", r"^FAULT BUSY point (\d+) bank (\d+): edge (\d+) level ([01])"),
    ("read", r"^FAULT READ point (\d+) slot (\d+): ld(\d) ctx (\d) half (\d) accepted (\d+) answered (\d+) "
             r"status (\d+) data (\w+) released ([01])"),
    ("reset", r"^FAULT RESET point (\d+): (asserted|released) at edge (\d+)"),
    ("unknown", r"^FAULT UNKNOWN point (\d+) (.*)"),
    ("error", r"^FAULT ERROR point (\d+)(.*)"),
]
COMPILED = [(name, re.compile(pattern)) for name, pattern in PATTERNS]


def parse_log(text):
    points = {}
    loose = []

    def point(number):
        return points.setdefault(int(number), Point(int(number)))

    for line in text.splitlines():
        if line.startswith("FAULT ERROR") and not line.startswith("FAULT ERROR point"):
            loose.append(line)
            continue
        for name, pattern in COMPILED:
            match = pattern.match(line)
            if not match:
                continue
            values = match.groups()
            entry = point(values[0])
            if name == "point":
                entry.what = values[1]
                entry.access_accept = int(values[4])
                entry.reported = True
            elif name == "arm":
                slot = entry.slots.setdefault(int(values[1]), Slot())
                slot.bank = int(values[2])
            elif name == "word":
                slot = entry.slots.setdefault(int(values[1]), Slot())
                slot.kind, slot.owner = values[5], int(values[6])
            elif name == "release":
                entry.slots.setdefault(int(values[1]), Slot()).released = True
            elif name == "gang":
                entry.gangs.append((int(values[1]), int(values[2]), int(values[3])))
            elif name == "uncorr":
                entry.slots.setdefault(int(values[1]), Slot()).uncorrectable.append(int(values[2]))
            elif name == "met":
                entry.slots.setdefault(int(values[1]), Slot()).met.append(int(values[2]))
            elif name == "alert":
                entry.alerts.append((int(values[1]), int(values[2]), int(values[3], 2)))
            elif name == "spec":
                entry.spec.append((int(values[1]), int(values[2], 2)))
            elif name == "store":
                entry.answers.append((int(values[1]), int(values[2])))
            elif name == "busy":
                entry.busy.append((int(values[1]), int(values[2]), int(values[3])))
            elif name == "read":
                entry.slots.setdefault(int(values[1]), Slot()).reads.append({
                    "port": int(values[2]), "ctx": int(values[3]), "half": int(values[4]), "accept": int(values[5]),
                    "answer": int(values[6]), "status": int(values[7]), "data": values[8],
                    "released": values[9] == "1"})
            elif name == "reset":
                entry.resets.append((values[1], int(values[2])))
            else:
                entry.errors.append(line)
            break
    return points, loose


def offset_of(what):
    match = re.search(r"offset (-?\d+)", what)
    return int(match.group(1)) if match else None


def posted_op(what):
    for name in ("restore", "clear"):
        if re.match(rf"^{name}\b", what):
            return name
    return "commit"


# JUDGE
def epochs(point):
    """The core reset epoch of an edge. Every pin and port watched here is low while the
    domain is in reset, so an event belongs to the epoch after a reset only from the edge
    at which rst_n rises. The bank's own reset comes later than the top's synchronizer,
    so the edge at which rst_n falls can't mark it."""
    boundaries = [edge for kind, edge in point.resets if kind == "released"]
    return lambda edge: sum(1 for boundary in boundaries if edge >= boundary)


def pair_answers(point):
    """Each gang command with the status of its answer on the store port, or None when a
    core reset took the answer. Commands and answers pair in order within an epoch."""
    epoch = epochs(point)
    answers = {}
    for edge, status in point.answers:
        answers.setdefault(epoch(edge), []).append(status)
    paired = []
    for gang_edge, op, ctx in point.gangs:
        queue = answers.get(epoch(gang_edge), [])
        paired.append({"edge": gang_edge, "op": op, "ctx": ctx, "status": queue.pop(0) if queue else None,
                       "epoch": epoch(gang_edge), "landed": epoch(gang_edge + LAND) == epoch(gang_edge)})
    return paired


def line_after(word, invalidated, landings, refilled):
    """The data that the owner must read at the end ("spec" or "committed") and whether the
    line is still in the cache. The stuck copy is invalidated at edge `invalidated` (None
    for never), and a copy still S or C at that write ends its partner as a restore. The
    gang operations [(edge, op)] reach the state flops after a write of the same edge. A
    line missed by another context was filled again from the L2."""
    state = {"S": "S", "C": "C"}
    partner = "C" if word == "S" else "S"
    events = [(edge, 1, OPS.get(op, "?")) for edge, op in landings]
    if invalidated is not None:
        events.append((invalidated, 0, "invalidate"))
    for edge, order, action in sorted(events):
        if action == "invalidate":
            if state[word] in ("S", "C") and state[partner] in ("S", "C"):
                state[partner] = "N" if partner == "C" else "I"
            state[word] = "I"
        elif action == "commit":
            state["S"] = "N" if state["S"] == "S" else state["S"]
            state["C"] = "I" if state["C"] == "C" else state["C"]
        elif action in ("restore", "clear"):
            state["S"] = "I" if state["S"] == "S" else state["S"]
            # The C copy of these cases is clean, so clear drops it.
            if state["C"] == "C":
                state["C"] = "N" if action == "restore" else "I"
    if state["S"] == "N":
        return "spec", True
    if state["C"] == "N" or refilled:
        return "committed", True
    return "committed", False


def judge_slot(point, slot, paired):
    """One stuck word of a point: (reasons it fails, notes)."""
    reasons = []
    notes = []
    epoch = epochs(point)
    releases = [edge for kind, edge in point.resets if kind == "released"]
    reset_point = any(kind == "asserted" for kind, edge in point.resets)
    if slot.owner < 0 or slot.kind not in "SC" or slot.bank < 0:
        return ["stuck word not armed or its owner not found"], notes
    if not slot.released:
        reasons.append("stuck word not released")
    owner_bit = 1 << slot.owner
    gangs = [gang for gang in paired if gang["ctx"] == slot.owner]
    if not gangs:
        return reasons + [f"no gang command of ctx {slot.owner} at the bank pins, the rule can't be decided"], notes

    # Invalidation against the first gang operation of its epoch that reached the flops
    invalidated = slot.uncorrectable[0] if slot.uncorrectable else None
    if len(slot.uncorrectable) > 1:
        reasons.append(f"{len(slot.uncorrectable)} uncorrectable reports of one word")
    home = epoch(invalidated) if invalidated is not None else 0
    landed = [gang for gang in gangs if gang["landed"] and gang["epoch"] == home]
    first = landed[0] if landed else None
    if invalidated is None:
        verdict = "none"
    elif first is None or invalidated + WRITE <= first["edge"] + LAND:
        verdict = "before"
    elif invalidated + READ < first["edge"] + LAND:
        verdict = "racing"
    else:
        verdict = "after"
    reference = first or ([gang for gang in gangs if gang["epoch"] == home] or gangs)[0]
    if invalidated is not None:
        notes.append(f"U=G{invalidated - reference['edge']:+d}")
    notes.append(verdict)

    # Alerts at the word's bank
    word_alert = False
    owner_alerts = []
    for bank, edge, mask in point.alerts:
        if bank != slot.bank:
            continue
        if mask & ~owner_bit:
            reasons.append(f"alert to ctx mask {mask:04b} at edge {edge}")
        if mask & owner_bit:
            owner_alerts.append(edge)
            if edge == invalidated:
                word_alert = True
            else:
                reasons.append(f"alert to ctx {slot.owner} at edge {edge} without a cause")
    if word_alert:
        notes.append("alert")
        reset_between = any(invalidated <= edge <= invalidated + SPEC_WAIT for kind, edge in point.resets)
        carried = any(invalidated < edge <= invalidated + SPEC_WAIT and mask & owner_bit for edge, mask in point.spec)
        if not carried and not reset_between:
            reasons.append(f"alert of edge {invalidated} not carried on spec_")
    rises = [edge for bank, edge, level in point.busy if bank == slot.bank and level == 1]
    if rises:
        notes.append(f"busy G{rises[0] - reference['edge']:+d}")
    if verdict == "before" and not word_alert:
        reasons.append(f"way invalidated while {slot.kind} without an alert")
    if verdict in ("racing", "after") and word_alert:
        reasons.append("alert for a way that the gang operation had already turned")

    # Gang answers
    op = posted_op(point.what)
    for index, gang in enumerate(gangs):
        status = gang["status"]
        if status is None:
            notes.append(f"gang at {gang['edge']} cut by the reset")
            continue
        if op == "commit":
            if gang["op"] not in (1, 2) or (gang["op"] == 2) != (status == 4):
                reasons.append(f"gang pins op {gang['op']} against answer {status}")
            if status == 4:
                since = gangs[index - 1]["edge"] if index else -1
                if not any(since < edge <= gang["edge"] - ALERT_REACH and epoch(edge) == gang["epoch"]
                           for edge in owner_alerts):
                    reasons.append("R4-1 commit answered failed without a cause")
            elif status == 0 and gang is first and verdict == "before":
                reasons.append(f"R4-1 way invalidated while {slot.kind} at G{invalidated - gang['edge']:+d} "
                               "and the commit answered done")
            elif status not in (0, 4):
                reasons.append(f"commit answered {status}")
        elif status != 0:
            reasons.append(f"{op} answered {status}")
    notes.append("/".join(OPS.get(gang["op"], "?") if gang["status"] is not None else "cut" for gang in gangs))

    # Meeting the word
    offset = offset_of(point.what)
    probe = point.what.startswith("probe")
    met = bool(slot.uncorrectable or slot.met)
    if offset is not None and offset < 0 and not reset_point and not probe and not met:
        reasons.append("the access never met the stuck word")
    if probe and invalidated is not None and not slot.met:
        reasons.append("probe met the word without error = 1")
    if (offset is not None and offset <= SEEN_OFFSET and not reset_point and not probe and met
            and verdict in ("racing", "after")):
        reasons.append(f"a load accepted at G{offset:+d} did not hold off the command register")
    notes.append("met" if met else "not met")

    # The owner's reads
    own = [read for read in slot.reads if read["ctx"] == slot.owner]
    after = [read for read in own if read["released"]]
    finals = {}
    for half in (0, 1):
        hits = [read for read in after if read["half"] == half and read["status"] == 0]
        if not hits:
            reasons.append(f"no hit of half {half} in the owner's reads")
            continue
        finals[half] = hits[-1]["data"]
    if reset_point:
        want, present = "committed", None
    else:
        refilled = any(read["ctx"] != slot.owner and read["status"] == 1 for read in slot.reads)
        landings = [(gang["edge"] + LAND, gang["op"]) for gang in gangs if gang["landed"]]
        want, present = line_after(slot.kind, None if invalidated is None else invalidated + WRITE, landings, refilled)
    for half, data in finals.items():
        if data != want:
            reasons.append(f"owner read {data} data in half {half}, expected {want}")
    answered = [read for read in after if read["status"] != 2]
    if present is not None and answered:
        if present and answered[0]["status"] != 0:
            reasons.append("owner's first read missed a line that is still present")
        if not present and answered[0]["status"] != 1:
            reasons.append("owner's first read hit a line that was lost")
    notes.append(f"{want}{'' if present is None else (' hit' if present else ' miss')}")

    # Core reset
    if reset_point:
        if not releases:
            reasons.append("core reset not released")
        else:
            released = releases[-1]
            later = [read for read in own if read["accept"] > released]
            if not later or later[0]["accept"] - released != FIRST_ACCEPT:
                reasons.append("owner's access not accepted in the first cycle after the reset")
            if any(edge >= released for edge in owner_alerts):
                reasons.append("alert after the core reset")
    return reasons, notes


def judge(case, text, status, expected, say):
    """Per point verdicts of one forced run; returns (failed, completed, rows)."""
    rows = []
    completed = True
    failed = False
    if status != 0 or not re.search(r"^BENCH (PASS|FAIL)$", text, re.M) or "TIMED OUT" in text:
        say(f"FAIL {case}: the run did not end (exit {status})")
        return True, False, rows
    points, loose = parse_log(text)
    for line in loose:
        say(f"FAIL {case}: {line}")
        failed = True
        completed = False
    reported = [point for point in points.values() if point.reported]
    if expected is not None and len(reported) != expected:
        say(f"FAIL {case}: {len(reported)} points reported, expected {expected}")
        failed = True
        completed = False
    for number, point in sorted(points.items()):
        if not point.reported:
            say(f"FAIL {case}: point {number} has no report")
            failed = True
            completed = False
            continue
        paired = pair_answers(point)
        if not point.slots:
            rows.append((case, number, 0, point.what, "FAIL", "stuck word not armed", ""))
            failed = True
            continue
        for slot_number, slot in sorted(point.slots.items()):
            reasons, notes = judge_slot(point, slot, paired)
            reasons += point.errors
            gang_edges = [gang["edge"] for gang in paired if gang["ctx"] == slot.owner]
            if gang_edges:
                accept = point.access_accept if slot_number == 0 else None
                if accept is not None:
                    notes.insert(0, f"access G{accept - gang_edges[0]:+d}")
            rows.append((case, number, slot_number, point.what, "FAIL" if reasons else "PASS", "; ".join(reasons),
                         ", ".join(notes)))
            failed |= bool(reasons)
    if not rows:
        say(f"FAIL {case}: no point reported")
        return True, False, rows
    if not any("not met" not in row[6] for row in rows):
        say(f"FAIL {case}: no point met the stuck word")
        failed = True
    return failed, completed, rows


def judge_plain(case, text, status, expected):
    reports = re.findall(r"^STUCK POINT \d+ .*: (PASS|FAIL),", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    ok = status == 0 and verdicts == ["PASS"] and len(reports) == expected and "FAIL" not in reports
    return not ok, len(reports), reports.count("PASS")


# GENERATED MONITORS
def write_events(path, bank_paths):
    lines = []
    for bank, bank_path in sorted(bank_paths.items()):
        pins = f"stuck_tag_fault.{bank_path}"
        lines += [f"  // BANK {bank}",
                  "  always @(negedge stuck_tag_fault.bench.clk)",
                  f"    note_pins({bank}, {pins}.ecc_error, {pins}.ecc_line, {pins}.alert_valid, {pins}.alert_ctx,",
                  f"      {pins}.busy, {pins}.rsp_valid, {pins}.rsp_src, {pins}.rsp_status, {pins}.l2_valid,",
                  f"      {pins}.l2_beat, {pins}.l2_line, {pins}.l2_error);", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design description, for a run on the RTL")
    parser.add_argument("--netlist", nargs=2, metavar=("TOP", "BANK"), help="routed netlists of the top and the bank")
    parser.add_argument("--bench", default="tb/dingo_l1d_tb.sv")
    parser.add_argument("--harness", default="tb/fault/stuck_tag.sv")
    parser.add_argument("--models", nargs="*", default=["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_32x46.sv"])
    parser.add_argument("--cases", nargs="*", default=list(CASES))
    parser.add_argument("--bits", nargs=2, type=int, default=[45, 44], help="the two bits held, both at --value")
    parser.add_argument("--value", type=int, default=1, help="0, 1, or -1 for the inverse of each stored bit")
    parser.add_argument("--plain", action="store_true", help="also run every case without the harness")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if every run ends and some point fails for --expect-reason")
    parser.add_argument("--expect-reason", default="R4-1",
                        help="text of the failing reason that --expect-fail looks for")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--sim", required=True, help="simulator command: SIM FILELIST TOP LOG")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []
    rows = []
    state = {"completed": False, "plain_failed": False}

    def say(line):
        print(line, flush=True)
        report.append(line)

    def finish(failed):
        if args.expect_fail:
            failing = [row for row in rows if row[4] == "FAIL"]
            caught = state["completed"] and not state["plain_failed"] and any(args.expect_reason in row[5]
                                                                              for row in failing)
            for row in failing:
                say(f"FAILING {row[0]} point {row[1]} slot {row[2]} {row[3]}: {row[5]}")
            seen = "seen" if caught else "not seen"
            say(f"RESULT {'PASS' if caught else 'FAIL'} {len(failing)} of {len(rows)} points fail, "
                f"{args.expect_reason} {seen} on the {target}")
            (out / "report.txt").write_text("\n".join(report) + "\n")
            return 0 if caught else 1
        say(f"RESULT {'FAIL' if failed else 'PASS'} uncorrectable tag word cases on the {target}")
        (out / "report.txt").write_text("\n".join(report) + "\n")
        return 1 if failed else 0

    # SOURCES
    target = "netlists" if args.netlist else "RTL"
    if bool(args.design) == bool(args.netlist):
        say("FAIL give either --design or --netlist")
        return finish(True)
    unknown = [case for case in args.cases if case not in CASES]
    if unknown:
        say(f"FAIL unknown cases: {' '.join(unknown)}")
        return finish(True)
    try:
        if args.design:
            design_path = Path(args.design)
            if not design_path.is_file():
                raise NetlistError(f"missing file: {design_path}")
            design = json.loads(design_path.read_text())
            sources = [str(design_path.resolve().parent / name) for name in design["files"]]
            cells = Path(args.flow_home) / SEQ_MODELS
            bank_paths = {bank: RTL_BANK.format(bank=bank) for bank in range(8)}
            macro_paths = {(bank, way): RTL_MACRO.format(bank=bank, way=way) for bank in range(8) for way in range(8)}
        else:
            for path in args.netlist:
                if not path or not Path(path).is_file():
                    raise NetlistError(f"missing file: {path or 'netlist not given'}")
            top_text = Path(args.netlist[0]).read_text()
            bank_text = Path(args.netlist[1]).read_text()
            sources = [str(Path(path).resolve()) for path in (args.netlist[1], args.netlist[0])]
            cells = cell_library(args.flow_home, out)
            banks = bank_instances(top_text, "dingo_l1d", "l1d_bank")
            macros = tag_macros(bank_text, "l1d_bank", TAG_WIDTH)
            bank_paths = {bank: f"bench.dut.{name}" for bank, name in banks.items()}
            macro_paths = {(bank, way): f"bench.dut.{banks[bank]}.{macros[way]}" for bank in banks for way in macros}
            say(f"netlists: top {args.netlist[0]}, bank {args.netlist[1]}")
        events = Path(args.harness).parent / "stuck_events.sv"
        for path in [cells, args.bench, args.harness, events] + args.models + sources:
            if not Path(path).is_file():
                raise NetlistError(f"missing file: {path}")
    except (NetlistError, KeyError, json.JSONDecodeError) as error:
        say(f"FAIL {error}")
        return finish(True)
    write_paths(out / "stuck_tag_paths.svh", bank_paths, macro_paths)
    write_events(out / "stuck_tag_events.svh", bank_paths)

    # CASES
    failed = False
    state["completed"] = True
    runs = [(case, True) for case in args.cases] + ([(case, False) for case in args.cases] if args.plain else [])
    summary = []
    for case, forced in runs:
        name = case if forced else f"{case}_plain"
        files = out / f"{name}.f"
        entries = ["-v " + str(Path(cells).resolve()), f"+incdir+{out.resolve()}"]
        entries += [str(Path(path).resolve()) for path in args.models + sources + [args.bench]]
        if forced:
            entries += ["+define+STUCK_EVENTS", str(Path(args.harness).resolve()), str(events.resolve()),
                        f"+stuck_bit={args.bits[0]}", f"+stuck_bit2={args.bits[1]}", f"+stuck_value={args.value}"]
        entries.append(f"+test={case}")
        files.write_text("\n".join(entries) + "\n")
        status, text, elapsed = run(args.sim, files, "stuck_tag_fault" if forced else "dingo_l1d_tb",
                                    out / f"{name}.log", args.timeout)
        if "TIMED OUT" in text:
            say(f"FAIL {name}: timed out after {args.timeout} s")
        if forced:
            case_failed, completed, case_rows = judge(case, text, status, CASES[case], say)
            state["completed"] &= completed
            rows += case_rows
            passed = sum(1 for row in case_rows if row[4] == "PASS")
            count = len(case_rows)
            summary.append((case, count, passed))
        else:
            case_failed, count, passed = judge_plain(case, text, status, CASES[case])
            state["plain_failed"] |= case_failed
        failed |= case_failed
        say(f"{'FAIL' if case_failed else 'PASS'} {name}: {passed} of {count} points pass, "
            f"{elapsed:.0f} s, exit {status} (see {out / (name + '.log')})")

    # TABLES
    table = ["case             point slot  what                                 verdict  reasons | notes"]
    for row in rows:
        table.append(f"{row[0]:16} {row[1]:5} {row[2]:4}  {row[3][:36]:36} {row[4]:8} {row[5]} | {row[6]}")
    (out / "points.txt").write_text("\n".join(table) + "\n")
    lines = ["case             points  pass  fail"]
    for case, count, passed in summary:
        lines.append(f"{case:16} {count:6} {passed:5} {count - passed:5}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    return finish(failed)


if __name__ == "__main__":
    sys.exit(main())
