#!/usr/bin/env python3
"""Splice the synthesized logic of a functional ECO in front of named registers of a flat
netlist: as a netlist for the equivalence check, and as a Tcl script for the layout."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import NetlistError, escape, odb_name, parse_module  # noqa: E402


# POINTS
def read_points(path):
    """Rows of port, register and pin. A D row names the ECO ports PORT_d and PORT_eco."""
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or fields[2] not in ("QN", "D"):
            raise NetlistError(f"{path}:{number}: expected port, register and QN or D")
        points.append(tuple(fields))
    if not points:
        raise NetlistError(f"{path}: no points")
    return points


def find_register(instances, register, bit):
    """The one flop whose name is the register's, with the bit when it has one."""
    stem = f"{register}[{bit}]" if bit is not None else register
    found = [name for name in instances if name.lstrip("\\").split("$", 1)[0] == stem]
    if len(found) != 1:
        raise NetlistError(f"register {stem}: {len(found)} flops match")
    return found[0]


# SPLICE
def plan(design, delta, points):
    """Connections of every delta port bit: ('tap', net), ('old', register) or ('new', register)."""
    ports = delta["ports"]
    connections = {}
    patched = []
    for port, register, pin in points:
        names = [port] if pin == "QN" else [f"{port}_d", f"{port}_eco"]
        for name in names:
            if name not in ports:
                raise NetlistError(f"the ECO logic has no port {name}")
        width = ports[names[0]]["width"]
        if pin == "D" and ports[names[1]]["width"] != width:
            raise NetlistError(f"ports {names[0]} and {names[1]} differ in width")
        for bit in range(width):
            index = bit if ports[names[0]]["vector"] else None
            flop = find_register(design["instances"], register, index)
            cell, pins = design["instances"][flop]
            if pin not in pins:
                raise NetlistError(f"{flop} ({cell}) has no pin {pin}")
            if pin == "QN":
                connections[(port, index)] = ("tap", pins["QN"])
                continue
            if delta["feedthrough"].get((f"{port}_eco", index)) == (f"{port}_d", index):
                continue
            connections[(f"{port}_d", index)] = ("old", flop)
            connections[(f"{port}_eco", index)] = ("new", flop)
            patched.append(flop)
    for name, port in ports.items():
        if port["direction"] != "output":
            continue
        for bit in range(port["width"]):
            key = (name, bit if port["vector"] else None)
            if key not in connections and key not in delta["feedthrough"]:
                raise NetlistError(f"ECO output {name}[{bit}] is neither patched nor passed through")
    return connections, patched


def net_of(connections, design, key, prefix):
    """The design net that an ECO port bit joins."""
    kind, value = connections[key]
    if kind == "tap":
        return value
    if kind == "old":
        return design["instances"][value][1]["D"]
    name, index = key
    return f"\\{prefix}.{name}" + ("" if index is None else f"[{index}]")


def cell_nets(delta, connections, design, prefix):
    """Every ECO cell with its pins joined to design nets or to new nets of its own."""
    cells = []
    for name, (cell, pins) in delta["instances"].items():
        joined = {}
        for pin, net in pins.items():
            if net in delta["constants"]:
                raise NetlistError(f"ECO cell {name} has a constant on {pin}; tie cells are not placed by this splice")
            port_bit = delta["port_bits"].get(net)
            if port_bit is not None:
                if port_bit not in connections:
                    raise NetlistError(f"ECO port bit {port_bit} used by {name} has no connection")
                joined[pin] = net_of(connections, design, port_bit, prefix)
            else:
                joined[pin] = f"\\{prefix}.{net.lstrip(chr(92))}"
        cells.append((f"\\{prefix}.{name.lstrip(chr(92))}", cell, joined))
    return cells


def write_netlist(text, module, design, cells, patched, connections, prefix, out):
    """The netlist with the ECO cells in its top module and the patched D pins moved."""
    new_of = {value: key for key, (kind, value) in connections.items() if kind == "new"}
    body = text
    for flop in patched:
        pattern = re.compile(re.escape(flop) + r"(\s*\()(.*?)(\)\s*;)", re.S)
        match = pattern.search(body)
        if not match:
            raise NetlistError(f"instance {flop} not found in the text")
        key = new_of[flop]
        new_net = escape(net_of(connections, design, key, prefix))
        pins, count = re.subn(r"\.D\s*\((?:[^()]|\([^()]*\))*\)", lambda _: f".D({new_net})", match.group(2))
        if count != 1:
            raise NetlistError(f"instance {flop}: {count} D pins")
        body = body[:match.start(2)] + pins + body[match.end(2):]
    # The new wires are declared ahead of their first use, because an escaped name with a
    # dot is not declared implicitly.
    wires = sorted({net for _, _, pins in cells for net in pins.values() if net.startswith(f"\\{prefix}.")})
    declarations = [f"  wire {escape(net)};" for net in wires]
    lines = []
    for name, cell, pins in cells:
        joined = ", ".join(f".{pin}({escape(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} {escape(name)} ({joined});")
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?\)\s*;\n", body, re.S)
    end = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?(\bendmodule\b)", body, re.S)
    if not header or not end:
        raise NetlistError(f"module {module} not found")
    body = (body[:header.end()] + "\n".join(declarations) + "\n" + body[header.end():end.start(1)]
            + "\n".join(lines) + "\n" + body[end.start(1):])
    Path(out).write_text(body)


def tcl_string(name):
    return "{" + name + "}"


def write_tcl(design, cells, patched, connections, prefix, out):
    """odb commands that add the ECO cells and move the patched D pins, for the layout."""
    new_of = {value: key for key, (kind, value) in connections.items() if kind == "new"}
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# NETS")
    nets = sorted({net for _, _, pins in cells for net in pins.values()})
    for net in nets:
        if net.startswith(f"\\{prefix}."):
            lines.append(f"eco_net {tcl_string(odb_name(net))}")
        else:
            lines.append(f"eco_existing_net {tcl_string(odb_name(net))}")
    lines.append("")
    lines.append("# PATCHED REGISTERS")
    for flop in patched:
        key = new_of[flop]
        lines.append(f"eco_move_d {tcl_string(odb_name(flop))} "
                     f"{tcl_string(odb_name(net_of(connections, design, key, prefix)))}")
    lines.append("")
    lines.append("# CELLS")
    for name, cell, pins in cells:
        joined = " ".join(f"{pin} {tcl_string(odb_name(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_cell {tcl_string(odb_name(name))} {cell} {{{joined}}}")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--delta", required=True, help="synthesized ECO logic")
    parser.add_argument("--delta-top", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--prefix", required=True, help="name of the ECO's cells and nets")
    parser.add_argument("--out-netlist")
    parser.add_argument("--out-tcl")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        text = Path(args.netlist).read_text()
        design = parse_module(text, args.top)
        delta = parse_module(Path(args.delta).read_text(), args.delta_top)
        points = read_points(args.points)
        connections, patched = plan(design, delta, points)
        cells = cell_nets(delta, connections, design, args.prefix)
        for name, _, _ in cells:
            if name in design["instances"]:
                raise NetlistError(f"the design already holds {name}")
        if args.out_netlist:
            write_netlist(text, args.top, design, cells, patched, connections, args.prefix, args.out_netlist)
        if args.out_tcl:
            write_tcl(design, cells, patched, connections, args.prefix, args.out_tcl)
    except (NetlistError, OSError) as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        return 1
    summary = [f"registers patched: {len(patched)}", f"cells added: {len(cells)}"]
    summary += [f"patched {flop.lstrip(chr(92))}" for flop in patched]
    if args.report:
        Path(args.report).write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
