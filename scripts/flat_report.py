#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")

# Bank port groups, their direction and the mode in which their budget counts. The scan
# enable is held by case analysis in both modes, so it has no timed path in either.
GROUPS = {
    "rst_n": ("input", "func"),
    "req": ("input", "func"),
    "gang": ("input", "func"),
    "cfg": ("input", "func"),
    "l2_grant": ("input", "func"),
    "req_ready": ("output", "func"),
    "rsp": ("output", "func"),
    "alert": ("output", "func"),
    "sig": ("output", "func"),
    "ecc": ("output", "func"),
    "busy": ("output", "func"),
    "l2": ("output", "func"),
    "scan_en": ("input", None),
    "scan_in": ("input", "shift"),
    "scan_out": ("output", "shift"),
}

NUMBER = r"(-?\d+(?:\.\d+)?|none)"
LINES = {
    "session": re.compile(r"^session (flat|bank|top) (func|shift|clock) (ss|ff)$"),
    "input": re.compile(r"^input (\w+) (.+)$"),
    "tns": re.compile(r"^tns (-?\d+(?:\.\d+)?)$"),
    "path": re.compile(r"^path (\S+)\s+(max|min)\s+(?:none|(-?\d+(?:\.\d+)?) (\S+) (\S+))$"),
    "group": re.compile(rf"^group (\S+)\s+(\w+)\s+(input|output)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$"),
    "clock": re.compile(r"^clock (\S+)\s+(?:0|(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+))$"),
    "ungrouped": re.compile(r"^ungrouped (\S+)$"),
    "end": re.compile(r"^end$"),
}


class ReportError(Exception):
    pass


def number(text):
    return None if text in (None, "none") else float(text)


# READING
def read_session(path):
    if not path.exists():
        raise ReportError(f"{path.name}: missing")
    session = {"inputs": {}, "paths": {}, "groups": {}, "clocks": {}, "ungrouped": [], "file": path.name}
    ended = False
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if ended:
            raise ReportError(f"{path.name}:{number_}: text after the end line")
        kind = line.split(" ", 1)[0]
        match = LINES[kind].match(line) if kind in LINES else None
        if not match:
            raise ReportError(f"{path.name}:{number_}: unparsed line: {line}")
        if kind == "session":
            session["session"] = match.groups()
        elif kind == "input":
            session["inputs"][match.group(1)] = match.group(2)
        elif kind == "tns":
            session["tns"] = float(match.group(1))
        elif kind == "path":
            label, side, slack, start, end = match.groups()
            session["paths"][(label, side)] = (number(slack), start, end)
        elif kind == "group":
            instance, group, direction, count, setup, hold, late, early = match.groups()
            session["groups"][(instance, group)] = {
                "direction": direction, "count": int(count), "setup": number(setup),
                "hold": number(hold), "late": number(late), "early": number(early)}
        elif kind == "clock":
            label, count, low, mean, high = match.groups()
            session["clocks"][label] = None if count is None else (int(count), float(low), float(mean), float(high))
        elif kind == "ungrouped":
            session["ungrouped"].append(match.group(1))
        else:
            ended = True
    if "session" not in session:
        raise ReportError(f"{path.name}: no session line")
    if not ended:
        raise ReportError(f"{path.name}: no end line, the session stopped early")
    return session


# The first budget, before flat timing (early, late in ps), and a port of each group by
# which the group's entry in the bank's sign-off configuration is found.
FIRST = {"input": (0.0, 850.0), "output": (0.0, 550.0)}
MEMBER = {
    "rst_n": "rst_n", "req": "req_valid", "gang": "gang_valid", "cfg": "cfg_swar", "l2_grant": "l2_grant",
    "req_ready": "req_ready", "rsp": "rsp_valid", "alert": "alert_valid", "sig": "sig_valid",
    "ecc": "ecc_error", "busy": "busy", "l2": "l2_req", "scan_en": "scan_en", "scan_in": "scan_in[0]",
    "scan_out": "scan_out[0]",
}


