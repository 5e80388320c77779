#!/usr/bin/env python3
"""Compares a timing view's port arcs with the block's own timing at the same corner.

    check_views.py --lib VIEW.lib --reference REFERENCE.json --sdc SDC --pending FILE [--tolerance 3]

The reference is what the router's timing analysis gives for the routed block at the
view's corner, in the session that the view is written in (flow/views.tcl, view
reference): for each input and clock, the setup and hold requirement at the port against
the clock's edge; for each output and clock, the latest and earliest arrival after the
edge; for each clock, the latest and earliest arrival at its registers. All carry the
constraints' derates and leave the clock uncertainty out. Each is compared with the
view's arc looked up at what the session had: the transition that the reference gives
at every port, clocks included (0 where the constraints drive no port), and the output
load that the SDC sets, to which the output pin's own capacitance is added, as timing
analysis at the chip adds it.

Every arc of the view must have its path in the reference, and every reference path its
arc. A difference over the tolerance, a missing arc or path, or anything unread fails. The
differences of one kind of arc (setup, hold, late, early, tree_late, tree_early) are shown
as open instead where the pending file lists view_KIND_arcs; the others still fail. Ports
whose block paths start unclocked under a maximum delay (the resets) are noted, not
compared.
"""

import argparse
import json
import re
import sys

import liberty

LOAD = re.compile(r'^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*(#.*)?$')
EDGE_TABLES = {'rise': 'cell_rise', 'fall': 'cell_fall'}
CHECK_TABLES = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
KIND_TYPES = {'setup': 'setup_rising', 'hold': 'hold_rising',
              'late': 'rising_edge', 'early': 'rising_edge'}
SHOWN = 40


