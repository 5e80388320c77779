#!/usr/bin/env python3
"""Adds the block's derates to the clock-to-output and clock-tree arcs of a timing view.

The router's model writer applies the constraints' derates to the setup and hold arcs of
the inputs, but writes the clock-to-output arcs of the outputs and the clock-tree arcs of
the clock pins from underated delays. Every cell and net on those paths carries the same
derate (the SRAMs, whose derate differs, lie on none of them), so each of those arcs is
scaled as a whole: the late arc by the late derate, the early arc (the group with an
sdf_cond) by the early one. Transitions are not derated, as in timing analysis.

    derate_view.py --raw VIEW.raw.lib --sdc SDC --out VIEW.lib

The SDC is the file that holds the block's set_timing_derate lines. The derates on cells
and on nets must be equal, each way, or the arcs cannot be scaled as a whole. The setup
and hold arcs are left as they are here; align_view.py moves them afterwards.
"""

import argparse
import re
import sys

import liberty

DERATE = re.compile(r'^\s*set_timing_derate\s+(.*?)\s*(#.*)?$')
LATE_ARCS = ('max_clock_tree_path',)
EARLY_ARCS = ('min_clock_tree_path',)
EDGE_ARCS = ('rising_edge', 'falling_edge')
KEPT_ARCS = ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling',
             'min_pulse_width', 'minimum_period')
DELAY_TABLES = ('cell_rise', 'cell_fall')


def read_derates(path):
    """Global derates of the SDC: {('early'|'late', 'cell'|'net'): factor}."""
    derates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = DERATE.match(line)
            if not match:
                if 'set_timing_derate' in line and not line.lstrip().startswith('#'):
                    raise SystemExit(f'derate_view: {path}:{number}: cannot read {line.strip()!r}')
                continue
            words = match.group(1).split()
            if any(word.startswith('[') for word in words):
                continue    # a derate on named cells, such as the SRAMs'
            way = [word[1:] for word in words if word in ('-early', '-late')]
            kind = [word[1:-6] for word in words if word in ('-cell_delay', '-net_delay')]
            factor = [word for word in words if re.fullmatch(r'[0-9.]+', word)]
            if len(way) != 1 or len(kind) != 1 or len(factor) != 1 or len(words) != 3:
                raise SystemExit(f'derate_view: {path}:{number}: cannot read {line.strip()!r}')
            derates[(way[0], kind[0])] = float(factor[0])
    for key in (('early', 'cell'), ('early', 'net'), ('late', 'cell'), ('late', 'net')):
        if key not in derates:
            raise SystemExit(f'derate_view: {path} sets no {key[0]} derate on {key[1]} delays')
    for way in ('early', 'late'):
        if derates[(way, 'cell')] != derates[(way, 'net')]:
            raise SystemExit(f'derate_view: {path}: the {way} derates on cells and nets differ, '
                             'so the arcs cannot be scaled as a whole')
    return derates['early', 'cell'], derates['late', 'cell']


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--raw', required=True, help='the view as the router wrote it')
    parser.add_argument('--sdc', required=True, help='the SDC with the set_timing_derate lines')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    early, late = read_derates(args.sdc)
    text = open(args.raw).read()
    try:
        library = liberty.parse(text)
        templates = liberty.templates_of(library)
        cell = liberty.cell_of(library)
        edits = []
        counts = {'late': 0, 'early': 0}
        for pin_name, pin in liberty.pins_of(cell).items():
            edge_groups = {}
            for timing in pin.subgroups('timing'):
                kind = timing.attrs.get('timing_type')
                if kind in KEPT_ARCS:
                    continue
                if kind in EDGE_ARCS:
                    key = (timing.attrs.get('related_pin'), kind)
                    edge_groups.setdefault(key, []).append(timing)
                    continue
                if kind in LATE_ARCS or kind in EARLY_ARCS:
                    way = 'late' if kind in LATE_ARCS else 'early'
                    edits.append((timing, way))
                    continue
                raise liberty.LibertyError(f'line {timing.line}: pin {pin_name}: arc type {kind!r} '
                                           'is not known here')
            for (related, kind), groups in edge_groups.items():
                early_groups = [group for group in groups if 'sdf_cond' in group.attrs]
                late_groups = [group for group in groups if 'sdf_cond' not in group.attrs]
                if len(early_groups) != 1 or len(late_groups) != 1:
                    raise liberty.LibertyError(
                        f'pin {pin_name}: {len(groups)} {kind} arcs from {related}, '
                        'not one early (with an sdf_cond) and one late')
                edits.append((early_groups[0], 'early'))
                edits.append((late_groups[0], 'late'))
        replacements = []
        for timing, way in edits:
            factor = early if way == 'early' else late
            tables = [group for group in timing.groups if group.kind in DELAY_TABLES]
            if not tables:
                raise liberty.LibertyError(f'line {timing.line}: a {way} arc without delay tables')
            for group in tables:
                table = liberty.Table(group, templates)
                item = table.values_item
                rows = [[value * factor for value in row] for row in table.rows]
                replacements.append((item.start, item.end, liberty.values_text(rows)))
            counts[way] += 1
    except liberty.LibertyError as error:
        raise SystemExit(f'derate_view: {args.raw}: {error}')

    for start, end, new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]
    first_line_end = text.index('\n') + 1
    note = (f'/* Clock-to-output and clock-tree arcs derated by scripts/derate_view.py from the '
            f'constraints\' derates: late x{late:g}, early x{early:g}. */\n')
    text = text[:first_line_end] + note + text[first_line_end:]
    # The result must still read.
    try:
        liberty.parse(text)
    except liberty.LibertyError as error:
        raise SystemExit(f'derate_view: the derated view does not read: {error}')
    with open(args.out, 'w') as handle:
        handle.write(text)
    print(f'derate_view: {args.out}: {counts["late"]} late arcs x{late:g}, '
          f'{counts["early"]} early arcs x{early:g}; setup and hold arcs kept')


if __name__ == '__main__':
    sys.exit(main())
