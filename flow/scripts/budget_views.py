#!/usr/bin/env python3
"""Write budget timing views of the bank from its routed timing views and its budget."""

import argparse
import bisect
import fnmatch
import re
import sys

PERIOD = 1111.0
SETUP_UNCERTAINTY = 33.0
HOLD_UNCERTAINTY = 8.0

# Reference point at which a shifted table equals the budget figure: the clock's slew at
# the bank's pin, the data slew of the bank alone's driving cell, and its output load.
CLOCK_SLEW = 30.0
DATA_SLEW = 20.0
OUTPUT_LOAD = 10.0

# The slow view takes the late budget and the fast view the early one, because setup is
# judged at SS and hold at FF. The other arcs of each view stay as the bank's own.
LATE_ARCS = {"setup_rising", "rising_edge"}
EARLY_ARCS = {"hold_rising", "rising_edge_early"}

# The scan groups keep their own late arcs. They are timed in shift mode, where over 4 ns
# is left in every placement, and their first budget is not the functional one. Their
# early budget holds in every mode, since hold does not depend on the period.


def read_budget(path):
    """Groups of the budget in force: {direction: [(group, patterns, late, early)]}."""
    text = open(path).read()
    budget = {}
    for direction in ("input", "output"):
        match = re.search(r"set %s_budget \{(.*?)\n\}" % direction, text, re.S)
        if not match:
            raise ValueError("no %s_budget in %s" % (direction, path))
        rows = []
        for row in re.finditer(r"(\w+)\s+\{([^}]*)\}\s+(-?[\d.]+)\s+(-?[\d.]+)", match.group(1)):
            rows.append((row.group(1), row.group(2).split(), float(row.group(3)), float(row.group(4))))
        if not rows:
            raise ValueError("empty %s_budget in %s" % (direction, path))
        budget[direction] = rows
    return budget


def read_insertion(path, corner):
    """Mean clock arrival at the bank's registers, from its routed clock report."""
    for line in open(path):
        fields = line.split()
        if len(fields) >= 7 and fields[0] == corner and fields[1] == "registers":
            return float(fields[4])
    raise ValueError("no %s registers line in %s" % (corner, path))


def group_of(pin, rows):
    base = pin.split("[")[0]
    for group, patterns, late, early in rows:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return group, late, early
    return None


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (value - low) / (high - low)


def table_value(index_1, index_2, rows, point_1, point_2):
    i0, i1, f1 = interpolate(index_1, point_1)
    if not index_2:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return row[i0] + (row[i1] - row[i0]) * f1
    j0, j1, f2 = interpolate(index_2, point_2)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * f2
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * f2
    return low + (high - low) * f1


class Liberty:
    def __init__(self, text):
        self.lines = text.split("\n")
        self.templates = {}
        current = None
        for line in self.lines:
            match = re.match(r"\s*lu_table_template\((\w+)\)", line)
            if match:
                current = self.templates.setdefault(match.group(1), {})
                continue
            if current is not None:
                match = re.match(r"\s*(variable_\d|index_\d)\s*[:(]\s*(.*?)\)?;", line)
                if match:
                    key, value = match.groups()
                    current[key] = value.strip() if key.startswith("variable") else numbers(value)
                elif line.strip() == "}":
                    current = None


def shift_tables(lines, start, end, target, point, templates):
    """Shift every table between lines start and end so that it reads target at point."""
    index = start
    while index < end:
        match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)", lines[index])
        if not match:
            index += 1
            continue
        template = templates.get(match.group(2), {})
        first = index + 1
        last = first
        while not lines[last].rstrip().endswith(");"):
            last += 1
        block = " ".join(lines[first:last + 1])
        axes = {key: template.get(key) for key in ("index_1", "index_2")}
        for key in ("index_1", "index_2"):
            own = re.search(key + r'\("([^"]*)"\)', block)
            if own:
                axes[key] = numbers(own.group(1))
        body = re.search(r"values\((.*)\);", block).group(1)
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', body)]
        variables = [template.get("variable_1", ""), template.get("variable_2", "")]
        coordinates = [point.get(variable, 0.0) for variable in variables]
        if match.group(2) == "scalar":
            reference = rows[0][0]
        else:
            reference = table_value(axes["index_1"], axes["index_2"], rows, *coordinates)
        offset = target - reference
        shifted = ['"' + ",".join("%.2f" % (value + offset) for value in row) + '"' for row in rows]
        indent = re.match(r"\s*", lines[first]).group(0)
        lines[first:last + 1] = [indent + "values(" + ",\\\n ".join(shifted) + ");"]
        end -= last - first
        index = first + 1
    return end


