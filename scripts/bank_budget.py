#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from check_floorplan import read_lefs

DESIGN = "l1d_bank"
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
PORTS = r"\[get_ports \{([^}]+)\}\]$"
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) " + PORTS)
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$")
CASE = re.compile(r"^set_case_analysis (\S+) " + PORTS)
DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\] -(min|max)( -add_delay)?( .*)? "
                   + PORTS)
DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\}.* " + PORTS)
LOAD = re.compile(r"^set_load -pin_load (\S+) " + PORTS)

# The scan enable's value in each mode, and whether the mode times the scan group or
# every other port.
MODES = {"func": ("0", False), "shift": ("1", True)}
SCAN_GROUP = "scan"


class Failure(Exception):
    pass


def number(text):
    return f"{float(text):g}"


def read_written_sdc(path):
    """Clock, port delays, drivers and loads of an SDC that the timer wrote."""
    budget = {"clock": None, "uncertainty": {}, "cases": {}, "delays": {}, "drivers": {}, "loads": {}}
    for line in Path(path).read_text().splitlines():
        if match := CLOCK.match(line):
            if budget["clock"]:
                raise Failure(f"a second clock {match.group(1)}")
            budget["clock"] = (match.group(1), number(match.group(2)), match.group(3))
        elif match := UNCERTAINTY.match(line):
            check, value, clock = match.groups()
            budget["uncertainty"][check] = (clock, number(value))
        elif match := CASE.match(line):
            budget["cases"][match.group(2)] = match.group(1)
        elif match := DELAY.match(line):
            side, value, clock, bound, _, rest, port = match.groups()
            if rest and "-reference_pin" in rest:
                raise Failure(f"{port} counts from a pin of the layout, not from the clock")
            key = (port, side, bound)
            if key in budget["delays"]:
                raise Failure(f"{port} has two {bound} {side} delays")
            budget["delays"][key] = (clock, number(value))
        elif match := DRIVER.match(line):
            budget["drivers"][match.group(3)] = (match.group(1), match.group(2))
        elif match := LOAD.match(line):
            budget["loads"][match.group(2)] = number(match.group(1))
    if not budget["clock"]:
        raise Failure(f"no clock in {path}")
    clock = budget["clock"][0]
    for check in ("setup", "hold"):
        if check not in budget["uncertainty"]:
            raise Failure(f"no {check} uncertainty on {clock}")
        if budget["uncertainty"][check][0] != clock:
            raise Failure(f"the {check} uncertainty is not on {clock}")
    return budget


def read_scan_ports(path):
    """Port patterns of the scan groups of the budget's source."""
    text = Path(path).read_text()
    patterns = []
    for direction in ("input", "output"):
        match = re.search(r"set %s_budget \{(.*?)\n\}" % direction, text, re.S)
        if not match:
            raise Failure(f"no {direction}_budget in {path}")
        for row in re.finditer(r"(\w+)\s+\{([^}]*)\}\s+-?[\d.]+\s+-?[\d.]+", match.group(1)):
            if row.group(1) == SCAN_GROUP:
                patterns += row.group(2).split()
    if not patterns:
        raise Failure(f"no {SCAN_GROUP} group in {path}")
    return patterns


def is_scan(port, patterns):
    return any(fnmatch.fnmatchcase(port.split("[")[0], pattern) for pattern in patterns)


def select_mode(budget, mode, scan_patterns):
    """The mode's own port delays: the scan group in shift, every other port in func."""
    enable, scan_timed = MODES[mode]
    held = {port: value for port, value in budget["cases"].items() if is_scan(port, scan_patterns)}
    if not held:
        raise Failure(f"mode {mode} holds no scan port by case analysis")
    for port, value in held.items():
        if value != enable:
            raise Failure(f"mode {mode} holds {port} at {value}, not {enable}")
    budget["delays"] = {key: setting for key, setting in budget["delays"].items()
                        if is_scan(key[0], scan_patterns) == scan_timed}
    return budget


def check_ports(budget, pins, scan_patterns, mode):
    clock_port = budget["clock"][2]
    scan_timed = MODES[mode][1]
    problems = []
    for port, direction in pins.items():
        if port == clock_port or is_scan(port, scan_patterns) != scan_timed:
            continue
        side = {"INPUT": "input", "OUTPUT": "output"}.get(direction)
        if side is None:
            continue
        for bound in ("max", "min"):
            if (port, side, bound) not in budget["delays"]:
                problems.append(f"{port} has no {bound} {side} delay")
    named = {port for port, _, _ in budget["delays"]} | set(budget["drivers"]) | set(budget["loads"]) \
        | set(budget["cases"])
    unknown = sorted(named - set(pins))
    problems += [f"{port} is not a port of {DESIGN}" for port in unknown]
    if problems:
        raise Failure(f"{len(problems)} faults, first: " + ", ".join(problems[:5]))


