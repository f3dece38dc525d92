#!/usr/bin/env python3
"""Run the stuck tag word cases of the bench with one tag macro bit held by force, on the
RTL or on the routed netlists, and judge every point of every sweep."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import NetlistError, cell_library, strip_comments  # noqa: E402

CASES = ["stuck_commit", "stuck_restore", "stuck_clear", "stuck_c_line", "stuck_two", "stuck_reset"]
UNFORCED_CASES = ["victim_gang"]
MACRO_PORTS = {"rd_out", "addr_in", "we_in", "wd_in", "clk", "ce_in"}
TAG_WIDTH = 46
RTL_BANK = "bench.dut.g_bank[{bank}].u_bank"
RTL_MACRO = RTL_BANK + ".u_tags.g_way[{way}].u_ram.u_macro"
SEQ_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# A load accepted before this offset from G reads its set before the gang operation reaches
# the state flops, while the stuck word is still in a valid way, so it must meet the word.
MUST_MEET_BEFORE = 0


# NETLIST SEARCH
def instances(text, module):
    """Instances in one module of a netlist: [(cell, name, {port: connection})]."""
    text = strip_comments(text)
    body = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise NetlistError(f"module {module} not found")
    found = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(body.group(1)):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg", "logic"):
            continue
        ports = dict(re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections))
        found.append((cell, name, ports))
    return found


def connection_width(text):
    text = text.strip()
    if text.startswith("{"):
        return len([item for item in text[1:-1].split(",") if item.strip()])
    return None


def escaped(name):
    return name + " " if name.startswith("\\") else name


def tag_macros(bank_text, bank_module, tag_width):
    """The tag macros of the bank netlist, keyed by way, found by their ports and the width of rd_out."""
    macros = {}
    for cell, name, ports in instances(bank_text, bank_module):
        if not MACRO_PORTS <= set(ports):
            continue
        if connection_width(ports["rd_out"]) != tag_width:
            continue
        way = re.search(r"g_way\[(\d+)\]", name)
        if not way:
            raise NetlistError(f"tag macro {name} does not name its way")
        macros[int(way.group(1))] = escaped(name)
    if sorted(macros) != list(range(8)):
        raise NetlistError(f"expected the tag macros of ways 0 to 7, found ways {sorted(macros)}")
    return macros


def bank_instances(top_text, top_module, bank_module):
    banks = {}
    for cell, name, ports in instances(top_text, top_module):
        if cell != bank_module:
            continue
        index = re.search(r"g_bank\[(\d+)\]", name)
        if not index:
            raise NetlistError(f"bank instance {name} does not name its index")
        banks[int(index.group(1))] = escaped(name)
    if sorted(banks) != list(range(8)):
        raise NetlistError(f"expected banks 0 to 7, found {sorted(banks)}")
    return banks


# GENERATED PART OF THE HARNESS
def write_paths(path, bank_paths, macro_paths):
    lines = []
    for bank, bank_path in sorted(bank_paths.items()):
        lines += [f"  // BANK {bank}",
                  f"  always @(negedge bench.clk) note_bank({bank}, {bank_path}.ecc_error, {bank_path}.ecc_line,",
                  f"    {bank_path}.rsp_valid, {bank_path}.rsp_src, {bank_path}.rsp_status);", ""]
    first = bank_paths[0]
    lines += ["  // Each bank's gang pins follow the command register by one edge.",
              "  always @(negedge bench.clk) begin",
              f"    if ({first}.gang_valid === 1'b1 && {first}.gang_op !== 2'd0) begin",
              "      $display(\"FAULT GANG point %0d: command register at edge %0d, op %0d ctx %0d\",",
              f"        bench.stuck_point, bench.cycle - 2, {first}.gang_op, {first}.gang_ctx);",
              "    end",
              "  end", ""]
    for (bank, way), macro in sorted(macro_paths.items()):
        tag = f"{bank}_{way}"
        lines += [
            f"  // BANK {bank} WAY {way}",
            f"  logic [45:0] read_{tag};",
            f"  logic [4:0]  addr_{tag};",
            f"  wire  [45:0] faulty_{tag} = (addr_{tag} == held_set[{bank}][{way}])",
            f"    ? ((read_{tag} & ~held_mask[{bank}][{way}]) | held_bits[{bank}][{way}]) : read_{tag};",
            "",
            f"  always @(posedge {macro}.clk) begin",
            f"    if ({macro}.ce_in) begin",
            f"      read_{tag} <= {macro}.mem[{macro}.addr_in];",
            f"      addr_{tag} <= {macro}.addr_in;",
            "    end",
            "  end",
            "",
            f"  always @(held[{bank}][{way}]) begin",
            f"    if (held[{bank}][{way}]) force {macro}.rd_out = faulty_{tag};",
            f"    else release {macro}.rd_out;",
            "  end",
            ""]
    lines += ["  function automatic logic [45:0] stored_word(int bank, int way, int set);",
              "    case (bank * 8 + way)"]
    for (bank, way), macro in sorted(macro_paths.items()):
        lines.append(f"      {bank * 8 + way}: return {macro}.mem[set];")
    lines += ["      default: return 'x;", "    endcase", "  endfunction", ""]
    Path(path).write_text("\n".join(lines))


# RESULTS
def parse_log(text):
    points = {}
    faults = {}
    gangs = {}
    for line in text.splitlines():
        match = re.match(r"^STUCK POINT (\d+) (.*): (PASS|FAIL), gang accepted (-?\d+) status (\d+), "
                         r"load accepted (-?\d+) first status (\d+) final (\d+)", line)
        if match:
            number = int(match.group(1))
            points[number] = {"what": match.group(2), "verdict": match.group(3),
                              "gang_accept": int(match.group(4)), "gang_status": int(match.group(5)),
                              "load_accept": int(match.group(6)), "first": int(match.group(7)),
                              "final": int(match.group(8))}
            continue
        match = re.match(r"^FAULT ARM point (\d+) slot (\d+) cycle (\d+): bank (\d+) way (\d+) set (\d+)", line)
        if match:
            faults.setdefault(int(match.group(1)), {})[int(match.group(2))] = {
                "bank": int(match.group(4)), "way": int(match.group(5)), "corrected": None}
            continue
        match = re.match(r"^FAULT RELEASE point (\d+) slot (\d+) cycle \d+: (\d+) corrected and (\d+) uncorrectable "
                         r"events of the word, (\d+) loads retried", line)
        if match:
            slot = faults.setdefault(int(match.group(1)), {}).setdefault(int(match.group(2)), {})
            slot["corrected"] = int(match.group(3))
            slot["uncorrectable"] = int(match.group(4))
            slot["retried"] = int(match.group(5))
            continue
        match = re.match(r"^FAULT GANG point (\d+): command register at edge (\d+)", line)
        if match:
            gangs.setdefault(int(match.group(1)), []).append(int(match.group(2)))
    return points, faults, gangs


def offset_of(what):
    match = re.search(r"offset (-?\d+)", what)
    return int(match.group(1)) if match else None


def judge(case, text, status, forced, say):
    """Per point verdicts of one run; returns (failed, rows)."""
    failed = False
    rows = []
    verdicts = [line for line in text.splitlines() if re.match(r"^BENCH (PASS|FAIL)$", line)]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        failed = True
    points, faults, gangs = parse_log(text)
    if not points:
        say(f"FAIL {case}: no point reported")
        return True, rows
    for number, point in sorted(points.items()):
        ok = point["verdict"] == "PASS"
        notes = []
        met = "-"
        if forced:
            slots = faults.get(number, {})
            if not slots or any(slot.get("corrected") is None or "way" not in slot for slot in slots.values()):
                ok = False
                notes.append("stuck word not armed and released")
            else:
                counts = [slot["corrected"] + slot["retried"] for slot in slots.values()]
                met = "/".join(f"{slot['retried']}+{slot['corrected']}" for slot in slots.values())
                offset = offset_of(point["what"])
                if offset is not None and offset < MUST_MEET_BEFORE and "reset" not in point["what"] and min(counts) == 0:
                    ok = False
                    notes.append("the load never met the stuck word")
            edges = gangs.get(number, [])
            if edges:
                notes.append(f"G - accept {edges[0] - point['gang_accept']}")
        failed |= not ok
        rows.append((case, number, point["what"], point["gang_status"], point["first"], point["final"], met,
                     "PASS" if ok else "FAIL", ", ".join(notes)))
    if forced and not any(re.search(r"[1-9]", row[6]) for row in rows):
        say(f"FAIL {case}: no point met the stuck word")
        failed = True
    return failed, rows


# RUNS
def run(sim, files, top, log, timeout):
    started = time.time()
    try:
        status = subprocess.run(shlex.split(sim) + [str(files), top, str(log)], timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = -1
    text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
    if status == -1:
        text += "\nTIMED OUT\n"
    return status, text, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="design description, for a run on the RTL")
    parser.add_argument("--netlist", nargs=2, metavar=("TOP", "BANK"), help="routed netlists of the top and the bank")
    parser.add_argument("--bench", default="tb/dingo_l1d_tb.sv")
    parser.add_argument("--harness", default="tb/fault/stuck_tag.sv")
    parser.add_argument("--models", nargs="*", default=["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_32x46.sv"])
    parser.add_argument("--cases", nargs="*", default=CASES)
    parser.add_argument("--unforced", nargs="*", default=UNFORCED_CASES, help="cases that run without the harness")
    parser.add_argument("--bit", type=int, default=45)
    parser.add_argument("--value", type=int, default=1, help="0, 1, or -1 for the inverse of the stored bit")
    parser.add_argument("--plain", action="store_true", help="also run every case without the harness")
    parser.add_argument("--expect-fail", action="store_true",
                        help="a mutated design: pass only if every run ends and some point fails")
    parser.add_argument("--trace", type=int, help="list every edge of this point (RTL only)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--sim", required=True, help="simulator command: SIM FILELIST TOP LOG")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line):
        print(line, flush=True)
        report.append(line)

    def finish(failed):
        if args.expect_fail:
            caught = failed and completed and any(row[7] == "FAIL" for row in rows)
            say(f"RESULT {'PASS' if caught else 'FAIL'} mutated design {'caught' if caught else 'not caught'} "
                f"by the stuck tag cases on the {target}")
            (out / "report.txt").write_text("\n".join(report) + "\n")
            return 0 if caught else 1
        say(f"RESULT {'FAIL' if failed else 'PASS'} stuck tag cases on the {target}")
        (out / "report.txt").write_text("\n".join(report) + "\n")
        return 1 if failed else 0

    # SOURCES
    target = "netlists" if args.netlist else "RTL"
    rows = []
    completed = False
    if bool(args.design) == bool(args.netlist):
        say("FAIL give either --design or --netlist")
        return finish(True)
    sources = []
    try:
        if args.design:
            design_path = Path(args.design)
            if not design_path.is_file():
                raise NetlistError(f"missing file: {design_path}")
            design = json.loads(design_path.read_text())
            sources = [str(design_path.resolve().parent / name) for name in design["files"]]
            cells = Path(args.flow_home) / SEQ_MODELS
            bank_paths = {bank: RTL_BANK.format(bank=bank) for bank in range(8)}
            macro_paths = {(bank, way): RTL_MACRO.format(bank=bank, way=way) for bank in range(8) for way in range(8)}
        else:
            for path in args.netlist:
                if not Path(path).is_file():
                    raise NetlistError(f"missing file: {path}")
            top_text = Path(args.netlist[0]).read_text()
            bank_text = Path(args.netlist[1]).read_text()
            sources = [str(Path(path).resolve()) for path in (args.netlist[1], args.netlist[0])]
            cells = cell_library(args.flow_home, out)
            banks = bank_instances(top_text, "dingo_l1d", "l1d_bank")
            macros = tag_macros(bank_text, "l1d_bank", TAG_WIDTH)
            bank_paths = {bank: f"bench.dut.{name}" for bank, name in banks.items()}
            macro_paths = {(bank, way): f"bench.dut.{banks[bank]}.{macros[way]}" for bank in banks for way in macros}
            say(f"tag macros found by their ports in the bank netlist: {', '.join(macros[w].strip() for w in range(8))}")
        for path in [cells, args.bench, args.harness] + args.models + sources:
            if not Path(path).is_file():
                raise NetlistError(f"missing file: {path}")
    except NetlistError as error:
        say(f"FAIL {error}")
        return finish(True)
    write_paths(out / "stuck_tag_paths.svh", bank_paths, macro_paths)

    # CASES
    failed = False
    completed = True
    runs = [(case, True) for case in args.cases] + ([(case, False) for case in args.cases] if args.plain else [])
    runs += [(case, False) for case in args.unforced]
    for case, forced in runs:
        name = case if forced or case in args.unforced else f"{case}_plain"
        files = out / f"{name}.f"
        entries = ["-v " + str(Path(cells).resolve()), f"+incdir+{out.resolve()}"]
        entries += [str(Path(path).resolve()) for path in args.models + sources + [args.bench]]
        if forced:
            entries += [str(Path(args.harness).resolve()), f"+stuck_bit={args.bit}", f"+stuck_value={args.value}"]
            if args.trace is not None:
                entries += ["+define+STUCK_TRACE", str((Path(args.harness).parent / "stuck_trace.sv").resolve()),
                            f"+trace_point={args.trace}"]
        entries.append(f"+test={case}")
        files.write_text("\n".join(entries) + "\n")
        status, text, elapsed = run(args.sim, files, "stuck_tag_fault" if forced else "dingo_l1d_tb",
                                    out / f"{name}.log", args.timeout)
        case_failed, case_rows = judge(case, text, status, forced, say)
        if "TIMED OUT" in text:
            say(f"FAIL {name}: timed out after {args.timeout} s")
        if "TIMED OUT" in text or not re.search(r"^BENCH (PASS|FAIL)$", text, re.M):
            completed = False
        if forced or case in args.unforced:
            rows += case_rows
        failed |= case_failed
        points = len(case_rows)
        missed = sum(1 for row in case_rows if row[7] != "PASS")
        say(f"{'FAIL' if case_failed else 'PASS'} {name}: {points - missed} of {points} points pass, "
            f"{elapsed:.0f} s, exit {status} (see {out / (name + '.log')})")

    # TABLE
    table = ["case            point  what                                         gang  load first  final  met   verdict  notes"]
    for row in rows:
        table.append(f"{row[0]:15} {row[1]:5}  {row[2][:44]:44} {row[3]:4}  {row[4]:10}  {row[5]:5}  {row[6]:5} "
                     f"{row[7]:8} {row[8]}")
    (out / "points.txt").write_text("\n".join(table) + "\n")
    return finish(failed)


if __name__ == "__main__":
    sys.exit(main())
