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
    "session": re.compile(r"^session (flat|bank|top|pins) (func|shift|clock) (ss|ff)$"),
    "input": re.compile(r"^input (\w+) (.+)$"),
    "tns": re.compile(r"^tns (-?\d+(?:\.\d+)?)$"),
    "path": re.compile(r"^path (\S+)\s+(max|min)\s+(?:none|(-?\d+(?:\.\d+)?) (\S+) (\S+))$"),
    "group": re.compile(rf"^group (\S+)\s+(\w+)\s+(input|output)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$"),
    "clock": re.compile(r"^clock (\S+)\s+(?:0|(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+))$"),
    "boundary": re.compile(r"^boundary (\S+)\s+(\w+)\s+(input|output)\s+(max|min)\s+(\d+)\s+"
                           r"(?:none|(-?\d+\.\d+) (\S+) (rise|fall) (\S+))$"),
    "link": re.compile(r"^link (\S+)\s+(\w+)\s+(max|min)\s+(\S+)\s+(\w+)\s+(-?\d+\.\d+) (\S+) (\S+)$"),
    "period": re.compile(r"^period (\w+) (\d+\.\d+)$"),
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
    session = {"inputs": {}, "paths": {}, "groups": {}, "clocks": {}, "boundary": {}, "links": [], "periods": {},
               "ungrouped": [], "file": path.name}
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
        elif kind == "boundary":
            instance, group, direction, side, count, time, pin, edge, other = match.groups()
            session["boundary"][(instance, group, side)] = {
                "direction": direction, "count": int(count), "time": number(time), "pin": pin, "edge": edge,
                "other": other}
        elif kind == "link":
            source, source_group, side, target, target_group, delay, source_pin, target_pin = match.groups()
            session["links"].append({
                "source": source, "source_group": source_group, "side": side, "target": target,
                "target_group": target_group, "delay": float(delay), "source_pin": source_pin, "target_pin": target_pin})
        elif kind == "period":
            session["periods"][match.group(1)] = float(match.group(2))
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
# which the group's entry in the bank's port budget is found.
FIRST = {"input": (0.0, 850.0), "output": (0.0, 550.0)}
MEMBER = {
    "rst_n": "rst_n", "req": "req_valid", "gang": "gang_valid", "cfg": "cfg_swar", "l2_grant": "l2_grant",
    "req_ready": "req_ready", "rsp": "rsp_valid", "alert": "alert_valid", "sig": "sig_valid",
    "ecc": "ecc_error", "busy": "busy", "l2": "l2_req", "scan_en": "scan_en", "scan_in": "scan_in[0]",
    "scan_out": "scan_out[0]",
}


