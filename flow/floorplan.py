#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# OUTLINE RULES
UTILIZATION = 0.66          # cells and SRAMs over the core
ASPECT = 1.5                # die height over width, long edges west and east
# A bank's compare, matcher and field logic fills about half of a 16 um channel
# after scan and repair, which leaves the free sites that B0 needs beside its nets.
MIN_CHANNEL = 16.0          # bank channel between the facing stacks, um
MARGIN = 2.16               # die edge to core; on the row, site and M4 track grids
BANKS = 4

# GRIDS
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048            # SRAM pins are on M4 at the stack's channel edge
# The lowest pin of an SRAM sits 48 nm above its edge, too near the obstruction of an
# SRAM abutting below for the router's M4 spacing, so stacked ways stand four tracks apart.
STACK_GAP = 4 * M4_PITCH

MACRO_NAME = re.compile(r"u_bank(\d)[./]u_(tlb|nwc)_way(\d)[./]u_sram[./]u_macro$")


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def um(value):
    return round(value, 3)


def find_macros(names):
    found = {}
    for name in names:
        match = MACRO_NAME.search(name)
        if not match:
            sys.exit(f"floorplan: macro {name} is not a bank way's SRAM")
        bank, kind, way = int(match[1]), match[2], int(match[3])
        found[(bank, kind, way)] = name
    wanted = [(b, "tlb", w) for b in range(BANKS) for w in range(4)]
    wanted += [(b, "nwc", w) for b in range(BANKS) for w in range(2)]
    missing = [key for key in wanted if key not in found]
    if missing or len(found) != len(wanted):
        sys.exit(f"floorplan: expected {len(wanted)} SRAMs, found {len(found)}, missing {missing}")
    return found


def outline(cell_area, macro_area, stack_width):
    core_area = (cell_area + macro_area) / UTILIZATION
    # The die is 1.5:1, so the core's height is 1.5 times its width plus one margin.
    width_for_area = (-MARGIN + math.sqrt(MARGIN ** 2 + 4 * ASPECT * core_area)) / (2 * ASPECT)
    # A multiple of two sites keeps the four channels on whole nanometres.
    core_width = snap_up(width_for_area, 2 * SITE_WIDTH)
    core_height = snap_up(ASPECT * (core_width + 2 * MARGIN) - 2 * MARGIN, ROW_HEIGHT)
    return core_area, width_for_area, core_width, core_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="JSON of cell area and macros, from the floorplan stage")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--vars", required=True, help="Tcl array of the same figures, for the grid")
    parser.add_argument("--report", required=True)
    parser.add_argument("--core-width", type=float,
                        help="a frozen core width in um, which then sets the outline in place of the cell area")
    args = parser.parse_args()

    with open(args.facts) as handle:
        facts = json.load(handle)
    macros = find_macros([macro["name"] for macro in facts["macros"]])
    sizes = {(macro["width"], macro["height"]) for macro in facts["macros"]}
    if len(sizes) != 1:
        sys.exit(f"floorplan: SRAMs of several sizes {sizes}")
    stack_width, macro_height = sizes.pop()
    macro_area = stack_width * macro_height * len(macros)
    cell_area = facts["cell_area"]

    core_area, width_for_area, core_width, core_height = outline(cell_area, macro_area, stack_width)
    # A later revision drops into the frozen outline, however large its cells are.
    if args.core_width:
        core_width = args.core_width
        core_height = snap_up(ASPECT * (core_width + 2 * MARGIN) - 2 * MARGIN, ROW_HEIGHT)
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN
    channel = (core_width - 2 * BANKS * stack_width) / BANKS
    if channel < MIN_CHANNEL:
        sys.exit(f"floorplan: at {UTILIZATION:.0%} the bank channels are {channel:.2f} um, under {MIN_CHANNEL} um")
    bank_pitch = 2 * stack_width + channel
    core_x, core_y = MARGIN, MARGIN
    core_top = core_y + core_height

    # South to north: walk-cache pair, band, two pairs of TLB ways up to the core's top.
    # The hit select runs from way 0 to way 3 and then into the bank mouth, so ways 2
    # and 3 stand next to the band and ways 0 and 1 above them.
    tlb_low = snap_down(core_top - 2 * macro_height - STACK_GAP, M4_PITCH)
    tlb_high = tlb_low + macro_height + STACK_GAP
    band = (core_y + macro_height, tlb_low)

    places = []
    channels = []
    for bank in range(BANKS):
        west = core_x + bank * bank_pitch
        east = west + stack_width + channel
        channels.append((west + stack_width, east))
        column = [
            (("nwc", 0), west, core_y, "MY"), (("nwc", 1), east, core_y, "R0"),
            (("tlb", 2), west, tlb_low, "MY"), (("tlb", 3), east, tlb_low, "R0"),
            (("tlb", 0), west, tlb_high, "MY"), (("tlb", 1), east, tlb_high, "R0"),
        ]
        for (kind, way), x, y, orient in column:
            places.append((macros[(bank, kind, way)], um(x), um(y), orient))

    with open(args.tcl, "w") as out:
        out.write(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {um(die_width)} {um(die_height)}}} "
                  f"-core_area {{{um(core_x)} {um(core_y)} {um(core_x + core_width)} {um(core_top)}}}\n\n")
        # West stacks are mirrored so that every SRAM's pins face its bank's channel.
        for name, x, y, orient in places:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x} {y}}} -orientation {orient} -exact\n")

    layout = {
        "die": [0, 0, um(die_width), um(die_height)],
        "core": [um(core_x), um(core_y), um(core_x + core_width), um(core_top)],
        "stack_width": stack_width,
        "macro_height": macro_height,
        "channel": um(channel),
        "bank_pitch": um(bank_pitch),
        "channels": [[um(x0), um(x1)] for x0, x1 in channels],
        "band": [um(band[0]), um(band[1])],
        "macros": [{"name": n, "x": x, "y": y, "orient": o} for n, x, y, o in places],
    }
    with open(args.json, "w") as out:
        json.dump(layout, out, indent=1)

    with open(args.vars, "w") as out:
        for key in ("die", "core", "stack_width", "macro_height", "channel", "bank_pitch", "band"):
            value = layout[key]
            out.write(f"set floorplan({key}) {{{' '.join(map(str, value)) if isinstance(value, list) else value}}}\n")
        out.write(f"set floorplan(channels) {{{' '.join('{%s %s}' % tuple(c) for c in layout['channels'])}}}\n")

    used = (cell_area + macro_area) / (core_width * core_height)
    with open(args.report, "w") as out:
        out.write(f"cell area with scan flops    {cell_area:10.1f} um2\n")
        out.write(f"SRAM area ({len(macros)} macros)        {macro_area:10.1f} um2\n")
        out.write(f"core area at {UTILIZATION:.0%}              {core_area:10.1f} um2\n")
        out.write(f"core width for that area     {width_for_area:10.2f} um\n")
        if args.core_width:
            out.write(f"core width frozen at         {args.core_width:10.3f} um\n")
        out.write(f"core                         {core_width:.3f} x {core_height:.3f} um\n")
        out.write(f"die                          {die_width:.3f} x {die_height:.3f} um, "
                  f"ratio {die_height / die_width:.3f}\n")
        out.write(f"utilization with SRAMs       {used:10.1%}\n")
        out.write(f"bank channel                 {channel:10.3f} um\n")
        out.write(f"band                         {band[0]:.3f} to {band[1]:.3f} um ({band[1] - band[0]:.2f} um)\n")


if __name__ == "__main__":
    main()
