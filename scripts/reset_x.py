#!/usr/bin/env python3
"""Apply the resets from an unknown start on the four-state simulator and require every
control output to be known from the reset latency on."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, cell_library, module_ports  # noqa: E402

# Handshake and status outputs whose unknown value would be taken as an event by the
# neighbour. Scan outputs are left out, because they show the last flop of a chain, which
# may hold data without reset.
CONTROL = re.compile(r"(_valid|_ready|_req|_pready|_pslverr)$|^(busy|ecc_error|l2_chan)$")
HANDSHAKE = re.compile(r"(_valid|_ready|_pready)$")

# Inputs rest at zero, ready inputs included, so that no sink drains a register whose
# unknown value would otherwise be flushed by the first transfer.
IDLE = "'0"


class Domain:
    def __init__(self, text):
        fields = text.split(":")
        if len(fields) not in (4, 5):
            raise SystemExit(f"--domain {text}: expected CLOCK:PERIOD_NS:RESET:HOLD[:PREFIX]")
        self.clock, period, self.reset, hold = fields[:4]
        self.period = float(period)
        self.hold = int(hold)
        self.prefix = fields[4] if len(fields) == 5 else ""


def find_ports(files, top):
    for path in files:
        ports = module_ports(Path(path).read_text()).get(top)
        if ports:
            return ports
    raise NetlistError(f"module {top} not found in the sources")


def hierarchical(signal):
    """A netlist names a flattened instance with one escaped identifier (\\g_bank[0].u_bank)."""
    if signal.startswith("\\"):
        instance, port = signal.rsplit(".", 1)
        return f"{instance} .{port}"
    return signal


def write_bench(path, top, ports, domains, after, drives, checks, low_in_reset):
    names = {}

    def handle(text):
        names.setdefault(text, f"check_{len(names)}")
        return names[text]

    lines = ["`timescale 1ns/1ps", "module reset_x_tb;", ""]
    for domain in domains:
        lines.append(f"  logic {domain.clock} = 1'b0;")
        lines.append(f"  logic {domain.reset} = 1'b0;")
    lines.append("")
    lines.append("  // The clocks start out of phase, as the domains are asynchronous.")
    for number, domain in enumerate(domains):
        lines.append(f"  initial begin #({0.3 + 0.7 * number:.3f}); "
                     f"forever #({domain.period / 2:.4f}) {domain.clock} = ~{domain.clock}; end")
    lines += ["", f"  {top} dut ("]
    connections = []
    clocks = {domain.clock for domain in domains} | {domain.reset for domain in domains}
    for port, (direction, _) in ports.items():
        if port in clocks:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({drives.get(port, IDLE)})")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    # Counters of every checked output
    for signal, domain, handshake, latency in checks:
        name = handle(signal)
        lines.append(f"  int {name}_samples = 0, {name}_unknown = 0, {name}_first = -1, "
                     f"{name}_high = 0, {name}_start = 0;")
    lines.append("")

    for domain in domains:
        edges = domain.hold + after[domain.clock]
        lines += [
            f"  task automatic run_{domain.clock}();",
            f"    for (int edge_count = 1; edge_count <= {edges}; edge_count++) begin",
            f"      @(posedge {domain.clock});",
            f"      @(negedge {domain.clock});",
            f"      if (edge_count == {domain.hold}) {domain.reset} = 1'b1;",
        ]
        for signal, check_domain, handshake, latency in checks:
            if check_domain is not domain:
                continue
            name = handle(signal)
            reference = hierarchical(signal)
            lines += [
                f"      if (edge_count == 1 && $isunknown(dut.{reference})) {name}_start = 1;",
                f"      if (edge_count > {latency}) begin",
                f"        {name}_samples++;",
                f"        if ($isunknown(dut.{reference})) begin",
                f"          {name}_unknown++;",
                f"          if ({name}_first < 0) {name}_first = edge_count;",
                "        end",
            ]
            if handshake and low_in_reset:
                lines.append(f"        if (edge_count < {domain.hold + latency} && dut.{reference} !== '0) "
                             f"{name}_high++;")
            lines.append("      end")
        lines += ["    end", "  endtask", ""]

    lines += ["  initial begin", "    fork"]
    for domain in domains:
        lines.append(f"      run_{domain.clock}();")
    lines += ["    join"]
    for signal, domain, handshake, latency in checks:
        name = handle(signal)
        lines.append(f"    $display(\"RESET_X %s %s %0d %0d %0d %0d %0d %0d\", \"{signal}\", \"{domain.clock}\", "
                     f"{latency + 1}, {name}_samples, {name}_unknown, {name}_first, {name}_high, {name}_start);")
    lines += ["    $display(\"RESET_X DONE\");", "    $finish;", "  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design description with the file list and top")
    parser.add_argument("--files", nargs="*", default=[], help="sources, when no design description is given")
    parser.add_argument("--top")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK:PERIOD_NS:RESET:HOLD[:PREFIX]",
                        help="a clock, its active-low reset held for HOLD edges, and the prefix of its outputs")
    parser.add_argument("--latency", type=int, default=2, help="edges from a reset input to the domain's logic")
    parser.add_argument("--after", type=int, default=200, help="core cycles checked after the last release")
    parser.add_argument("--inner", action="append", default=[], metavar="MODULE:PATH",
                        help="an instance whose own control outputs are checked on the first domain")
    parser.add_argument("--low-in-reset", action="store_true",
                        help="also require every valid and ready output to be low while its domain is in reset")
    parser.add_argument("--inner-latency", type=int,
                        help="edges from the reset input to the logic of the inner instances (default --latency)")
    parser.add_argument("--drive", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sim", required=True, help="simulator command: SIM FILELIST TOP LOG")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report_lines = []

    def say(line):
        print(line)
        report_lines.append(line)

    def finish(failed, what):
        say(f"RESULT {'FAIL' if failed else 'PASS'} reset from unknown of {what}")
        (out / "report.txt").write_text("\n".join(report_lines) + "\n")
        return 1 if failed else 0

    # SOURCES
    files = list(args.files)
    top = args.top
    root = Path.cwd()
    if args.design:
        design_path = Path(args.design)
        if not design_path.is_file():
            say(f"FAIL missing file: {design_path}")
            return finish(True, top or "design")
        design = json.loads(design_path.read_text())
        root = design_path.resolve().parent
        files = [str(root / name) for name in design["files"]] + files
        top = top or design["top"]
    if not top or not files:
        say("FAIL no sources or no top given")
        return finish(True, top or "design")
    for path in files + args.models:
        if not Path(path).is_file():
            say(f"FAIL missing file: {path}")
            return finish(True, top)

    say(f"top {top}: {len(files)} sources{', from ' + args.design if args.design else ''}, "
        f"{len(args.models)} macro models")
    domains = [Domain(text) for text in args.domain]
    try:
        library = cell_library(args.flow_home, out)
        ports = find_ports(files, top)
        checks = []
        for port, (direction, _) in ports.items():
            if direction != "output" or not CONTROL.search(port):
                continue
            owner = next((domain for domain in domains if domain.prefix and port.startswith(domain.prefix)),
                         next(domain for domain in domains if not domain.prefix))
            checks.append((port, owner, bool(HANDSHAKE.search(port)), args.latency))
        inner_latency = args.latency if args.inner_latency is None else args.inner_latency
        for entry in args.inner:
            module, path = entry.split(":", 1)
            for port, (direction, _) in find_ports(files, module).items():
                if direction == "output" and CONTROL.search(port):
                    checks.append((f"{path}.{port}", domains[0], False, inner_latency))
    except NetlistError as error:
        say(f"FAIL {error}")
        return finish(True, top)
    if not checks:
        say(f"FAIL {top} has no control outputs to check")
        return finish(True, top)

    drives = dict(entry.split("=", 1) for entry in args.drive)
    slowest = max(domain.period for domain in domains)
    core = min(domain.period for domain in domains)
    after = {domain.clock: max(int(args.after * core / domain.period), 8) for domain in domains}
    # Every domain runs until the last release has been followed for the same time.
    end_ns = max((domain.hold + after[domain.clock]) * domain.period for domain in domains)
    for domain in domains:
        after[domain.clock] = max(after[domain.clock], int(end_ns / domain.period) - domain.hold)

    bench = out / "reset_x_tb.sv"
    write_bench(bench, top, ports, domains, after, drives, checks, args.low_in_reset)
    filelist = out / "files.f"
    filelist.write_text("\n".join(["-v " + str(library.resolve())]
                                  + [str(Path(path).resolve()) for path in args.models + files]
                                  + [str(bench.resolve())]) + "\n")
    log = out / "sim.log"
    started = time.time()
    status = subprocess.run(shlex.split(args.sim) + [str(filelist), "reset_x_tb", str(log)]).returncode
    elapsed = time.time() - started
    text = log.read_text(errors="replace") if log.exists() else ""
    if status != 0 or "RESET_X DONE" not in text:
        say(f"FAIL simulation did not finish (exit {status}, see {log})")
        return finish(True, top)
    for domain in domains:
        say(f"domain {domain.clock}: period {domain.period} ns, {domain.reset} low for {domain.hold} edges, "
            f"checked to edge {domain.hold + after[domain.clock]}")
    say(f"simulation: {end_ns:.0f} ns in {elapsed:.1f} s")

    # RESULTS
    failed = False
    unknown_at_start = 0
    say("output                                  clock      from edge  samples  unknown  first  not low in reset  result")
    for line in text.splitlines():
        match = re.match(r"^RESET_X (\S+) (\S+) (\d+) (\d+) (\d+) (-?\d+) (\d+) (\d+)$", line.strip())
        if not match:
            continue
        signal, clock, begin, samples, unknown, first, high, start = match.groups()
        samples, unknown, high = int(samples), int(unknown), int(high)
        unknown_at_start += int(start)
        ok = samples > 0 and unknown == 0 and high == 0
        failed |= not ok
        say(f"{signal:38}  {clock:9}  {begin:>9}  {samples:7d}  {unknown:7d}  {first if int(first) >= 0 else '-':>5}  "
            f"{high:16d}  {'PASS' if ok else 'FAIL'}")
    reported = sum(1 for line in text.splitlines() if line.startswith("RESET_X ") and "DONE" not in line)
    if reported != len(checks):
        say(f"FAIL {reported} results for {len(checks)} checked outputs")
        failed = True
    say(f"{unknown_at_start} of {len(checks)} checked outputs were unknown at the first edge")
    return finish(failed, top)


if __name__ == "__main__":
    sys.exit(main())