def closing_brace(text, index, where):
    depth = 0
    for end in range(index, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end
    raise ReportError(f"{where}: unbalanced braces")


def tcl_words(text, where):
    """The words of a Tcl list, with braced words unbraced. Nothing is substituted."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            end = closing_brace(text, index, where)
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                if text[end] in "{}[]$\\\"":
                    raise ReportError(f"{where}: cannot read the word at {text[index:end + 1]!r}")
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_budget(path):
    """Each group's (early, late) delay in ps, from the port budget lists of the bank's
    constraints. A port named in two entries takes the later one, as in the constraints."""
    text = Path(path).read_text()
    entries = []
    for direction in ("input", "output"):
        start = re.search(rf"^set {direction}_budget (\{{)", text, re.M)
        fields = re.search(rf"^foreach \{{([^}}]*)\}} \${direction}_budget \{{", text, re.M)
        if not start or not fields:
            raise ReportError(f"{path}: no {direction} budget list and loop")
        body = text[start.end(1):closing_brace(text, start.start(1), path)]
        names = fields.group(1).split()
        if sorted(names) != ["early", "group", "late", "names"]:
            raise ReportError(f"{path}: {direction} budget loop takes {' '.join(names)}")
        words = tcl_words(body, path)
        if not words or len(words) % 4:
            raise ReportError(f"{path}: {direction} budget has {len(words)} words, not entries of four")
        for offset in range(0, len(words), 4):
            entry = dict(zip(names, words[offset:offset + 4]))
            try:
                late, early = float(entry["late"]), float(entry["early"])
            except ValueError:
                raise ReportError(f"{path}: {direction} budget of {entry['group']} is not a number pair: "
                                  f"{entry['late']} {entry['early']}") from None
            entries.append((direction, tcl_words(entry["names"], path), early, late))

    budget = {}
    for group, (direction, _) in GROUPS.items():
        found = [(early, late) for entry_direction, patterns, early, late in entries
                 if entry_direction == direction and any(fnmatch.fnmatchcase(MEMBER[group], name) for name in patterns)]
        if not found:
            raise ReportError(f"{path}: no port budget for group {group}")
        budget[group] = found[-1]
    return budget


def read_uncertainty(path, mode="func"):
    clocks = tomllib.loads(Path(path).read_text())["timing"]["clock"]
    clock = next(entry for entry in clocks
                 if any(fnmatch.fnmatchcase("clk", name) for name in entry["name"]) and mode in entry["modes"])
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
        # both corners. The top's side is held to it at the bank pins further on. The
        # needed delay mixes a flat path with a path of the bank alone, so it is shown
        # beside the rebudget that this run would give by the method and not held
        # against the budget.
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


# TOP'S SIDE AT THE BANK PINS
# The scan groups are held to their early budget only. Shift runs at 10 ns and keeps
# over 3.9 ns of flat setup slack, while a chain link from one bank into the next has
# the two late budgets of the functional period, which cannot add up to 10 ns.
LATE_UNJUDGED = {"scan_in", "scan_out"}


# The clock of instance k reaches its registers, on the mean, at the arrival at its clk
# pin plus the bank's own insertion delay from its clk port.
def bank_arrival(pins, alone, instance):
    pin = pins["clocks"].get(f"{instance}/clk")
    registers = alone["clocks"].get("bank")
    port = alone["clocks"].get("port/clk")
    if not pin or not registers or not port:
        return None
    return pin[2] + registers[2] - port[2]


def boundary_tables(pins, bank, flat, instances, budget, uncertainty, checker):
    out = []
    rows = {"max": [], "min": []}
    worst_rows = []
    for group, (direction, mode) in GROUPS.items():
        early_budget, late_budget = budget[group]
        if mode is None:
            for side in rows:
                rows[side].append([group, direction, "none", "none"] + ["none"] * len(instances) + ["constant"])
            continue
        for side, corner, limit in (("max", "ss", late_budget), ("min", "ff", early_budget)):
            if side == "max" and group in LATE_UNJUDGED:
                rows[side].append([group, direction, mode, show(limit, 0)] + ["none"] * len(instances) + ["left out"])
                continue
            session = pins[mode, corner]
            alone = bank[mode, corner]
            period = session["periods"].get("clk")
            checker.check(period is not None, f"pins {mode} {corner}: no clk period")
            setup, hold = uncertainty[mode]["ss"], uncertainty[mode]["ff"]
            label = "late" if side == "max" else "early"
            figures = []
            worst = None
            for instance in instances:
                entry = session["boundary"].get((instance, group, side))
                arrival = bank_arrival(session, alone, instance)
                checker.check(entry is not None, f"pins {mode} {corner}: no {side} line for {instance} {group}")
                checker.check(arrival is not None, f"pins {mode} {corner}: no clock arrival for {instance}")
                if entry is None or arrival is None or period is None:
                    figures.append(None)
                    continue
                reference = alone["groups"].get(("bank", group))
                checker.check(reference is not None and reference["count"] == entry["count"]
                              and entry["direction"] == direction,
                              f"pins {mode} {corner}: {instance} {group} does not match the bank's ports")

                # Paths that start or end in the top.
                candidates = []
                if entry["time"] is not None:
                    if direction == "input":
                        figure = entry["time"] - arrival
                    elif side == "max":
                        figure = period + arrival - setup - entry["time"]
                    else:
                        figure = arrival + hold - entry["time"]
                    candidates.append((figure, entry["pin"], entry["edge"], entry["other"]))

                # Paths from one bank to another: the top's pin-to-pin delay, with the
                # other bank's share taken at its budget.
                for link in session["links"]:
                    if link["side"] != side:
                        continue
                    if direction == "output" and (link["source"], link["source_group"]) == (instance, group):
                        other, other_group, pin, far_pin = link["target"], link["target_group"], link["source_pin"], link["target_pin"]
                    elif direction == "input" and (link["target"], link["target_group"]) == (instance, group):
                        other, other_group, pin, far_pin = link["source"], link["source_group"], link["target_pin"], link["source_pin"]
                    else:
                        continue
                    other_arrival = bank_arrival(session, alone, other)
                    checker.check(other_group in budget and other_arrival is not None,
                                  f"pins {mode} {corner}: link from {link['source_pin']} to {link['target_pin']} has no budget")
                    if other_group not in budget or other_arrival is None:
                        continue
                    other_early, other_late = budget[other_group]
                    skew = arrival - other_arrival if direction == "output" else other_arrival - arrival
                    if side == "max":
                        figure = link["delay"] + skew + period - setup - other_late
                    else:
                        figure = link["delay"] + skew + hold - other_early
                    candidates.append((figure, pin, "link", f"{far_pin} at its budget"))

                if not candidates:
                    checker.check(False, f"boundary {group} {instance} {label}: no timed path at {corner.upper()}")
                    figures.append(None)
                    continue
                figure, pin, edge, other = (max if side == "max" else min)(candidates)
                margin = limit - figure if side == "max" else figure - limit
                checker.check(margin >= 0, f"boundary {group} {instance} {label} at {corner.upper()}: {figure:.1f} ps "
                                           f"against the budget of {limit:.0f} ps")
                figures.append(figure)
                if worst is None or margin < worst[0]:
                    worst = (margin, instance, figure, pin, edge, other)
            rows[side].append([group, direction, mode, show(limit, 0)] + [show(figure) for figure in figures]
                              + [show(worst[0]) if worst else "none"])
            if worst:
                margin, instance, figure, pin, edge, other = worst
                worst_rows.append([group, label, str(instances.index(instance)), show(figure), show(margin),
                                   pin.split("/")[-1], edge, other])

    numbers = [str(index) for index in range(len(instances))]
    out.append("Top's side at the bank pins, late at SS: latest arrival after the mean clock at the bank's "
               "registers for inputs, time taken after the pin for outputs (ps)")
    out.append(table(["Group", "Dir", "Mode", "Budget"] + numbers + ["Margin"], rows["max"]))
    out.append("Top's side at the bank pins, early at FF: earliest arrival after the mean clock for inputs, "
               "least time taken after the pin for outputs (ps)")
    out.append(table(["Group", "Dir", "Mode", "Budget"] + numbers + ["Margin"], rows["min"]))
    out.append("Worst placement of each group at the bank pins (ps)")
    out.append(table(["Group", "Side", "Bank", "Figure", "Margin", "Pin", "Edge", "Other end"], worst_rows))

    clock_rows = []
    for corner in CORNERS:
        session = pins["func", corner]
        alone = bank["func", corner]
        for index, instance in enumerate(instances):
            pin = session["clocks"].get(f"{instance}/clk")
            arrival = bank_arrival(session, alone, instance)
            measured = flat["func", corner]["clocks"].get(instance)
            clock_rows.append([corner.upper(), str(index), show(pin and pin[2]),
                               show(arrival - pin[2] if arrival is not None else None), show(arrival),
                               show(measured and measured[2]),
                               show(arrival - measured[2] if arrival is not None and measured else None)])
    out.append("Mean clock arrival at each bank's registers, functional mode (ps)")
    out.append(table(["Corner", "Bank", "clk pin", "Bank insertion", "Mean", "Flat mean", "Difference"], clock_rows))
    return out


def main():
    parser = argparse.ArgumentParser(description="Tables and checks of the flat timing reports.")
    parser.add_argument("reports", type=Path, help="folder of the session reports")
    parser.add_argument("--run", required=True, help="name of the run, written with the figures")
    parser.add_argument("--budget", default="constraints/l1d_bank.common.tcl", help="the bank's constraints")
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
        pins = {(mode, corner): read_session(args.reports / f"pins_{mode}_{corner}.rpt") for mode in MODES for corner in CORNERS}
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    for level, sessions in (("flat", flat), ("bank", bank), ("pins", pins)):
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
    uncertainty = {mode: read_uncertainty(args.limits, mode) for mode in MODES}
    inputs = flat["func", "ss"]["inputs"]
    parts = [f"Run {args.run}: top {inputs.get('top_netlist')} with {inputs.get('top_spef')}, "
             f"bank {inputs.get('bank_netlist')} with {inputs.get('bank_spef')}"]
    parts += slack_tables(flat, instances, checker)
    parts += group_tables(flat, bank, instances, budget, args.margin, checker)
    parts += boundary_tables(pins, bank, flat, instances, budget, uncertainty, checker)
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
