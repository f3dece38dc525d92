#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of a level."""

import argparse
import os
import re
import sys
from pathlib import Path

# TARGETS
LEVELS = {
    "l1d_bank": {
        "design": "l1d_bank",
        "utilization": (0.53, 0.03),  # starting utilization and tolerance
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": 4,
    },
    "dingo_l1d": {
        "design": "dingo_l1d",
        "aspect_ratio": (2.0, 0.01),
        "max_channel": 12.0,
        "banks": 8,
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": 8,
    },
}

# DEF orientations whose pins move from the west side of the master to its east side
FLIPPED_X = {"FN", "S", "W", "FE"}
BANK_MASTER = "l1d_bank"
DATA_MACRO = "fakeram7_64x256"
SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Buffers that the layout adds, which the starting utilization leaves out
LAYOUT_BUFFER = re.compile(r"^(rebuffer|load_slew|input|output|split|wire|max_cap|max_length|hold|clkbuf|clkload)\d+$")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL)")


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = 0
        self.open = set()

    def key(self, name):
        return f"floorplan.{self.level}.{name.replace(' ', '_')}"

    # A miss listed in the pending list is printed as open and does not fail the run.
    def line(self, status, name, detail):
        if status == "FAIL" and self.key(name) in self.pending:
            status = "OPEN"
            self.open.add(self.key(name))
            detail = f"{detail} (pending: {self.pending[self.key(name)]})"
        print(f"{status} {name}: {detail}")
        if status == "FAIL":
            self.failed += 1

    def check(self, ok, name, detail):
        self.line("PASS" if ok else "FAIL", name, detail)


# READERS
# Rows of the pending list are KEY REASON. Only keys of this check and level are read.
def read_pending(path, level):
    pending = {}
    if path is None:
        return pending
    prefix = f"floorplan.{level}."
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith(prefix):
            pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

    # A value may name another setting of the same file, as $(NAME).
    def expand(value, depth=0):
        if depth > 8:
            raise ValueError(f"settings refer to each other in a loop: {value}")
        def replace(ref):
            if ref.group(1) not in settings:
                return ref.group(0)
            return expand(settings[ref.group(1)], depth + 1)

        return re.sub(r"\$\((\w+)\)", replace, value)

    return {name: expand(value) for name, value in settings.items()}


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and name is None:
                name = words[1] if words[0] == "MACRO" else "SITE " + words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                pin = None
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name.split()[-1]:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append({"x": int(x) / units, "y": int(y) / units, "length": int(count) * int(step) / units,
                     "site": site})
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+ USE (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins[unescape(words[1])] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    nets = {}
    wire_layers = set()
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        members = [(unescape(component), pin) for component, pin in re.findall(r"\( (\S+) (\S+) \)", statement)
                   if not component.lstrip("-").isdigit() and component != "*"]
        nets[unescape(words[1])] = members
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers}


def row_boxes(design, masters):
    boxes = []
    for row in design["rows"]:
        height = masters.get("SITE " + row["site"], {}).get("size", (0.0, 0.0))[1]
        boxes.append((row["x"], row["y"], row["x"] + row["length"], row["y"] + height))
    return boxes


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 99


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# CHECKS
def check_utilization(report, design, masters, target):
    rows = row_boxes(design, masters)
    if not rows:
        report.line("FAIL", "utilization", "the DEF has no rows")
        return
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = 0.0
    cells = 0.0
    added = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or SKIPPED_CELLS.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif LAYOUT_BUFFER.match(name):
            added += area
        else:
            cells += area
    starting = (cells + macros) / core_area
    placed = (cells + added + macros) / core_area
    detail = (f"{100 * starting:.1f}% of the core at the start, {100 * placed:.1f}% placed "
              f"({cells:.0f} um2 of cells, {added:.0f} um2 of layout buffers, {macros:.0f} um2 of macros)")
    if target is None:
        report.line("INFO", "utilization", detail)
        return
    goal, tolerance = target
    report.check(abs(starting - goal) <= tolerance, "utilization",
                 f"{detail}, target {100 * goal:.0f}% +- {100 * tolerance:.0f} at the start")


