#!/usr/bin/env python3
"""Shift patterns through every scan chain of a gate-level netlist on the simulator."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

STDCELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ("R", "L", "SL")

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
ESCAPED_PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


# CELL MODELS
def cell_library(flow_home, out_dir):
    """Write the kit's cell models once for each threshold voltage.

    The kit ships RVT models alone. The LVT and SLVT cells behave alike, so their models are
    the RVT text under the other names. The sequential primitives are guarded by the
    models' own ifdefs, so one file can hold all three copies.
    """
    source_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    target = Path(out_dir) / "asap7_cells.v"
    texts = []
    for name in STDCELL_FILES:
        path = source_dir / name
        if not path.is_file():
            raise NetlistError(f"cell models not found: {path}")
        texts.append(path.read_text())
    body = []
    for threshold in THRESHOLDS:
        for text in texts:
            body.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
    content = "\n".join(body)
    if not target.is_file() or target.read_text() != content:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(content)
    return target


# PORTS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"(^|\s)//[^\n]*", r"\1", text)


def parse_range(text):
    match = re.search(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", text or "")
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def module_ports(text):
    """Ports of every module in a source text: {module: {port: (direction, range_text)}}.

    Both ANSI headers and separate declarations are read. A range that is not a pair of
    numbers is kept as text.
    """
    text = strip_comments(text)
    modules = {}
    for match in re.finditer(r"\b(module|macromodule)\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(2).lstrip("\\")
        body = match.group(3)
        ports = {}
        header_end = re.search(r"\)\s*;", body)
        header = body[: header_end.end()] if header_end else ""
        if re.search(r"\b(input|output|inout)\b", header):
            direction = None
            kind = ""
            inner = re.sub(r"#\s*\(.*?\)\s*\(", "(", header, count=1, flags=re.S)
            inner = inner[inner.find("(") + 1: inner.rfind(")")]
            for item in split_top_level(inner):
                item = item.strip()
                found = re.match(r"^(input|output|inout)\b(.*)$", item, re.S)
                if found:
                    direction = found.group(1)
                    item = found.group(2).strip()
                    kind = ""
                name_match = re.search(r"(\\\S+|\w+)\s*(\[[^\]]*\]\s*)*$", item)
                if direction and name_match:
                    port = name_match.group(1).lstrip("\\")
                    ranges = re.findall(r"\[[^\]]*\]", item[: name_match.start()])
                    range_text = ranges[-1] if ranges else kind
                    kind = range_text
                    ports[port] = (direction, range_text)
        else:
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                direction = declaration.group(1)
                names = declaration.group(2)
                ranges = re.findall(r"\[[^\]]*\]", names)
                range_text = ranges[0] if ranges else ""
                names = re.sub(r"\[[^\]]*\]", " ", names)
                names = re.sub(r"\b(wire|reg|logic|signed|tri)\b", " ", names)
                for port in re.split(r"[,\s]+", names.strip()):
                    if port:
                        ports[port.lstrip("\\")] = (direction, range_text)
        modules[name] = ports
    return modules


def split_top_level(text):
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return items


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens_of(text):
    for match in TOKEN.finditer(strip_comments(text)):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped, True)
        elif word is not None:
            yield ("id", word, False)
        elif number is not None:
            yield ("num", number, False)
        else:
            yield ("sym", symbol, False)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port: (direction, (msb, lsb) or None)
        self.ranges = {}      # wire or port: (msb, lsb)
        self.instances = []   # (cell, name, {pin: [bit, ...]})
        self.assigns = []     # (target bits, source bits)

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def bit_name(name, escaped):
    if escaped and not ESCAPED_PLAIN.match(name):
        return "\\" + name
    return name


def parse_netlist(paths):
    modules = {}
    for path in paths:
        stream = list(tokens_of(Path(path).read_text()))
        position = 0

        def peek(offset=0):
            index = position + offset
            return stream[index] if index < len(stream) else ("eof", "", False)

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token[1] != expected:
                raise NetlistError(f"{path}: expected '{expected}', found '{token[1]}'")
            position += 1
            return token

        def expression(module):
            token = take()
            if token[1] == "{":
                bits = []
                while True:
                    bits += expression(module)
                    if take()[1] == "}":
                        return bits
            if token[0] == "num":
                width = re.match(r"^(\d*)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)$", token[1])
                if width:
                    size = int(width.group(1) or 32)
                    value = int(width.group(3).replace("_", "").replace("x", "0").replace("X", "0")
                                .replace("z", "0").replace("Z", "0"),
                                {"b": 2, "h": 16, "o": 8, "d": 10}[width.group(2).lower()])
                    return [f"1'b{(value >> index) & 1}" for index in reversed(range(size))]
                return [f"1'b{int(token[1]) & 1}"]
            if token[1] == ")":
                nonlocal position
                position -= 1
                return []
            name = bit_name(token[1], token[2])
            if peek()[1] == "[":
                take("[")
                first = int(take()[1])
                if peek()[1] == ":":
                    take(":")
                    second = int(take()[1])
                    take("]")
                    step = -1 if first >= second else 1
                    return [f"{name}[{index}]" for index in range(first, second + step, step)]
                take("]")
                return [f"{name}[{first}]"]
            return module.bits(name)

        def declaration_range():
            if peek()[1] != "[":
                return None
            take("[")
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
            return (msb, lsb)

        module = None
        while peek()[0] != "eof":
            token = take()
            word = token[1]
            if module is None:
                if word == "module":
                    module = Module(take()[1])
                    while take()[1] != ";":
                        pass
                continue
            if word == "endmodule":
                modules[module.name] = module
                module = None
            elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = declaration_range()
                while True:
                    name_token = take()
                    name = bit_name(name_token[1], name_token[2])
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.ports[name] = (word, span)
                    if take()[1] == ";":
                        break
            elif word == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                module.assigns.append((target, source))
            elif token[0] == "id":
                cell = word
                if peek()[1] == "#":
                    depth = 0
                    take("#")
                    while True:
                        symbol = take()[1]
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name_token = take()
                instance = bit_name(name_token[1], name_token[2])
                take("(")
                pins = {}
                while peek()[1] != ")":
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
            elif word == ";":
                continue
            else:
                raise NetlistError(f"{path}: unexpected '{word}' in module {module.name}")
    return modules


# CONNECTIVITY
class Connectivity:
    """Drivers and loads of every bit of one module."""

    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.loads = {}
        for port, (direction, span) in module.ports.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", port, bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", port, bit))
        for cell, name, pins in module.instances:
            cell_ports = directions.get(cell)
            if cell_ports is None:
                raise NetlistError(f"no model for cell {cell} (instance {name})")
            for pin, bits in pins.items():
                if pin not in cell_ports:
                    raise NetlistError(f"cell {cell} has no pin {pin} (instance {name})")
                direction, width = cell_ports[pin]
                count = len(bits)
                for offset, bit in enumerate(bits):
                    index = count - 1 - offset
                    pin_bit = pin if width is None and count == 1 else f"{pin}[{index}]"
                    entry = (cell, name, pin_bit)
                    if direction == "output":
                        self.drivers.setdefault(bit, []).append(entry)
                    else:
                        self.loads.setdefault(bit, []).append(entry)
        for target, source in module.assigns:
            for to_bit, from_bit in zip(target, source):
                self.drivers.setdefault(to_bit, []).append(("assign", from_bit, to_bit))
                self.loads.setdefault(from_bit, []).append(("assign", to_bit, from_bit))
        self.pins = {}
        for cell, name, pins in module.instances:
            self.pins[name] = (cell, pins)

    def pin_bit(self, instance, pin):
        cell, pins = self.pins[instance]
        base, index = pin, None
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match:
            base, index = match.group(1), int(match.group(2))
        bits = pins.get(base)
        if not bits:
            return None
        if index is None:
            return bits[0]
        return bits[len(bits) - 1 - index]


def cell_directions(texts):
    directions = {}
    for text in texts:
        for module, ports in module_ports(text).items():
            directions[module] = {port: (direction, parse_range(span) if span else None)
                                  for port, (direction, span) in ports.items()}
    return directions


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.segments = []    # ("flops", count) or ("block", instance, chain, length)
        self.error = None

    @property
    def parity(self):
        return self.inversions % 2

    def add_flop(self):
        if self.segments and self.segments[-1][0] == "flops":
            self.segments[-1] = ("flops", self.segments[-1][1] + 1)
        else:
            self.segments.append(("flops", 1))
        self.flops += 1

    def describe(self):
        parts = []
        for segment in self.segments:
            if segment[0] == "flops":
                parts.append(f"{segment[1]} flops")
            else:
                parts.append(f"{segment[1]} chain {segment[2]} ({segment[3]})")
        return " + ".join(parts) if parts else "no flops"


def trace_chains(modules, top, chain_count, directions, block_chains=None):
    """Follow each chain from scan_in[k] to scan_out[k] through buffers, inverters,
    scan flops (SI to QN) and blocks, whose own chains are traced beforehand."""
    module = modules[top]
    wiring = Connectivity(module, directions)
    block_chains = block_chains or {}
    chains = []
    on_chain = set()
    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        start = f"scan_in[{index}]"
        if start not in wiring.drivers:
            chain.error = f"port {start} is missing"
            continue
        net = start
        seen = set()
        while True:
            sinks, problem = scan_sinks(wiring, net, directions)
            if problem:
                chain.error = problem
                break
            if not sinks:
                chain.error = f"chain broken: net {net} reaches no scan input or scan output"
                break
            if len(sinks) > 1:
                names = ", ".join(f"{sink[1]}/{sink[2]}" for sink in sinks[:4])
                chain.error = f"chain forks at net {net}: {names}"
                break
            kind, name, pin, parity = sinks[0]
            chain.inversions += parity
            if kind == "port":
                if name != "scan_out" or pin != f"scan_out[{index}]":
                    chain.error = f"chain ends at port {pin}, expected scan_out[{index}]"
                break
            if (name, pin) in seen:
                chain.error = f"chain loops at {name}/{pin}"
                break
            seen.add((name, pin))
            cell = wiring.pins[name][0]
            if SCAN_FLOP.match(cell):
                chain.add_flop()
                on_chain.add(name)
                output = "QN" if "QN" in directions[cell] else "Q"
                chain.inversions += output == "QN"
                next_net = wiring.pin_bit(name, output)
            else:
                block_index = int(re.match(r"^scan_in\[(\d+)\]$", pin).group(1))
                if cell not in block_chains or block_index >= len(block_chains[cell]):
                    chain.error = f"{name}: no traced chain {block_index} of block {cell}"
                    break
                inner = block_chains[cell][block_index]
                if inner.error:
                    chain.error = f"{name}: chain {block_index} of {cell} is broken ({inner.error})"
                    break
                chain.segments.append(("block", name, block_index, inner.flops))
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                next_net = wiring.pin_bit(name, f"scan_out[{block_index}]")
            if next_net is None or next_net.startswith("1'b"):
                chain.error = f"output of {name} is unconnected or tied"
                break
            net = next_net
    scan_flops = {name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)}
    return chains, sorted(scan_flops - on_chain), len(scan_flops)


def scan_sinks(wiring, net, directions):
    """Scan inputs reached from a net through buffers and inverters, with their parity."""
    sinks = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        bit, parity = pending.pop()
        if bit in visited:
            continue
        visited.add(bit)
        drivers = wiring.drivers.get(bit, [])
        if len(drivers) > 1:
            names = ", ".join(f"{driver[1]}/{driver[2]}" for driver in drivers[:4])
            return [], f"net {bit} on the chain has {len(drivers)} drivers: {names}"
        for load in wiring.loads.get(bit, []):
            kind, name, pin = load
            if kind == "port":
                if pin.startswith("scan_out["):
                    sinks.append(("port", "scan_out", pin, parity))
                continue
            if kind == "assign":
                pending.append((name, parity))
                continue
            cell = kind
            if BUFFER.match(cell) or INVERTER.match(cell):
                output = wiring.pin_bit(name, "Y")
                if output is not None:
                    pending.append((output, parity + bool(INVERTER.match(cell))))
            elif SCAN_FLOP.match(cell):
                if pin == "SI":
                    sinks.append(("cell", name, pin, parity))
            elif re.match(r"^scan_in\[\d+\]$", pin):
                sinks.append(("cell", name, pin, parity))
    return sinks, None


# PATTERNS
def patterns(chains, cycles, seed):
    """One bit stream per chain: alternating bits, a walking one and a walking zero, then
    random bits from a seeded generator."""
    streams = []
    for chain in chains:
        generator = random.Random(seed * 1000 + chain.index)
        head = [index % 2 for index in range(32)]
        head += [1 if index == 0 else 0 for index in range(32)]
        head += [0 if index == 0 else 1 for index in range(32)]
        head += [1, 1, 0, 0] * 8
        stream = head[:cycles] + [generator.getrandbits(1) for _ in range(max(0, cycles - len(head)))]
        streams.append(stream)
    return streams


# BENCH
def write_bench(path, top, ports, chain_count, cycles, period_ns, stimulus, response):
    clocks = [port for port in ports if port in ("clk", "apb_pclk")]
    resets = [port for port in ports if port in ("rst_n", "apb_presetn")]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam real HALF = {period_ns / 2:.3f};",
        "",
        "  logic shift_clock = 1'b1;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] stimulus [CYCLES];",
        "  integer response;",
        "",
        "  always #(HALF) shift_clock = ~shift_clock;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port, (direction, span) in ports.items():
        if port in clocks:
            connections.append(f"    .{port}(shift_clock)")
        elif port in resets:
            connections.append(f"    .{port}(1'b1)")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // The clock starts high, so the first shift edge comes after the first input.",
        "  // Inputs change and outputs are sampled half a period away from the shift edge.",
        "  initial begin",
        f"    $readmemb(\"{stimulus}\", stimulus);",
        f"    response = $fopen(\"{response}\", \"w\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clock);",
        "      $fdisplay(response, \"%b\", scan_out);",
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $fclose(response);",
        "    $display(\"SCAN_SHIFT DONE %0d cycles\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# COMPARE
def measured_lag(stream, outputs, parity_hint):
    """Smallest lag at which the output repeats the input, inverted or not, to the end."""
    cycles = len(stream)
    for lag in range(0, cycles - 16):
        first = outputs[lag]
        if first not in "01":
            continue
        parity = int(first) ^ stream[0]
        if all(outputs[cycle] in "01" and int(outputs[cycle]) == stream[cycle - lag] ^ parity
               for cycle in range(lag, cycles)):
            return lag, parity
    return None, parity_hint


def compare(chain, stream, outputs):
    expected_lag = chain.flops
    mismatches = []
    unknown = 0
    for cycle in range(expected_lag, len(stream)):
        got = outputs[cycle]
        want = str(stream[cycle - expected_lag] ^ chain.parity)
        if got not in "01":
            unknown += 1
        if got != want:
            mismatches.append((cycle, want, got))
    first_known = next((cycle for cycle, value in enumerate(outputs) if value in "01"), None)
    lag, parity = measured_lag(stream, outputs, chain.parity)
    return mismatches, unknown, first_known, lag, parity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="netlist of the level, then the netlists of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE=N",
                        help="a block module of the netlists and its chain count")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sim", required=True, help="simulator command: SIM FILELIST TOP LOG")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report_lines = []

    def say(line):
        print(line)
        report_lines.append(line)

    def finish(failed):
        say(f"RESULT {'FAIL' if failed else 'PASS'} scan shift of {args.top}")
        (out / "report.txt").write_text("\n".join(report_lines) + "\n")
        return 1 if failed else 0

    for path in args.netlist + args.models:
        if not Path(path).is_file():
            say(f"FAIL missing file: {path}")
            return finish(True)

    # NETLIST AND CHAINS
    say(f"netlists: {' '.join(args.netlist)}")
    started = time.time()
    try:
        library = cell_library(args.flow_home, out)
        directions = cell_directions([library.read_text()] + [Path(path).read_text() for path in args.models])
        modules = parse_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is not in the netlists")
        for name, module in modules.items():
            directions[name] = {port: (direction, span) for port, (direction, span) in module.ports.items()}
        block_chains = {}
        block_loose = 0
        for entry in args.block_chains:
            block, count = entry.split("=")
            chains, loose, total = trace_chains(modules, block, int(count), directions)
            block_chains[block] = chains
            for chain in chains:
                state = f"FAIL {chain.error}" if chain.error else "traced"
                say(f"block {block} chain {chain.index}: {chain.flops} flops, "
                    f"{chain.inversions} inversions, {state}")
            if loose:
                say(f"FAIL block {block}: {len(loose)} scan flops are on no chain, first {loose[0]}")
                block_loose += len(loose)
        chains, loose, total = trace_chains(modules, args.top, args.chains, directions, block_chains)
    except NetlistError as error:
        say(f"FAIL netlist: {error}")
        return finish(True)
    say(f"netlist read and chains traced in {time.time() - started:.1f} s")
    say(f"scan flops of {args.top} itself: {total}, on the chains: {total - len(loose)}")

    failed = block_loose > 0
    for chain in chains:
        if chain.error:
            say(f"FAIL chain {chain.index}: {chain.error}")
            failed = True
        elif chain.flops == 0:
            say(f"FAIL chain {chain.index}: zero length")
            failed = True
    if loose:
        say(f"FAIL {len(loose)} scan flops of {args.top} are on no chain, first {loose[0]}")
        failed = True
    for chains_of_block in block_chains.values():
        failed |= any(chain.error for chain in chains_of_block)
    if failed or args.trace_only:
        for chain in chains:
            say(f"chain {chain.index}: {chain.flops} flops, {chain.inversions} inversions, {chain.describe()}")
        return finish(failed)

    # SIMULATION
    longest = max(chain.flops for chain in chains)
    cycles = 2 * longest + 64
    streams = patterns(chains, cycles, args.seed)
    stimulus = out / "stimulus.mem"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(args.chains))) + "\n")
    response = out / "response.txt"
    if response.exists():
        response.unlink()
    bench = out / "scan_shift_tb.sv"
    write_bench(bench, args.top, modules[args.top].ports, args.chains, cycles, args.period_ns,
                stimulus.resolve(), response.resolve())
    filelist = out / "files.f"
    filelist.write_text("\n".join(["-v " + str(library.resolve())]
                                  + [str(Path(path).resolve()) for path in args.models + args.netlist]
                                  + [str(bench.resolve())]) + "\n")
    log = out / "sim.log"
    started = time.time()
    command = shlex.split(args.sim) + [str(filelist), "scan_shift_tb", str(log)]
    status = subprocess.run(command).returncode
    elapsed = time.time() - started
    log_text = log.read_text(errors="replace") if log.exists() else ""
    if status != 0 or "SCAN_SHIFT DONE" not in log_text or not response.exists():
        say(f"FAIL simulation did not finish (exit {status}, see {log})")
        return finish(True)
    say(f"simulation: {cycles} shift cycles at {args.period_ns} ns in {elapsed:.1f} s")

    # CHECK
    rows = response.read_text().split()
    if len(rows) != cycles:
        say(f"FAIL response has {len(rows)} cycles, expected {cycles}")
        return finish(True)
    say("chain  flops  inversions  simulated lag  first known  result  path")
    for chain in chains:
        column = args.chains - 1 - chain.index
        outputs = "".join(row[column].lower() for row in rows)
        mismatches, unknown, first_known, lag, parity = compare(chain, streams[chain.index], outputs)
        ok = not mismatches and lag == chain.flops and parity == chain.parity
        failed |= not ok
        simulated = "none" if lag is None else f"{lag} ({'inverted' if parity else 'true'})"
        known = "none" if first_known is None else str(first_known)
        say(f"{chain.index:5d}  {chain.flops:5d}  {chain.inversions:10d}  {simulated:>13}  {known:>11}  "
            f"{'PASS' if ok else 'FAIL':6}  {chain.describe()}")
        if mismatches:
            cycle, want, got = mismatches[0]
            say(f"  chain {chain.index}: {len(mismatches)} of {cycles - chain.flops} cycles differ, "
                f"{unknown} unknown; first at cycle {cycle}: expected {want}, got {got}")
    return finish(failed)


if __name__ == "__main__":
    sys.exit(main())
