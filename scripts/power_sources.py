#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# BUMPS
# Pads stand in columns 50 um apart, the first on the westmost M9 strap. Along each
# column VDD and VSS alternate every 25 um, VDD first.
PITCH = 50.0            # um between pads of one rail, both ways
PAD = 16.0              # um, square pad
FIRST_ROW = {"VDD": 25.0, "VSS": 50.0}   # um above the die's bottom edge
LAYER = "M9"


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"power_sources: {path} has no UNITS or DIEAREA")
    scale = float(units[1])
    box = [int(value) / scale for value in die.groups()]
    special = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        sys.exit(f"power_sources: {path} has no SPECIALNETS")
    straps = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", special[0], re.S | re.M):
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+(?:\s+\+\s+\w+\s+\S+)*((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\))+)", body):
            if layer != LAYER:
                continue
            corners = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(corners) != 2:
                continue
            (x1, y1), (x2, y2) = corners
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 == x2:
                low, high = sorted((int(y1) / scale, int(y2) / scale))
                straps.setdefault(net, []).append((int(x1) / scale, low, high))
    return box, straps


def sources(box, straps, net):
    """Points on the net's straps under each of its pads, and the pads that no strap reaches."""
    left, bottom, right, top = box
    half = PAD / 2
    points, bare = [], 0
    if not straps.get(net):
        return points, bare
    x = min(strap[0] for straps_of_net in straps.values() for strap in straps_of_net)
    while x <= right - half:
        y = bottom + FIRST_ROW[net]
        while y <= top - half:
            under = [strap for strap in straps.get(net, []) if abs(strap[0] - x) <= half]
            for strap_x, low, high in under:
                for point_y in (y - half, y, y + half):
                    if low <= point_y <= high:
                        points.append((round(strap_x, 3), round(point_y, 3)))
            bare += not under
            y += PITCH
        x += PITCH
    return sorted(set(points)), bare


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    box, straps = read_def(args.def_file)
    width, height = box[2] - box[0], box[3] - box[1]
    lines = [f"# Written by scripts/power_sources.py from {Path(args.def_file).name}, die {width:.3f} x {height:.3f} um.",
             "# Write it again whenever the outline or the M9 straps move.", "[power]"]
    for net in FIRST_ROW:
        points, bare = sources(box, straps, net)
        if not points:
            sys.exit(f"power_sources: no {LAYER} strap of {net} lies under any of its pads")
        print(f"{net}: {len(points)} points, {bare} pads without a {net} strap under them")
        rows = ",\n".join(f'  ["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n{rows},\n]")
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