def check_keepouts(report, design, masters, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    macros = [(name, outline(component, masters)) for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK" and component["x"] is not None]
    bad_rows = 0
    for row in row_boxes(design, masters):
        for _, box in macros:
            kept = (box[0] - halo_x + 1e-6, box[1] - halo_y + 1e-6, box[2] + halo_x - 1e-6, box[3] + halo_y - 1e-6)
            if overlaps(row, kept):
                bad_rows += 1
    bad_cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = outline(component, masters)
        for macro_name, macro in macros:
            kept = (macro[0] - halo_x + 1e-6, macro[1] - halo_y + 1e-6, macro[2] + halo_x - 1e-6, macro[3] + halo_y - 1e-6)
            if overlaps(box, kept):
                bad_cells.append(f"{name} in the keep-out of {macro_name}")
    report.check(not bad_rows and not bad_cells, "keep-outs",
                 f"{len(macros)} macros with {halo_x} x {halo_y} um keep-outs, {bad_rows} rows and "
                 f"{len(bad_cells)} cells inside them {bad_cells[:3]}")


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def check_bank_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    off = sorted(name for name, pin in signal_pins(design).items() if pin["y"] is None or abs(pin["y"] - y0) > 0.5)
    report.check(not off, "pin sides", f"{len(signal_pins(design)) - len(off)} signal pins on the south edge, "
                 f"{len(off)} elsewhere {off[:5]}")


def check_top_pins(report, design, pin_order):
    x0, y0, x1, y1 = design["die"]
    pins = signal_pins(design)
    problems = []
    edges = {"south": [], "west": []}
    for line in Path(pin_order).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        edge, name = line.split()
        edges[edge].append(name)
    listed = set(edges["south"]) | set(edges["west"])
    unlisted = sorted(set(pins) - listed)
    if unlisted:
        problems.append(f"ports missing from the pin order {unlisted[:5]}")
    for edge, names in edges.items():
        previous = None
        for name in names:
            pin = pins.get(name)
            if pin is None or pin["x"] is None:
                problems.append(f"{name} is not placed")
                continue
            on_edge = abs(pin["y"] - y0) <= 0.5 if edge == "south" else abs(pin["x"] - x0) <= 0.5
            if not on_edge:
                problems.append(f"{name} is not on the {edge} edge")
            position = pin["x"] if edge == "south" else pin["y"]
            if previous is not None and position <= previous:
                problems.append(f"{name} is out of order on the {edge} edge")
            previous = position
    clock = pins.get("clk")
    middle = (x0 + x1) / 2
    if clock is None or clock["x"] is None or abs(clock["x"] - middle) > 1.0:
        problems.append(f"clk is not at the middle of the south edge ({middle:.1f} um)")
    report.check(not problems, "pin sides",
                 f"{len(edges['south'])} south and {len(edges['west'])} west pins in order {problems[:5]}")


def check_top_macros(report, design, masters, level):
    banks = {}
    for name, component in design["components"].items():
        if component["master"] == BANK_MASTER:
            match = re.search(r"g_bank\[(\d+)\]", name)
            banks[int(match.group(1)) if match else name] = component
    report.check(len(banks) == level["banks"] and all(component["x"] is not None for component in banks.values()),
                 "banks", f"{len(banks)} placed instances of {BANK_MASTER}, expected {level['banks']}")
    wrong = []
    for index, component in sorted(banks.items(), key=lambda item: str(item[0])):
        column = index % 4 if isinstance(index, int) else -1
        expected = "N" if column in (0, 1) else "FN"
        if component["orient"] != expected:
            wrong.append(f"bank {index} is {component['orient']}, expected {expected}")
    report.check(not wrong, "macro orientation", f"west two columns R0, east two MY {wrong}")

    x0, y0, x1, y1 = design["die"]
    goal, tolerance = level["aspect_ratio"]
    ratio = (x1 - x0) / (y1 - y0)
    report.check(abs(ratio - goal) <= goal * tolerance, "outline",
                 f"{x1 - x0:.2f} x {y1 - y0:.2f} um, ratio {ratio:.3f}, target {goal:.0f}:1")

    if len(banks) != level["banks"] or any(component["x"] is None for component in banks.values()):
        report.line("FAIL", "channels", "the banks are not all placed")
        return
    boxes = {index: outline(component, masters) for index, component in banks.items()}
    widths = []
    for index, box in boxes.items():
        if index % 4 < 3:
            widths.append(("east of", index, boxes[index + 1][0] - box[2]))
        if index < 4:
            widths.append(("north of", index, boxes[index + 4][1] - box[3]))
    wide = [f"{where} bank {index}: {width:.3f} um" for where, index, width in widths
            if width > level["max_channel"] + 1e-6 or width < 0]
    report.check(not wide, "channels",
                 f"widest {max(width for _, _, width in widths):.3f} um, limit {level['max_channel']} um {wide}")


def check_bank_macros(report, design, masters):
    data = [(name, component) for name, component in design["components"].items()
            if component["master"] == DATA_MACRO and component["x"] is not None]
    rows = {}
    for name, component in data:
        rows.setdefault(round(component["y"], 1), []).append((component["x"], name, component["orient"]))
    wrong = []
    pairs = 0
    for y, macros in sorted(rows.items()):
        macros.sort()
        for west, east in zip(macros[0::2], macros[1::2]):
            pairs += 1
            if west[2] not in FLIPPED_X:
                wrong.append(f"{west[1]} is {west[2]}, the west macro of a pair must be mirrored")
            if east[2] in FLIPPED_X:
                wrong.append(f"{east[1]} is {east[2]}, the east macro of a pair must not be mirrored")
    report.check(bool(data) and not wrong, "macro orientation",
                 f"{len(data)} data macros in {pairs} pairs facing their spines {wrong[:4]}")


def check_layers(report, design, settings, level):
    top = settings.get("MAX_ROUTING_LAYER", "")
    problems = []
    if top != level["top_layer"]:
        problems.append(f"MAX_ROUTING_LAYER is {top or 'unset'}, expected {level['top_layer']}")
    high = sorted(name for name, pin in signal_pins(design).items()
                  if layer_number(pin["layer"]) > layer_number(level["top_layer"]))
    if high:
        problems.append(f"signal pins above {level['top_layer']} {high[:5]}")
    wires = sorted(layer for layer in design["wire_layers"] if layer_number(layer) > layer_number(level["top_layer"]))
    if wires:
        problems.append(f"signal wires on {wires}")
    supplies = {name: pin["layer"] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    wrong_supply = sorted(name for name, layer in supplies.items() if layer != level["supply_layer"])
    if not supplies or wrong_supply:
        problems.append(f"supply pins not on {level['supply_layer']} {wrong_supply[:5] or 'none found'}")
    report.check(not problems, "routing layers",
                 f"signals up to {level['top_layer']}, supply pins on {level['supply_layer']} {problems}")


def output_pin(master, masters):
    pins = masters.get(master, {}).get("pins", {})
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def check_chains(report, design, masters, level, ci):
    components = design["components"]
    scan_flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    plain_flops = {name for name, component in components.items() if PLAIN_FLOP.match(component["master"])}
    sinks = {}
    for net, members in design["nets"].items():
        for member in members:
            sinks.setdefault(net, []).append(member)
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def scan_sinks(net):
        """The scan inputs and scan output ports that a net reaches through buffers and lockup latches."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in sinks.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = components[component]["master"]
                if component in scan_flops and pin == "SI":
                    found.append(("flop", component))
                elif master == BANK_MASTER and pin.startswith("scan_in"):
                    found.append(("bank", (component, pin)))
                elif re.match(r"^(BUF|INV|HB|DLL)", master) and masters.get(master, {}).get("pins", {}).get(pin) == "INPUT":
                    pending.append(net_of.get((component, output_pin(master, masters))))
        return found

    def next_net(net, chain):
        """Follow the scan path one step. Returns the next net, "end" at a scan output, or None."""
        found = scan_sinks(net)
        if any(kind == "port" for kind, _ in found):
            return "end"
        if len(found) != 1:
            return None
        kind, target = found[0]
        if kind == "flop":
            chain.append(target)
            return net_of.get((target, output_pin(components[target]["master"], masters)))
        component, pin = target
        return net_of.get((component, pin.replace("scan_in", "scan_out")))

    complete = 0
    stitched = set()
    endings = []
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        chain = []
        net = net_of.get(("PIN", port))
        while net is not None and net != "end" and len(chain) <= len(scan_flops):
            net = next_net(net, chain)
        if net == "end":
            complete += 1
        stitched.update(chain)
        if chain and re.search(r"first_stage", chain[-1]):
            endings.append(f"{port} ends on {chain[-1]}")
    loose = scan_flops - stitched
    if plain_flops and not scan_flops:
        status = "FAIL" if ci else "SKIP"
        report.line(status, "scan chains", f"the scan swap and stitch have not run yet ({len(plain_flops)} plain flops)"
                    + ("" if not ci else ", which CI does not accept"))
        return
    if loose and len(loose) == len(scan_flops):
        status = "FAIL" if ci else "SKIP"
        report.line(status, "scan chains", f"the stitch has not run yet ({len(loose)} scan flops on no chain)"
                    + ("" if not ci else ", which CI does not accept"))
        return
    problems = []
    if complete != level["chains"]:
        problems.append(f"{complete} complete chains, expected {level['chains']}")
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan")
    problems.extend(endings)
    report.check(not problems, "scan chains",
                 f"{complete} chains holding {len(stitched)} of {len(scan_flops)} scan flops {problems}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the platform's")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7",
                        help="platform folder whose lef/ is read first")
    parser.add_argument("--no-platform", action="store_true", help="read only the LEF files given")
    parser.add_argument("--pin-order", help="pin order of the top")
    parser.add_argument("--pending", help="pending list whose floorplan rows are open misses")
    parser.add_argument("--ci", action="store_true", default=os.environ.get("CI") == "true",
                        help="a missing stitch fails (default when CI=true)")
    args = parser.parse_args()

    level = LEVELS[args.level]
    settings = read_settings(args.config)
    lefs = [] if args.no_platform else sorted(str(path) for path in (args.platform / "lef").glob("*.lef"))
    masters = read_lefs(lefs + args.lef)
    design = read_def(args.def_file)
    report = Report(args.level, read_pending(args.pending, args.level))

    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report.check(not missing, "views", f"{len(masters)} masters read, {len(missing)} unknown {missing[:5]}")

    if args.level == "l1d_bank":
        check_utilization(report, design, masters, level["utilization"])
        check_keepouts(report, design, masters, settings)
        check_bank_pins(report, design)
        check_bank_macros(report, design, masters)
    else:
        check_utilization(report, design, masters, None)
        check_keepouts(report, design, masters, settings)
        if not args.pin_order:
            report.line("FAIL", "pin sides", "no pin order given")
        else:
            check_top_pins(report, design, args.pin_order)
        check_top_macros(report, design, masters, level)
    check_layers(report, design, settings, level)
    check_chains(report, design, masters, level, args.ci)

    # A pending row under which nothing fails must be removed.
    for key in sorted(set(report.pending) - report.open):
        report.line("FAIL", "pending", f"{key} is listed but does not fail; remove the row")

    verdict = "FAIL" if report.failed else ("OPEN" if report.open else "PASS")
    print(f"{verdict} {args.level}: {report.failed} checks failed, {len(report.open)} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
