#!/usr/bin/env python3

import argparse
import json
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# TARGETS
LEVELS = (
    ("bank", "l1d_bank", Decimal("1.0")),
    ("top", "dingo_l1d", Decimal("2.0")),
)
TOTAL = Decimal("3.0")
RAILS = ("VDD", "VSS")

DROP_ITEM = re.compile(r"^drop/(\S+)$")
PERCENT = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class Failure(Exception):
    pass


# READERS
def read_drops(path, design):
    """The drop of each rail as a share of its supply, or None with the reason that it has no figure."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path} cannot be read ({error})")
    if not isinstance(report, dict):
        raise Failure(f"{path} is not a sign-off report")
    if report.get("top") != design:
        raise Failure(f"{path} reports on {report.get('top')!r}, not {design}")
    if report.get("early"):
        raise Failure(f"{path} is from an early run, which measures no IR drop")
    if "ir" in report.get("not_run", []):
        raise Failure(f"{path} did not run the ir check")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Failure(f"{path} holds no ir check")

    drops = {}
    for item in check.get("items", []):
        match = DROP_ITEM.match(str(item.get("name", "")))
        if not match:
            continue
        text = str(item.get("text", ""))
        number = PERCENT.match(text)
        if item.get("status") == "error" or not number:
            drops[match.group(1)] = (None, text or "no text")
            continue
        try:
            drops[match.group(1)] = (Decimal(number.group(1)), text)
        except InvalidOperation:
            drops[match.group(1)] = (None, text)
    return drops, report.get("verdict", "unknown")


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, status, name, detail):
        print(f"{status} {name}: {detail}")
        if status == "FAIL":
            self.failed += 1


# SPLIT
def judge_rail(report, rail, drops):
    parts = []
    problems = []
    total = Decimal(0)
    for level, design, limit in LEVELS:
        value, text = drops[level].get(rail, (None, "the rail is not in the report"))
        if value is None:
            problems.append(f"no figure in the {level}'s report ({text})")
            continue
        total += value
        parts.append(f"{value}% in the {level} (limit {limit}%)")
        if value > limit:
            problems.append(f"the {level}'s drop is over its {limit}%")
    if len(parts) == len(LEVELS):
        parts.append(f"{total}% together (limit {TOTAL}%)")
        if total > TOTAL:
            problems.append(f"the levels together are over {TOTAL}%")
    report.line("FAIL" if problems else "PASS", rail, ", ".join(parts + problems))


def main():
    parser = argparse.ArgumentParser(description="Add up the static IR drop of the bank and the top on each rail.")
    parser.add_argument("--bank", default=ROOT / "build/signoff/l1d_bank/report.json", help="sign-off report of l1d_bank")
    parser.add_argument("--top", default=ROOT / "build/signoff/dingo_l1d/report.json", help="sign-off report of dingo_l1d")
    parser.add_argument("--rail", action="append", help=f"supply net to judge; default: {' '.join(RAILS)}")
    args = parser.parse_args()

    report = Report()
    drops = {}
    for level, design, _ in LEVELS:
        path = getattr(args, level)
        try:
            drops[level], verdict = read_drops(path, design)
        except Failure as error:
            report.line("FAIL", level, str(error))
            continue
        report.line("INFO", level, f"{path}: sign-off verdict {verdict}, drops on {', '.join(sorted(drops[level])) or 'no rail'}")

    if len(drops) == len(LEVELS):
        # A rail that only one level analysed must still be found in the other
        rails = list(args.rail or RAILS)
        rails += sorted(set().union(*drops.values()) - set(rails))
        for rail in rails:
            judge_rail(report, rail, drops)

    print(f"{'FAIL' if report.failed else 'PASS'} ir split: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
