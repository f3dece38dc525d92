#!/usr/bin/env python3
"""Hold the fixed latencies that the bench measures to the specification's limits."""

import argparse
import re
import sys
from pathlib import Path

# LIMITS
# Fixed latencies of the specification, counted from the accepting edge (load hit) and the
# gang command register (gang operation). The way select is counted in each bank, from
# the edge at which the tag macros sample a lookup's read to the edge at which the select
# register captures its result. Only the bench's runs on the RTL print it.
LIMITS = {
    "load_hit_latency_cycles": 6,
    "gang_latency_cycles": 4,
    "way_select_edges": 1,
}

DEFAULT_LOGS = Path("build/bench_sim")
FIGURE_LINE = re.compile(r"^FIGURE\s+([A-Za-z_][A-Za-z0-9_]*)\s+(-?[0-9]+(?:\.[0-9]+)?)\s*$")


def log_files(paths):
    files = []
    for path in paths:
        if path.is_dir():
            files.extend(sorted(path.glob("*.log")))
        else:
            files.append(path)
    return files


def read_figures(files):
    largest = {}
    problems = []
    for path in files:
        try:
            lines = path.read_text(errors="replace").splitlines()
        except OSError as error:
            problems.append(f"{path}: cannot be read ({error.strerror})")
            continue
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text.startswith("FIGURE"):
                continue
            match = FIGURE_LINE.match(text)
            if not match:
                problems.append(f"{path}:{number}: unparsed figure line '{text}'")
                continue
            name, value = match.group(1), float(match.group(2))
            if name not in largest or value > largest[name][0]:
                largest[name] = (value, path.name)
    return largest, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="*", type=Path,
                        help=f"bench logs or folders of them (default {DEFAULT_LOGS})")
    args = parser.parse_args()

    files = log_files(args.logs or [DEFAULT_LOGS])
    if not files:
        print(f"FAIL no bench log found in {' '.join(str(p) for p in args.logs or [DEFAULT_LOGS])}")
        return 1
    largest, problems = read_figures(files)

    failed = bool(problems)
    for problem in problems:
        print(f"FAIL {problem}")
    for name, limit in LIMITS.items():
        if name not in largest:
            print(f"FAIL {name}: no run printed it")
            failed = True
            continue
        value, source = largest[name]
        verdict = "PASS" if value <= limit else "FAIL"
        failed = failed or value > limit
        print(f"{verdict} {name}: {value:g} (limit {limit}, largest in {source})")
    print(f"latency check of {len(files)} logs: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
