#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from check_measures import Unreadable, read_report

TOUCHED_SHARE_MAX = 3.0
HOLD_BUFFER_AREA_BELOW = 7.0
CLOCK_PATH_SLEW_MAX = 90.0

MODES = ("func", "scan_shift")
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "ring_clk")

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|LOCKED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_components(path):
    """Each component of a DEF as name: (master, status, x, y, orientation)."""
    components = {}
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"{path}: a component cannot be read: {text[:80]!r}")
            placement = PLACEMENT.search(text)
            if not placement:
                raise Unreadable(f"{path}: {words[1]} has no placement")
            status, x, y, orientation = placement.groups()
            components[words[1]] = (words[2], status, int(x), int(y), orientation)
    if not inside:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if len(components) != expected:
        raise Unreadable(f"{path} declares {expected} components but holds {len(components)}")
    return components


def compare_cells(start, final, macros):
    def cells(components):
        return {name: entry for name, entry in components.items()
                if not PHYSICAL.match(entry[0]) and entry[0] not in macros}

    before = cells(start)
    after = cells(final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][2:] != after[name][2:])
    return before, added, removed, resized, moved


def collect_checks(start, final, measure, macros):
    checks = []

    # TOUCHED CELLS
    before, added, removed, resized, moved = compare_cells(start, final, macros)
    touched = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(touched) / len(before)
    checks.append(("touched_share", share <= TOUCHED_SHARE_MAX,
                   f"{len(touched)} cells touched ({len(added)} added, {len(resized)} resized, {len(moved)} moved, "
                   f"{len(removed)} removed), {share:.2f}% of A0's {len(before)} cells, at most {TOUCHED_SHARE_MAX:g}%"))

    # MACROS
    start_macros = {name: entry for name, entry in start.items() if entry[0] in macros}
    final_macros = {name: entry for name, entry in final.items() if entry[0] in macros}
    if not start_macros:
        raise Unreadable(f"the start layout has no instance of {', '.join(sorted(macros))}")
    changed = sorted(name for name in set(start_macros) | set(final_macros)
                     if start_macros.get(name) != final_macros.get(name))
    text = f"{len(start_macros)} macros with the same names, masters, places and orientations as A0"
    if changed:
        text = f"{len(changed)} of {len(start_macros)} macros differ from A0: " + ", ".join(
            f"{name} {start_macros.get(name)} became {final_macros.get(name)}" for name in changed[:4])
    checks.append(("macro_placement", not changed, text))

    # HOLD BUFFERS
    area = measure.value("hold_buffer_area")
    buffers = measure.value("hold_buffers")
    if area is not None and buffers is not None:
        new = sum(1 for name in added if HOLD_BUFFER.match(name))
        checks.append(("hold_buffer_area", area < HOLD_BUFFER_AREA_BELOW,
                       f"hold-buffer area {area:.2f}% of cell area in {buffers:.0f} buffers ({new} added), "
                       f"under {HOLD_BUFFER_AREA_BELOW:g}%"))

    # CLOCK PATH SLEW
    for mode in MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                key = f"{mode}/{corner}/{clock}/clock_path_slew"
                slew = measure.value(key)
                if slew is None:
                    continue
                checks.append(("clock_path_slew", slew <= CLOCK_PATH_SLEW_MAX,
                               f"clock-path slew {mode} {corner} {clock} {slew:.2f} ps at {measure.note(key)}, "
                               f"at most {CLOCK_PATH_SLEW_MAX:g} ps"))
    return checks


class Measure:
    def __init__(self, figures):
        self.figures = figures
        self.missing = []

    def value(self, key):
        if key not in self.figures or self.figures[key][0] == "none":
            self.missing.append(key)
            return None
        return self.figures[key][0]

    def note(self, key):
        return self.figures[key][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the routed A0 layout that the ECO started from")
    parser.add_argument("--def", dest="final", required=True, help="DEF of the B0 layout")
    parser.add_argument("--measure", required=True, help="the measure report of the B0 layout")
    parser.add_argument("--design", default="design.json", help="names the macros")
    args = parser.parse_args()

    try:
        macros = set(json.loads(Path(args.design).read_text())["macros"])
        start = read_components(args.start)
        final = read_components(args.final)
        measure = Measure(read_report(args.measure))
        checks = collect_checks(start, final, measure, macros)
        if measure.missing:
            raise Unreadable(f"the measure report has no figure {', '.join(measure.missing)}")
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"check_b0: cannot judge the B0 layout: {error}")
        return 2

    failed = 0
    for key, met, text in checks:
        if met:
            print(f"pass  {text}")
        else:
            print(f"FAIL  {text} ({key})")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