def read_insertion(path):
    """Mean clock arrival at the registers at each corner, from the routed clock report."""
    means = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 7 and fields[1] == "registers":
            means[fields[0]] = f"{float(fields[4]):.1f}"
    missing = [corner for corner in ("ss", "ff") if corner not in means]
    if missing:
        raise Failure(f"no {' or '.join(missing)} registers line in {path}")
    return means


def port_list(ports, order):
    """Ports in the abstract's order, with a whole bus written as name[*]."""
    chosen = set(ports)
    buses = {}
    for pin in order:
        if match := BIT.match(pin):
            buses.setdefault(match.group(1), []).append(pin)
    names = []
    for pin in order:
        if pin not in chosen:
            continue
        match = BIT.match(pin)
        if match and all(bit in chosen for bit in buses[match.group(1)]):
            name = match.group(1) + "[*]"
            if name not in names:
                names.append(name)
        else:
            names.append(pin)
    return "{" + " ".join(names) + "}" if len(names) > 1 or "[" in names[0] else names[0]


def grouped(entries, order):
    """Lines of the same setting joined, in the order of their first port."""
    groups = {}
    for port, setting in entries.items():
        groups.setdefault(setting, []).append(port)
    rank = {pin: index for index, pin in enumerate(order)}
    return sorted(((setting, port_list(ports, order)) for setting, ports in groups.items()),
                  key=lambda item: min(rank[port] for port in groups[item[0]]))


def render(budget, order, source, mode, insertion):
    clock, period, clock_port = budget["clock"]
    lines = [
        f"# Generated by scripts/bank_budget.py from {source}, mode {mode}. Do not edit.",
        f"# Port budget of {DESIGN} in ps and fF. The delays count from the mean clock arrival at its registers,",
        f"# which on the routed bank is {insertion['ss']} ps after {clock_port} at SS and {insertion['ff']} ps at FF.",
        f"create_clock -name {clock} -period {period} [get_ports {clock_port}]",
    ]
    for check in ("setup", "hold"):
        lines.append(f"set_clock_uncertainty -{check} {budget['uncertainty'][check][1]} [get_clocks {clock}]")
    for port, value in sorted(budget["cases"].items()):
        lines.append(f"set_case_analysis {value} [get_ports {port}]")
    for side in ("input", "output"):
        lines += ["", f"# {side.upper()}S"]
        for bound in ("max", "min"):
            entries = {port: setting for (port, entry_side, entry_bound), setting in budget["delays"].items()
                       if entry_side == side and entry_bound == bound}
            for (delay_clock, value), ports in grouped(entries, order):
                lines.append(f"set_{side}_delay {value} -{bound} -clock {delay_clock} [get_ports {ports}]")
    lines += ["", "# DRIVERS AND LOADS"]
    for (cell, pin), ports in grouped(budget["drivers"], order):
        lines.append(f"set_driving_cell -lib_cell {cell} -pin {pin} [get_ports {ports}]")
    for load, ports in grouped(budget["loads"], order):
        lines.append(f"set_load {load} [get_ports {ports}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the bank's port budget from its constraints as the timer wrote them.")
    parser.add_argument("--sdc", type=Path, required=True, help="constraints written by the timer")
    parser.add_argument("--lef", type=Path, required=True, help="the bank's abstract, for its ports")
    parser.add_argument("--source", type=Path, required=True, help="the constraint file that holds the delays")
    parser.add_argument("--mode", choices=sorted(MODES), required=True)
    parser.add_argument("--clock-report", type=Path, required=True, help="the routed bank's clock report")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs([args.lef])
        if DESIGN not in masters:
            raise Failure(f"no macro {DESIGN} in {args.lef}")
        pins = masters[DESIGN]["pins"]
        scan_patterns = read_scan_ports(args.source)
        budget = select_mode(read_written_sdc(args.sdc), args.mode, scan_patterns)
        check_ports(budget, pins, scan_patterns, args.mode)
        insertion = read_insertion(args.clock_report)
    except (Failure, OSError) as failure:
        args.out.unlink(missing_ok=True)
        print(f"bank_budget: {failure}", file=sys.stderr)
        return 1

    order = [pin for pin, direction in pins.items() if direction in ("INPUT", "OUTPUT")]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(render(budget, order, args.source, args.mode, insertion))
    print(f"{args.out}: {len(budget['delays'])} port delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