def budget_view(text, budget, insertion, name, arcs, late_margin=0.0, early_margin=0.0):
    liberty = Liberty(text)
    lines = liberty.lines
    point_in = {"related_pin_transition": CLOCK_SLEW, "constrained_pin_transition": DATA_SLEW}
    point_out = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": OUTPUT_LOAD}
    changed = {}
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*library\s*\((\w+)\)", line)
        if match:
            lines[index] = line.replace(match.group(1), name)
        if re.match(r"\s*timing\(\)\s*\{", line) and pin and pin != "clk":
            end = index + 1
            depth = 1
            while depth:
                depth += lines[end].count("{") - lines[end].count("}")
                end += 1
            group_text = "\n".join(lines[index:end])
            kind = re.search(r"timing_type : (\w+)", group_text).group(1)
            early = "sdf_cond" in group_text
            arc = kind + "_early" if kind == "rising_edge" and early else kind
            if kind in ("setup_rising", "hold_rising"):
                found = group_of(pin, budget["input"])
            else:
                found = group_of(pin, budget["output"])
            if found and arc in arcs and (found[0] != "scan" or arc in EARLY_ARCS):
                group, late_delay, early_delay = found
                if kind == "setup_rising":
                    target = PERIOD - SETUP_UNCERTAINTY - insertion - late_delay + late_margin
                    point = point_in
                elif kind == "hold_rising":
                    target = insertion + early_delay - HOLD_UNCERTAINTY + early_margin
                    point = point_in
                elif kind == "rising_edge" and early:
                    target = insertion + HOLD_UNCERTAINTY - early_delay - early_margin
                    point = point_out
                elif kind == "rising_edge":
                    target = insertion + PERIOD - SETUP_UNCERTAINTY - late_delay + late_margin
                    point = point_out
                else:
                    raise ValueError("pin %s: unexpected arc %s" % (pin, kind))
                end = shift_tables(lines, index, end, target, point, liberty.templates)
                changed.setdefault(group, set()).add(pin)
            index = end
            continue
        index += 1
    return "\n".join(lines), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the bank's routed timing view of one corner")
    parser.add_argument("--budget", required=True, help="the bank's constraints holding the budget")
    parser.add_argument("--clock-report", required=True, help="the bank's routed clock report")
    parser.add_argument("--corner", required=True, choices=["ss", "ff"])
    parser.add_argument("--late-margin", type=float, default=0.0,
                        help="ps taken off the late budget, for a repair on estimated wires")
    parser.add_argument("--early-margin", type=float, default=0.0,
                        help="ps added to the early budget, for a repair on estimated wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    budget = read_budget(args.budget)
    insertion = read_insertion(args.clock_report, args.corner)
    arcs = LATE_ARCS if args.corner == "ss" else EARLY_ARCS
    text, changed = budget_view(open(args.view).read(), budget, insertion, "l1d_bank_budget_" + args.corner, arcs,
                                args.late_margin, args.early_margin)
    expected = {row[0] for rows in budget.values() for row in rows}
    if args.corner == "ss":
        expected.discard("scan")
    missing = expected - set(changed)
    if missing:
        print("FAIL budget groups without pins in the view: " + " ".join(sorted(missing)))
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print("budget view %s: insertion %.1f ps, margins %.1f and %.1f ps, %d groups, %d pins" % (
        args.out, insertion, args.late_margin, args.early_margin, len(changed), sum(len(pins) for pins in changed.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
