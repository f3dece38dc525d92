#!/usr/bin/env python3

import argparse
import os
import re
import sys
from fractions import Fraction
from pathlib import Path

# TARGETS
LIMIT = Fraction(28, 100)
BANK_MASTER = "l1d_bank"
MACROS = ("l1d_bank", "fakeram7_64x256", "fakeram_32x46")
SLVT = re.compile(r"_SL$")
THRESHOLDS = (("SLVT", SLVT), ("RVT", re.compile(r"_R$")), ("LVT", re.compile(r"_L$")), ("SRAM", re.compile(r"_SRAM$")))

# Fill, decap, tap and end cells carry no logic, so they are left out of the count
PHYSICAL_CLASSES = {"SPACER": "fill and decap", "WELLTAP": "tap", "ENDCAP": "end cap", "ANTENNACELL": "antenna"}
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "assign",
                    "parameter", "localparam", "defparam", "genvar", "integer", "real", "time", "specify"}
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\"[^\"]*\"|\d[\w.']*|\S")


class Failure(Exception):
    pass


# READERS
def read_cell_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                classes[name] = ""
            elif name and words[0] == "CLASS" and not classes[name]:
                classes[name] = " ".join(words[1:])
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return classes


def read_def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    return [master for _, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in VERILOG_TOKEN.finditer(text)]


def read_verilog_modules(path):
    """Each module and the masters of the instances in it, in netlist order."""
    tokens = verilog_tokens(Path(path).read_text())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1].lstrip("\\")
        masters = modules.setdefault(name, [])
        position = skip_statement(tokens, position)
        while position < len(tokens) and tokens[position] != "endmodule":
            word = tokens[position]
            if word in VERILOG_KEYWORDS or not re.match(r"[A-Za-z_\\]", word):
                position = skip_statement(tokens, position)
                continue
            position, count = instance_statement(tokens, position)
            masters.extend([word.lstrip("\\")] * count)
        position += 1
    return modules


def skip_statement(tokens, position):
    while position < len(tokens) and tokens[position] != ";":
        position += 1
    return position + 1


def instance_statement(tokens, position):
    """Skip one instance statement and count the instances that it names."""
    position += 1
    depth = 0
    count = 0
    named = False
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif depth == 0 and token == ";":
            break
        elif depth == 0 and token == ",":
            named = False
        elif depth == 0 and not named and re.match(r"[A-Za-z_\\]", token):
            named = True
            count += 1
        position += 1
    return position + 1, count


def flatten(modules, macros):
    """Master names of the leaf instances under the top module, which no other module instantiates."""
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used and (modules[name] or name not in macros)]
    if len(tops) != 1:
        raise Failure(f"expected exactly one top module, found {tops or 'none'}")
    leaves = []

    def expand(name, trail):
        for master in modules[name]:
            if master in modules and master not in macros:
                if master in trail:
                    raise Failure(f"module {master} instantiates itself")
                expand(master, trail | {master})
            else:
                leaves.append(master)

    expand(tops[0], {tops[0]})
    return tops[0], leaves


def read_masters(path, macros):
    if not Path(path).is_file():
        raise Failure(f"{path} does not exist")
    if str(path).endswith(".def"):
        return read_def_masters(path)
    _, leaves = flatten(read_verilog_modules(path), macros)
    return leaves


# COUNTING
def count_level(masters, classes, macros):
    counts = {"cells": 0, "slvt": 0, "banks": 0, "macros": 0, "unknown": set(), "left_out": {},
              "thresholds": dict.fromkeys([name for name, _ in THRESHOLDS] + ["other"], 0)}
    for master in masters:
        if master in macros:
            counts["macros"] += 1
            counts["banks"] += master == BANK_MASTER
            continue
        if master not in classes:
            counts["unknown"].add(master)
            continue
        physical = [word for word in classes[master].split() if word in PHYSICAL_CLASSES]
        if physical:
            label = PHYSICAL_CLASSES[physical[0]]
            counts["left_out"][label] = counts["left_out"].get(label, 0) + 1
            continue
        counts["cells"] += 1
        counts["slvt"] += bool(SLVT.search(master))
        threshold = next((name for name, pattern in THRESHOLDS if pattern.search(master)), "other")
        counts["thresholds"][threshold] += 1
    return counts


def share_text(slvt, cells, where=""):
    return f"{100 * slvt / cells:.2f}% SLVT ({slvt} of {cells} cells{where}), limit {float(100 * LIMIT):.1f}%"


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, status, name, detail):
        print(f"{status} {name}: {detail}")
        if status == "FAIL":
            self.failed += 1

    def check(self, ok, name, detail):
        self.line("PASS" if ok else "FAIL", name, detail)


def judge_level(report, name, path, classes, macros):
    try:
        counts = count_level(read_masters(path, macros), classes, macros)
    except (Failure, OSError, UnicodeDecodeError) as error:
        report.line("FAIL", name, str(error))
        return None
    left_out = ", ".join(f"{number} {label}" for label, number in sorted(counts["left_out"].items()))
    thresholds = ", ".join(f"{number} {label}" for label, number in counts["thresholds"].items() if number)
    report.line("INFO", name, f"{path}: {thresholds or 'no cells'}; left out {left_out or 'no physical cells'} "
                f"and {counts['macros']} macros")
    if counts["unknown"]:
        unknown = sorted(counts["unknown"])
        report.line("FAIL", name, f"{len(unknown)} masters are neither kit cells nor known macros: {unknown[:5]}")
        return None
    if counts["cells"] == 0:
        report.line("FAIL", name, "no standard cells counted")
        return None
    report.check(Fraction(counts["slvt"], counts["cells"]) <= LIMIT, name, share_text(counts["slvt"], counts["cells"]))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the bank, the top and the whole cache to its limit.")
    parser.add_argument("--bank", required=True, help="netlist (.v) or DEF (.def) of l1d_bank")
    parser.add_argument("--top", required=True, help="netlist (.v) or DEF (.def) of dingo_l1d")
    parser.add_argument("--cells", action="append", help="standard-cell LEF; default: the platform's")
    parser.add_argument("--macro", action="append", help=f"known macro; default: {' '.join(MACROS)}")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    args = parser.parse_args()

    cell_lefs = args.cells or sorted((args.platform / "lef").glob("asap7sc7p5t_*.lef"))
    macros = set(args.macro or MACROS)
    report = Report()
    missing = [str(path) for path in cell_lefs if not Path(path).is_file()]
    classes = read_cell_classes(path for path in cell_lefs if Path(path).is_file())
    report.check(bool(classes) and not missing, "kit",
                 f"{len(classes)} cells in {len(cell_lefs) - len(missing)} LEF files" + (f", missing {missing}" if missing else ""))

    bank = judge_level(report, BANK_MASTER, args.bank, classes, macros)
    top = judge_level(report, "dingo_l1d", args.top, classes, macros)

    # Each bank instance in the top stands for one copy of the bank's own cells
    if bank and top and top["banks"] == 0:
        report.line("FAIL", "cache", f"the top has no instance of {BANK_MASTER}")
    elif bank and top:
        cells = top["cells"] + top["banks"] * bank["cells"]
        slvt = top["slvt"] + top["banks"] * bank["slvt"]
        report.check(Fraction(slvt, cells) <= LIMIT, "cache",
                     share_text(slvt, cells, f" in the top and {top['banks']} banks"))
    else:
        report.line("FAIL", "cache", "a level could not be counted")

    print(f"{'FAIL' if report.failed else 'PASS'} slvt: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
