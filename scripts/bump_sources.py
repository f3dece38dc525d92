#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from pathlib import Path

# BUMP PLAN
LAYER = "M9"
NETS = ("VDD", "VSS")
PITCH = 40.0
PAD = 16.0
# A pad moves at most this far onto a strap of its own net
SNAP = 10.0

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Failure(Exception):
    pass


# READERS
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die:
        raise Failure(f"{path} has no units or die area")
    scale = int(units.group(1))
    return [int(value) / scale for value in die.groups()], section.group(1) if section else "", scale


def read_straps(section, scale, net, layer):
    """Centre lines of the net's wires on the layer, as (x1, y1, x2, y2) in um with x1 <= x2 and y1 <= y2."""
    straps = []
    for statement in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) != net:
            continue
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", statement):
            head = re.match(r"\s*(\S+)\s+\d+\b", piece)
            if not head or head.group(1) != layer:
                continue
            points = []
            for x, y in POINT.findall(piece):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if (x1 == x2) != (y1 == y2):
                    straps.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return straps


# PADS
def nominal_centres(die, first_x, offset):
    x0, y0, x1, y1 = die
    centres = []
    y = y0 + PITCH / 2 + offset
    while y <= y1:
        x = first_x + offset
        while x <= x1:
            centres.append((x, y))
            x += PITCH
        y += PITCH
    return centres


def snap(centre, straps):
    """The nearest point on a strap within SNAP of the nominal centre, moving across the strap only."""
    x, y = centre
    best = None
    for x1, y1, x2, y2 in straps:
        if x1 == x2 and y1 <= y <= y2:
            moved = (x1, y)
        elif y1 == y2 and x1 <= x <= x2:
            moved = (x, y1)
        else:
            continue
        distance = abs(moved[0] - x) + abs(moved[1] - y)
        if distance <= SNAP and (best is None or distance < best[0]):
            best = (distance, moved)
    return best[1] if best else None


def feed_points(centre, straps):
    """Points at the pad's lower, middle and upper edge on every strap under the pad."""
    x, y = centre
    half = PAD / 2
    points = []
    for x1, y1, x2, y2 in straps:
        if x1 == x2 and x - half <= x1 <= x + half:
            low, high = max(y1, y - half), min(y2, y + half)
            along = [(x1, value) for value in (low, (low + high) / 2, high)] if low <= high else []
        elif y1 == y2 and y - half <= y1 <= y + half:
            low, high = max(x1, x - half), min(x2, x + half)
            along = [(value, y1) for value in (low, (low + high) / 2, high)] if low <= high else []
        else:
            along = []
        points.extend(point for point in along if point not in points)
    return points


def place_pads(die, straps, first_x, offset):
    x0, y0, x1, y1 = die
    half = PAD / 2
    pads = []
    skipped = 0
    for nominal in nominal_centres(die, first_x, offset):
        centre = snap(nominal, straps)
        if centre is None or not (x0 + half <= centre[0] <= x1 - half and y0 + half <= centre[1] <= y1 - half):
            skipped += 1
            continue
        pads.append((centre, feed_points(centre, straps)))
    return pads, skipped


def toml_points(points):
    return ",\n".join(f'  ["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)


def main():
    parser = argparse.ArgumentParser(description="Write the supply bumps of the top as feed points for the IR-drop check.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of dingo_l1d with its supply straps")
    parser.add_argument("--out", required=True, help="TOML file to write")
    args = parser.parse_args()

    try:
        die, section, scale = read_def(args.def_file)
        straps = {net: read_straps(section, scale, net, LAYER) for net in NETS}
    except (Failure, OSError) as error:
        print(f"FAIL bumps: {error}")
        return 1
    bare = [net for net in NETS if not straps[net]]
    if bare:
        print(f"FAIL bumps: {args.def_file} has no {LAYER} straps of {', '.join(bare)}")
        return 1

    # The first rail's grid starts on its westmost strap, and the second is offset by half a pitch both ways
    first_x = min(min(x1, x2) for x1, _, x2, _ in straps[NETS[0]])
    pads = {}
    for index, net in enumerate(NETS):
        pads[net], skipped = place_pads(die, straps[net], first_x, index * PITCH / 2)
        points = sum(len(points) for _, points in pads[net])
        print(f"INFO {net}: {len(pads[net])} pads with {points} feed points, {skipped} grid places left empty")
        if not pads[net]:
            print(f"FAIL bumps: no pad of {net} lands on a strap inside the die")
            return 1

    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:16]
    lines = [f"# Generated by scripts/bump_sources.py from {args.def_file} (sha256 {digest}).",
             f"# {PAD:g} um pads on a {PITCH:g} um grid per rail, fed on {LAYER}.",
             "[power]"]
    for net in NETS:
        points = [point for _, pad_points in pads[net] for point in pad_points]
        lines.append(f"sources.{net} = [\n{toml_points(points)},\n]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"PASS bumps: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