def read_load(path):
    loads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if 'set_load' not in line or line.lstrip().startswith('#'):
                continue
            match = LOAD.match(line)
            if not match:
                raise SystemExit(f'check_views: {path}:{number}: cannot read {line.strip()!r}')
            loads.append(float(match.group(1)))
    if len(loads) != 1:
        raise SystemExit(f'check_views: {path} sets {len(loads)} output loads, not one')
    return loads[0]


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('#'):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lib', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--sdc', required=True, help='the SDC with the output load')
    parser.add_argument('--tolerance', type=float, default=3.0, help='ps (default 3)')
    parser.add_argument('--pending', required=True,
                        help='open items: a key view_KIND_arcs holds that kind\'s misses open')
    args = parser.parse_args()

    load = read_load(args.sdc)
    pending = read_pending(args.pending)
    with open(args.reference) as handle:
        reference = json.load(handle)
    failures = []     # (kind or None, text); a kind's misses may be listed in the pending file
    notes = []
    compared = {}
    worst = {}

    def compare(kind, what, view_value, block_value):
        compared[kind] = compared.get(kind, 0) + 1
        difference = view_value - block_value
        lowest, highest = worst.get(kind, ((difference, what), (difference, what)))
        worst[kind] = (min(lowest, (difference, what)), max(highest, (difference, what)))
        if abs(difference) > args.tolerance:
            failures.append((kind, f'{what}: view {view_value:.2f} ps, block {block_value:.2f} ps, '
                            f'{difference:+.2f} ps (at most {args.tolerance:g})'))

    try:
        library = liberty.parse(open(args.lib).read())
        if library.attrs.get('time_unit') != '1ps':
            raise liberty.LibertyError(f'time unit {library.attrs.get("time_unit")!r}, not 1ps')
        units = library.complex_named('capacitive_load_unit')
        if len(units) != 1 or [arg.lower() for arg in units[0].args] != ['1', 'ff']:
            raise liberty.LibertyError('the capacitance unit is not 1 fF')
        templates = liberty.templates_of(library)
        cell = liberty.cell_of(library, reference['design'])
        pins = liberty.pins_of(cell)
        transition = float(reference['transition'])
        point = {'related_pin_transition': transition, 'constrained_pin_transition': transition,
                 'input_net_transition': transition, 'total_output_net_capacitance': load}

        def lookup(timing, table_kind, pin=None, way='late'):
            tables = timing.subgroups(table_kind)
            if len(tables) != 1:
                raise liberty.LibertyError(f'line {timing.line}: {len(tables)} {table_kind} tables')
            at = dict(point)
            if pin is not None:
                # The net's total capacitance holds the output pin's own, as timing analysis
                # counts it at the chip: the upper end of its range late, the lower early.
                at['total_output_net_capacitance'] = load + pin_capacitance(
                    pin, 'rise' if table_kind == 'cell_rise' else 'fall', way)
            return liberty.Table(tables[0], templates).lookup(at)

        def pin_capacitance(pin, rf, way):
            ranges = pin.complex_named(f'{rf}_capacitance_range')
            if ranges:
                low, high = liberty.numbers(ranges[0].args, ranges[0].line)
                return high if way == 'late' else low
            for name in (f'{rf}_capacitance', 'capacitance'):
                if name in pin.attrs:
                    return float(pin.attrs[name])
            raise liberty.LibertyError(f'line {pin.line}: pin {pin.name()} has no capacitance')

        # Each arc of the view, by (port, clock, kind).
        arcs = {}
        for name, pin in pins.items():
            for timing in pin.subgroups('timing'):
                timing_type = timing.attrs.get('timing_type')
                related = timing.attrs.get('related_pin')
                if timing_type in ('setup_rising', 'hold_rising'):
                    kind = timing_type.split('_')[0]
                elif timing_type == 'rising_edge':
                    kind = 'early' if 'sdf_cond' in timing.attrs else 'late'
                elif timing_type in ('max_clock_tree_path', 'min_clock_tree_path'):
                    kind = 'tree_late' if timing_type.startswith('max') else 'tree_early'
                elif timing_type in ('min_pulse_width', 'minimum_period'):
                    continue    # the registers' own limits, with no path to compare
                else:
                    raise liberty.LibertyError(f'line {timing.line}: pin {name}: arc type '
                                               f'{timing_type!r} is not compared here')
                key = (name, related if kind.startswith(('setup', 'hold', 'late', 'early')) else name, kind)
                if key in arcs:
                    raise liberty.LibertyError(f'line {timing.line}: pin {name}: two {kind} arcs')
                arcs[key] = timing

        seen = set()
        unclocked = set()
        for clock, figures in reference['clocks'].items():
            port = figures['port']
            for kind in ('tree_late', 'tree_early'):
                key = (port, port, kind)
                if key not in arcs:
                    failures.append((None, f'{port}: no {kind.replace("_", " ")} arc in the view'))
                    continue
                seen.add(key)
                for rf in ('rise', 'fall'):
                    compare(kind, f'{port} {kind} {rf}', lookup(arcs[key], EDGE_TABLES[rf]),
                            figures[kind][rf])
        for port, entry in reference['ports'].items():
            for clock, checks in entry['clocks'].items():
                for kind, edges in checks.items():
                    key = (port, clock, kind)
                    if key not in arcs:
                        failures.append((None, f'{port}: the block has a {kind} path from {clock}, '
                                         'the view no arc'))
                        continue
                    seen.add(key)
                    tables = CHECK_TABLES if kind in ('setup', 'hold') else EDGE_TABLES
                    if 'unclocked' in edges.values():
                        notes.append(f'{port} {kind} from {clock}: not compared, the block times '
                                     'it as a path from an unclocked port under a maximum delay')
                        unclocked.add(port)
                        seen.add(key)
                        continue
                    for rf in ('rise', 'fall'):
                        if rf not in edges:
                            failures.append((None, f'{port} {kind} {rf} from {clock}: no path in the block'))
                            continue
                        if kind in ('setup', 'hold'):
                            view_value = lookup(arcs[key], tables[rf])
                        else:
                            view_value = lookup(arcs[key], tables[rf], pins[port], kind)
                        compare(kind, f'{port} {kind} {rf} ({clock})', view_value, edges[rf])
        for key in sorted(set(arcs) - seen):
            if key[0] not in unclocked:
                failures.append((None, f'{key[0]}: the view has a {key[2]} arc from {key[1]}, '
                                       'the block no such path'))
    except (liberty.LibertyError, KeyError, TypeError, ValueError) as error:
        print(f'check_views: {args.lib}: cannot compare: {error!r}')
        return 1

    print(f'check_views: {args.lib} against the block at {reference["corner"]}, '
          f'port transition {transition:g} ps, output load {load:g} fF, tolerance {args.tolerance:g} ps')
    for kind in ('setup', 'hold', 'late', 'early', 'tree_late', 'tree_early'):
        if kind in compared:
            (low, low_what), (high, high_what) = worst[kind]
            print(f'  {kind:10s} {compared[kind]:5d} arcs, view minus block from {low:+.2f} ps ({low_what}) '
                  f'to {high:+.2f} ps ({high_what})')
    for kind in ('setup', 'hold', 'late', 'early', 'tree_late', 'tree_early'):
        if not compared.get(kind):
            failures.append((None, f'no {kind} arc was compared'))
    for note in notes:
        print(f'note {note}')
    failed = 0
    held_open = {}
    for kind, text in failures:
        key = f'view_{kind}_arcs' if kind else None
        if key and key in pending:
            held_open[key] = held_open.get(key, 0) + 1
            shown = 'open'
        else:
            failed += 1
            shown = 'FAIL'
        if failed + sum(held_open.values()) <= SHOWN:
            print(f'{shown} {text}')
    if len(failures) > SHOWN:
        print(f'... and {len(failures) - SHOWN} more')
    for key, count in sorted(held_open.items()):
        print(f'open  {count} arcs over the tolerance (listed as {key})')
    if failed:
        print(f'check_views: {failed} failures')
        return 1
    if held_open:
        print('check_views: every other port arc within the tolerance')
        return 0
    print('check_views: every port arc within the tolerance')
    return 0


if __name__ == '__main__':
    sys.exit(main())
