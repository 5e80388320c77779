#!/usr/bin/env python3
"""Moves each setup and hold arc of a timing view onto the block's own requirement.

The router's model writer does not follow every cell arc when it looks for an input's
earliest and latest paths (a full adder's arc from CON to SN is one it misses), so a hold
arc can come out below the block's own requirement and a setup arc above it. Each table
of a setup or hold arc is moved by one constant, so that at the port transition of the
reference it equals what the block's timing analysis gives for the same paths. The
shape of the table over the transitions stays the router's.

    align_view.py --view VIEW.lib --reference REFERENCE.json --out VIEW.lib [--moves LIST.txt]

The reference must be taken at one port transition for clocks and data alike. An arc
with no path in the reference, or a reset's arc, is left as it is; the check of the
views (check_views.py) reports both.
"""

import argparse
import json
import sys

import liberty

KINDS = {'setup_rising': 'setup', 'hold_rising': 'hold'}
CHECK_TABLES = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--view', required=True, help='the view with the derates added')
    parser.add_argument('--reference', required=True, help='the block\'s timing at the same corner')
    parser.add_argument('--out', required=True)
    parser.add_argument('--moves', help='a list of every table\'s move, largest first')
    args = parser.parse_args()

    with open(args.reference) as handle:
        reference = json.load(handle)
    text = open(args.view).read()
    try:
        transition = float(reference['transition'])
        point = {'related_pin_transition': transition, 'constrained_pin_transition': transition}
        library = liberty.parse(text)
        templates = liberty.templates_of(library)
        cell = liberty.cell_of(library, reference['design'])
        replacements = []
        shifts = []
        for pin_name, pin in liberty.pins_of(cell).items():
            for timing in pin.subgroups('timing'):
                kind = KINDS.get(timing.attrs.get('timing_type'))
                if kind is None:
                    continue
                clock = timing.attrs.get('related_pin')
                edges = reference['ports'].get(pin_name, {}).get('clocks', {}).get(clock, {}).get(kind)
                if not edges or 'unclocked' in edges.values():
                    continue
                for rf, table_kind in CHECK_TABLES.items():
                    if rf not in edges:
                        continue
                    tables = timing.subgroups(table_kind)
                    if len(tables) != 1:
                        raise liberty.LibertyError(f'line {timing.line}: {len(tables)} {table_kind} tables')
                    table = liberty.Table(tables[0], templates)
                    shift = float(edges[rf]) - table.lookup(point)
                    rows = [[value + shift for value in row] for row in table.rows]
                    item = table.values_item
                    replacements.append((item.start, item.end, liberty.values_text(rows)))
                    shifts.append((shift, f'{pin_name} {kind} {rf} ({clock})'))
    except (liberty.LibertyError, KeyError, TypeError, ValueError) as error:
        raise SystemExit(f'align_view: {args.view}: {error!r}')
    if not shifts:
        raise SystemExit(f'align_view: {args.view}: no setup or hold arc has a path in {args.reference}')

    for start, end, new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]
    first_line_end = text.index('\n') + 1
    note = (f'/* Setup and hold arcs moved onto the block\'s own requirement at {transition:g} ps '
            f'port transition by scripts/align_view.py. */\n')
    text = text[:first_line_end] + note + text[first_line_end:]
    try:
        liberty.parse(text)
    except liberty.LibertyError as error:
        raise SystemExit(f'align_view: the aligned view does not read: {error}')
    with open(args.out, 'w') as handle:
        handle.write(text)

    if args.moves:
        with open(args.moves, 'w') as handle:
            handle.write(f'# moves of {args.out} onto {args.reference} at {transition:g} ps, in ps\n')
            for shift, what in sorted(shifts, key=lambda item: -abs(item[0])):
                handle.write(f'{shift:+8.2f}  {what}\n')

    lowest, highest = min(shifts), max(shifts)
    print(f'align_view: {args.out}: {len(shifts)} setup and hold tables moved onto the block '
          f'at {transition:g} ps, from {lowest[0]:+.2f} ps ({lowest[1]}) to {highest[0]:+.2f} ps ({highest[1]})')


if __name__ == '__main__':
    sys.exit(main())
