#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

CLASSES = (
    "logic",
    "scan flops",
    "other flops",
    "clock gates",
    "clock tree",
    "repeaters and repair",
    "hold buffers",
    "span buffers",
    "ties",
    "physical",
    "macros",
)

# Instance name prefixes of cells that the layout adds, longest first. The repair names
# its buffers by purpose (load_slew, max_length, rebuffer, split), port buffers input
# and output, hold buffers hold, and the project's own steps north_span and scan_eco.
ORIGINS = (
    ("clkbuf", "clock tree"),
    ("clkinv", "clock tree"),
    ("clkload", "clock tree"),
    ("north_span", "span"),
    ("scan_eco", "eco repeater"),
    ("load_slew", "slew and load"),
    ("max_length", "wire length"),
    ("rebuffer", "setup"),
    ("split", "setup"),
    ("remap", "remap"),
    ("input", "port"),
    ("output", "port"),
    ("hold", "hold"),
)

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = re.compile(r"^SDF")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_PINS = re.compile(r"^(SI|scan_in(\[\d+\])?)$")


class InputError(Exception):
    pass


class Design:
    def __init__(self):
        self.masters = {}
        self.nets = collections.defaultdict(list)
        self.clock_nets = set()
        self.outputs = set()
        self.pins_of = collections.defaultdict(dict)

    def connect(self, net, instance, pin):
        self.nets[net].append((instance, pin))
        if instance is not None:
            self.pins_of[instance][pin] = net