def read_budget(path):
    """Each group's (early, late) delay in ps: the last [[timing.port]] entry that names
    one of its ports, since the entries after the first may only tighten it."""
    entries = tomllib.loads(Path(path).read_text())["timing"]["port"]
    budget = {}
    for group, (direction, _) in GROUPS.items():
        found = None
        for entry in entries:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if f"{direction}_ns" in entry and any(fnmatch.fnmatchcase(MEMBER[group], name) for name in names):
                found = entry[f"{direction}_ns"]
        if found is None:
            raise ReportError(f"{path}: no port budget for group {group}")
        budget[group] = tuple(1000 * value for value in found)
    return budget


def read_uncertainty(path):
    clocks = tomllib.loads(Path(path).read_text())["timing"]["clock"]
    clock = next(entry for entry in clocks if "clk" in entry["name"] and "func" in entry["modes"])
    hold, setup = (1000 * value for value in clock["uncertainty_ns"])
    return {"ss": setup, "ff": hold}


# TABLES
def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def show(value, digits=1):
    return "none" if value is None else f"{value:.{digits}f}"


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        if not ok:
            self.failures.append(text)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


# SLACK
def slack_tables(flat, instances, checker):
    out = []
    for mode in MODES:
        rows = []
        for label in ["design", "top"] + instances:
            row = [label]
            for corner in CORNERS:
                paths = flat[mode, corner]["paths"]
                for side in ("max", "min"):
                    if label in ("design", "top"):
                        keys = [(label, side)]
                    else:
                        keys = [(f"{label}/to", side), (f"{label}/from", side)]
                    missing = [key for key in keys if key not in paths]
                    checker.check(not missing, f"flat {mode} {corner}: no {side} path line for {label}")
                    slack = worst(paths[key][0] for key in keys if key in paths)
                    checker.check(slack is not None, f"flat {mode} {corner}: {label} has no timed {side} path")
                    checker.check(slack is None or slack >= 0,
                                  f"flat {mode} {corner}: {label} {'setup' if side == 'max' else 'hold'} slack {show(slack)} ps")
                    row.append(show(slack))
            rows.append(row)
        out.append(f"Flat slack in {mode} mode (ps)")
        out.append(table(["Paths", "SS setup", "SS hold", "FF setup", "FF hold"], rows))
    return out


