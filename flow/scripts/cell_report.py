#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit and threshold voltage."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
THRESHOLDS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def threshold(master):
    for suffix, name in THRESHOLDS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return "macro"


def unit(instance):
    name = instance.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--estimate", type=int, default=0)
    parser.add_argument("--slvt-limit", type=float, default=28.0)
    parser.add_argument("--skip", default="TAPCELL|FILLER|DECAP", help="masters left out of the count")
    args = parser.parse_args()

    skip = re.compile(args.skip)
    by_unit = collections.Counter()
    by_vt = collections.Counter()
    flops = 0
    macros = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, instance = match.groups()
            if skip.search(master):
                continue
            vt = threshold(master)
            if vt == "macro":
                macros += 1
                continue
            by_unit[unit(instance)] += 1
            by_vt[vt] += 1
            if master.startswith(("DFF", "SDF")):
                flops += 1

    total = sum(by_vt.values())
    print(f"{'unit':32} {'cells':>8} {'share':>7}")
    for name, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{name:32} {count:8d} {100.0 * count / total:6.1f}%")
    print(f"{'total':32} {total:8d}")
    print(f"flops {flops}, macros {macros}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:5} {by_vt[vt]:8d} {100.0 * by_vt[vt] / total:6.1f}%")
    if args.estimate:
        print(f"estimate {args.estimate}, ratio {total / args.estimate:.2f}")

    slvt_share = 100.0 * by_vt["SLVT"] / total if total else 0.0
    if slvt_share > args.slvt_limit:
        print(f"FAIL: SLVT is {slvt_share:.1f}% of cells, above {args.slvt_limit}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