def unescape(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    design = Design()
    section = None
    declared = {}
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    finish_statement(design, section, statement)
                    statement = []
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-" and statement:
                finish_statement(design, section, statement)
                statement = []
            # Only the head of a net matters, and its routing can run to thousands of lines.
            if section == "NETS" and (words[0] == "NEW" or words[:2] in (["+", "ROUTED"], ["+", "FIXED"])):
                continue
            if statement or words[0] == "-":
                statement.extend(words)
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
    if len(design.masters) != declared["COMPONENTS"]:
        raise InputError(f"{path}: {declared['COMPONENTS']} components declared, {len(design.masters)} read")
    return design


def finish_statement(design, section, words):
    if section == "COMPONENTS":
        if len(words) < 3:
            raise InputError(f"component without a master: {' '.join(words)}")
        design.masters[unescape(words[1])] = words[2]
    elif section == "PINS":
        if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "OUTPUT":
            design.outputs.add(unescape(words[1]))
    elif section == "NETS":
        name = unescape(words[1])
        head = words[2:words.index("+")] if "+" in words else words[2:]
        index = 0
        while index < len(head):
            if head[index] == "(":
                instance, pin = head[index + 1], head[index + 2]
                if instance == "PIN":
                    design.connect(name, None, unescape(pin))
                else:
                    design.connect(name, unescape(instance), pin)
                index += 4
            else:
                index += 1
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            design.clock_nets.add(name)


# VERILOG
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_verilog(path):
    design = Design()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, a flat netlist has one")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            if statement.startswith("output"):
                declaration = statement[len("output"):]
                declaration = re.sub(r"\[[^\]]*\]", "", declaration)
                for name in declaration.split(","):
                    design.outputs.add(unescape(name.strip()))
            continue
        if statement.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: cannot read statement: {statement[:80]}")
        master, name, body = match.groups()
        name = unescape(name)
        design.masters[name] = unescape(master)
        for pin, net in CONNECTION.findall(body):
            if net and not re.match(r"^\d+'", net):
                design.connect(unescape(net), name, unescape(pin))
    if not design.masters:
        raise InputError(f"{path}: no instances")
    return design


# CLASSES
def origin(name):
    leaf = re.split(r"[./]", name)[-1]
    for prefix, label in ORIGINS:
        if leaf.startswith(prefix):
            return label
    return ""


def driven_nets(design, instance):
    return [net for pin, net in design.pins_of[instance].items() if pin in OUTPUT_PINS]


def classify(design, instance):
    master = design.masters[instance]
    if not STANDARD.search(master):
        return "macros"
    if PHYSICAL.match(master):
        return "physical"
    if TIE.match(master):
        return "ties"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if SCAN_FLOP.match(master):
        return "scan flops"
    if OTHER_FLOP.match(master):
        return "other flops"
    label = origin(instance)
    if BUFFER.match(master):
        if label == "clock tree" or any(net in design.clock_nets for net in driven_nets(design, instance)):
            return "clock tree"
        if label == "hold":
            return "hold buffers"
        if label == "span":
            return "span buffers"
        if label:
            return "repeaters and repair"
    return "logic"


def final_loads(design, instance, seen=None):
    """Loads reached through buffers and inverters, as (instance or None, pin)."""
    seen = seen if seen is not None else set()
    found = []
    for net in driven_nets(design, instance):
        for load, pin in design.nets[net]:
            if load == instance:
                continue
            if load is None:
                if pin in design.outputs:
                    found.append((None, pin))
                continue
            if pin in OUTPUT_PINS:
                continue
            if BUFFER.match(design.masters.get(load, "")) and load not in seen:
                seen.add(load)
                found.extend(final_loads(design, load, seen))
            else:
                found.append((load, pin))
    return found


def load_kind(design, load, pin):
    if load is None:
        return "scan" if pin.startswith("scan_out") else "port"
    master = design.masters.get(load, "")
    if SCAN_PINS.match(pin):
        return "scan"
    if not STANDARD.search(master):
        return "macro"
    if SCAN_FLOP.match(master) or OTHER_FLOP.match(master):
        return "flop"
    if CLOCK_GATE.match(master):
        return "clock gate"
    return "logic"


def drivers(design):
    found = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance is None and pin not in design.outputs:
                found[net] = (None, pin)
            elif instance is not None and pin in OUTPUT_PINS and STANDARD.search(design.masters.get(instance, "")):
                found[net] = (instance, pin)
        if net not in found:
            for instance, pin in connections:
                if instance is not None and not STANDARD.search(design.masters.get(instance, "")):
                    found[net] = (instance, pin)
    return found


def first_source(design, driver_of, instance):
    """The first cell or port ahead of a buffer chain."""
    for _ in range(64):
        net = design.pins_of[instance].get("A")
        if net is None or net not in driver_of:
            return "nothing"
        source, pin = driver_of[net]
        if source is None:
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        master = design.masters[source]
        if not STANDARD.search(master):
            return "macro " + re.sub(r"\[\d+\]$", "", pin)
        if not BUFFER.match(master):
            return "flop" if SCAN_FLOP.match(master) or OTHER_FLOP.match(master) else "logic"
        instance = source
    return "chain"


def split(design):
    classes = collections.Counter()
    origins = collections.Counter()
    reach = collections.Counter()
    sources = collections.Counter()
    driver_of = drivers(design)
    for instance in design.masters:
        kind = classify(design, instance)
        classes[kind] += 1
        label = origin(instance)
        if label and kind not in ("physical", "macros"):
            origins[(kind, label)] += 1
        if kind in ("hold buffers", "repeaters and repair", "span buffers"):
            kinds = {load_kind(design, load, pin) for load, pin in final_loads(design, instance)}
            reach[(kind, "scan only" if kinds == {"scan"} else "+".join(sorted(kinds)) or "nothing")] += 1
        if kind in ("hold buffers", "repeaters and repair"):
            source = first_source(design, driver_of, instance)
            if kind == "repeaters and repair" and source.startswith(("port", "macro")):
                source = source.split()[0]
            sources[(kind, source)] += 1
    return classes, origins, reach, sources


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+", help="LABEL=FILE, a DEF or a flat Verilog netlist")
    parser.add_argument("--detail", action="store_true", help="also list origins and what buffers drive")
    args = parser.parse_args()

    results = []
    for item in args.inputs:
        label, _, path = item.rpartition("=")
        label = label or Path(path).name
        try:
            design = read_def(path) if path.endswith(".def") else read_verilog(path)
        except (InputError, OSError, ValueError, IndexError) as error:
            print(f"FAIL: {error}", file=sys.stderr)
            return 1
        result = split(design)
        # Placed cells as the sign-off figure counts them: ties in, taps, fill and macros out.
        placed = sum(count for kind, count in result[0].items() if kind not in ("physical", "macros"))
        results.append((label, (*result, placed)))

    width = max(12, *(len(label) for label, _ in results))
    print(f"{'class':24}" + "".join(f" {label:>{width}}" for label, _ in results))
    for kind in CLASSES:
        print(f"{kind:24}" + "".join(f" {result[0][kind]:>{width}}" for _, result in results))
    print(f"{'placed cells':24}" + "".join(f" {result[4]:>{width}}" for _, result in results))
    print(f"{'all instances':24}" + "".join(f" {sum(result[0].values()):>{width}}" for _, result in results))

    if args.detail:
        for title, index in (("origin", 1), ("drives", 2), ("fed by", 3)):
            keys = sorted({key for _, result in results for key in result[index]})
            print()
            for key in keys:
                print(f"{title + ' ' + key[0] + ': ' + key[1]:48}"
                      + "".join(f" {result[index][key]:>{width}}" for _, result in results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