# GROUPS AND BUDGET
def group_tables(flat, bank, instances, budget, margin, checker):
    out = []
    rebudget_rows = []
    for group, (direction, budget_mode) in GROUPS.items():
        first_late = FIRST[direction][1]
        current_early, current_late = budget[group]
        if budget_mode is None:
            rebudget_rows.append([group, direction, "none", show(first_late, 0), show(current_late, 0),
                                  "none", "none", "none", "none", "none", "constant"])
            continue
        needed_late = []
        needed_early = []
        at_pins = []
        room_late = []
        room_early = []
        for corner in CORNERS:
            alone = bank[budget_mode, corner]["groups"].get(("bank", group))
            checker.check(alone is not None, f"bank {budget_mode} {corner}: no line for group {group}")
            for mode in MODES:
                for instance in instances:
                    entry = flat[mode, corner]["groups"].get((instance, group))
                    checker.check(entry is not None, f"flat {mode} {corner}: no line for {instance} {group}")
                    if entry and alone and mode == budget_mode:
                        checker.check(entry["count"] == alone["count"],
                                      f"flat {mode} {corner}: {instance} {group} has {entry['count']} ports, the bank {alone['count']}")
                    if entry is None or mode != budget_mode:
                        continue
                    timed = entry["setup"] is not None and entry["hold"] is not None
                    checker.check(timed, f"flat {mode} {corner}: {instance} {group} has no timed path in its budgeted mode")
                    if timed and alone and alone["setup"] is not None and alone["hold"] is not None:
                        needed_late.append(current_late + alone["setup"] - entry["setup"])
                        needed_early.append(current_early + entry["hold"] - alone["hold"])
                    if entry["late"] is not None and alone and alone["late"] is not None:
                        shift = entry["late"] - alone["late"]
                        at_pins.append(current_late + (shift if direction == "input" else -shift))
            if alone and alone["setup"] is not None and alone["hold"] is not None:
                room_late.append(current_late + alone["setup"])
                room_early.append(current_early - alone["hold"])
        if not needed_late or not room_late:
            rebudget_rows.append([group, direction, budget_mode, show(first_late, 0), show(current_late, 0),
                                  "none", "none", "none", "none", "none", "no"])
            checker.check(False, f"group {group}: no figures for its budget")
            continue

        # The bank holds the budget in force when it meets it alone, late and early, at
        # both corners; the flat slack of every placement is checked with the tables
        # below. The needed delay is that of each group's worst path, which need not be
        # the path that binds inside the bank, so it is shown beside the rebudget that
        # this run would give by the method, and not held against the budget.
        late = 10 * math.ceil((max(needed_late) + margin) / 10)
        early = math.floor(min(needed_early))
        holds = current_late <= min(room_late) and max(room_early) <= current_early
        checker.check(holds, f"group {group}: the bank alone misses its budget {current_late:.0f}/{current_early:.0f} ps "
                             f"(room {min(room_late):.1f}/{max(room_early):.1f} ps)")
        rebudget_rows.append([group, direction, budget_mode, show(first_late, 0), show(current_late, 0),
                              show(max(at_pins) if at_pins else None),
                              show(max(needed_late)), show(min(room_late)),
                              show(late, 0), show(early, 0), "yes" if holds else "no"])
    out.append("Budget per bank port group (ps)")
    out.append(table(["Group", "Dir", "Mode", "First", "Budget", "At pins", "Needed", "Bank room", "Rebudget",
                      "Rebudget min", "Holds"], rebudget_rows))

    for mode in MODES:
        for corner in CORNERS:
            rows = []
            for group, (direction, budget_mode) in GROUPS.items():
                alone = bank[mode, corner]["groups"].get(("bank", group))
                row = [group, show(alone["setup"]) if alone else "none"]
                for instance in instances:
                    entry = flat[mode, corner]["groups"].get((instance, group))
                    row.append(show(entry["setup"]) if entry else "none")
                    checker.check(entry is None or entry["setup"] is None or entry["setup"] >= 0,
                                  f"flat {mode} {corner}: {instance} {group} setup slack {show(entry and entry['setup'])} ps")
                    checker.check(entry is None or entry["hold"] is None or entry["hold"] >= 0,
                                  f"flat {mode} {corner}: {instance} {group} hold slack {show(entry and entry['hold'])} ps")
                rows.append(row)
            out.append(f"Setup slack by port group, {mode} mode, {corner.upper()} (ps)")
            out.append(table(["Group", "Bank alone"] + [str(index) for index in range(len(instances))], rows))
            rows = []
            for group in GROUPS:
                alone = bank[mode, corner]["groups"].get(("bank", group))
                row = [group, show(alone["hold"]) if alone else "none"]
                for instance in instances:
                    entry = flat[mode, corner]["groups"].get((instance, group))
                    row.append(show(entry["hold"]) if entry else "none")
                rows.append(row)
            out.append(f"Hold slack by port group, {mode} mode, {corner.upper()} (ps)")
            out.append(table(["Group", "Bank alone"] + [str(index) for index in range(len(instances))], rows))
    return out


# CLOCK
def clock_tables(flat, bank, top, instances, limits, checker):
    out = []
    rows = []
    for corner in CORNERS:
        session = flat["func", corner]
        own = session["clocks"].get("top/clk")
        checker.check(own is not None, f"flat func {corner}: no arrival at the top's clk registers")
        alone = bank["func", corner]["clocks"].get("bank")
        checker.check(alone is not None, f"bank func {corner}: no arrival at the bank's registers")
        if alone:
            rows.append([corner.upper(), "bank alone", alone[0], show(alone[1]), show(alone[2]), show(alone[3]),
                         show(alone[3] - alone[1]), ""])
        top_clocks = top[corner]["clocks"]
        top_own = top_clocks.get("top/clk")
        pins = [value for label, value in top_clocks.items() if label.endswith(".u_bank/clk") and value]
        checker.check(top_own is not None and len(pins) == len(instances),
                      f"top clock {corner}: needs the top's clk registers and {len(instances)} bank clock pins")
        if top_own and pins and alone:
            pin_mean = sum(value[2] for value in pins) / len(pins)
            rows.append([corner.upper(), "top alone", top_own[0], show(top_own[1]), show(top_own[2]), show(top_own[3]),
                         show(top_own[3] - top_own[1]), show(pin_mean + alone[2] - top_own[2])])
        if own:
            rows.append([corner.upper(), "flat top", own[0], show(own[1]), show(own[2]), show(own[3]),
                         show(own[3] - own[1]), ""])
        for index, instance in enumerate(instances):
            value = session["clocks"].get(instance)
            checker.check(value is not None, f"flat func {corner}: no arrival at {instance}")
            if value and own:
                difference = value[2] - own[2]
                checker.check(abs(difference) <= limits[corner],
                              f"flat {corner}: bank {index} mean arrival is {difference:.1f} ps from the top's, limit {limits[corner]:.0f}")
                rows.append([corner.upper(), f"flat bank {index}", value[0], show(value[1]), show(value[2]), show(value[3]),
                             show(value[3] - value[1]), show(difference)])
    out.append("Clock arrival at register clock pins (ps)")
    out.append(table(["Corner", "Sinks", "Count", "Min", "Mean", "Max", "Spread", "Bank - top"], rows))
    return out


def main():
    parser = argparse.ArgumentParser(description="Tables and checks of the flat timing reports.")
    parser.add_argument("reports", type=Path, help="folder of the session reports")
    parser.add_argument("--run", required=True, help="name of the run, written with the figures")
    parser.add_argument("--budget", default="signoff/l1d_bank.toml", help="the bank's sign-off configuration")
    parser.add_argument("--limits", default="signoff/dingo_l1d.limits.toml", help="the top's limits")
    parser.add_argument("--margin", type=float, default=20.0, help="setup margin of the rebudget in ps")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--out", type=Path, help="file for the tables")
    args = parser.parse_args()

    checker = Checker()
    try:
        flat = {(mode, corner): read_session(args.reports / f"flat_{mode}_{corner}.rpt") for mode in MODES for corner in CORNERS}
        bank = {(mode, corner): read_session(args.reports / f"bank_{mode}_{corner}.rpt") for mode in MODES for corner in CORNERS}
        top = {corner: read_session(args.reports / f"top_clock_{corner}.rpt") for corner in CORNERS}
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    for level, sessions in (("flat", flat), ("bank", bank)):
        for (mode, corner), session in sessions.items():
            checker.check(session["session"] == (level, mode, corner), f"{session['file']}: session line {' '.join(session['session'])}")
            for name in session["ungrouped"]:
                checker.check(False, f"{session['file']}: bank port {name} is in no group")
    instances = sorted({instance for session in flat.values() for instance, _ in session["groups"]})
    checker.check(len(instances) == args.instances, f"flat reports name {len(instances)} bank instances, not {args.instances}")

    try:
        budget = read_budget(args.budget)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    limits = read_uncertainty(args.limits)
    inputs = flat["func", "ss"]["inputs"]
    parts = [f"Run {args.run}: top {inputs.get('top_netlist')} with {inputs.get('top_spef')}, "
             f"bank {inputs.get('bank_netlist')} with {inputs.get('bank_spef')}"]
    parts += slack_tables(flat, instances, checker)
    parts += group_tables(flat, bank, instances, budget, args.margin, checker)
    parts += clock_tables(flat, bank, top, instances, limits, checker)
    text = "\n\n".join(parts) + "\n"
    print(text)
    if args.out:
        args.out.write_text(text)
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print("PASS flat timing" if not checker.failures else f"FAIL flat timing: {len(checker.failures)} misses")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
