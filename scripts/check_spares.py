#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_bench import Failure, Netlist, unescape  # noqa: E402

# LIMITS
# Design Specification, section Spare cells
MAX_DISTANCE = 30.0         # um from any row site to the nearest group's centre
SHARE = (0.75, 1.25)        # spare cells, percent of the standard-cell area
RING_REACH = 15.0           # um from the median of the ring node's cells
GROUP_REACH = 4.0           # um from a group's centre to any of its cells
CLOCK_PORTS = ("clk", "ring_clk")
ROW_HEIGHT = 0.27

# GROUP MIX
# Each kind with its count and the masters that serve for it
MIX = {
    "scan flop": (1, ("SDFHx1",)),
    "inverter": (3, ("INVx1", "INVx2")),
    "buffer": (1, ("BUFx4f", "BUFx4")),
    "nand": (2, ("NAND2x1",)),
    "nor": (2, ("NOR2x1",)),
    "and-or-invert": (1, ("AOI22x1",)),
    "or-and-invert": (1, ("OAI22x1",)),
    "xor": (1, ("XOR2xp5",)),
    "tie low": (1, ("TIELOx1",)),
    "tie high": (1, ("TIEHIx1",)),
}
FLAVOUR = "_ASAP7_75t_R"
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z]+\d+)$")

CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")


def kind_of(master):
    base = master[:-len(FLAVOUR)] if master.endswith(FLAVOUR) else None
    for kind, (_, names) in MIX.items():
        if base in names:
            return kind
    return None


# LEF
def read_lef(paths):
    """Masters by name: class, width, height, and pin directions."""
    masters = {}
    for path in paths:
        master, pin = None, None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = {"class": None, "size": None, "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Failure(f"{path} line {number}: cannot read {line.strip()!r}")
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    master, pin = None, None
    if not masters:
        raise Failure(f"no MACRO in {', '.join(map(str, paths))}")
    return masters


# DEF
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


class Layout:
    def __init__(self, path, masters):
        self.masters = masters
        self.rows = []                          # (x, y, sites, step) in um
        self.components = {}                    # name -> (master, status, x, y)
        self.nets = {}                          # name -> [(instance or PIN, pin)]
        self.read(Path(path))

    def read(self, path):
        scale, section, statement, wiring = None, None, [], False
        with path.open() as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        scale = float(words[3])
                    elif words[0] == "ROW":
                        self.rows.append(self.row(words, scale, path, number))
                    elif words[0] in ("COMPONENTS", "NETS"):
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    if statement or wiring:
                        raise Failure(f"{path} line {number}: {section} ends inside a statement")
                    section = None
                    continue

                # A net's connections come before its first '+', and its wiring after it.
                if not wiring:
                    if section == "NETS" and "+" in words:
                        words = words[:words.index("+")]
                        wiring = True
                    statement += words
                if not line.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    self.component(statement, scale, path, number)
                else:
                    self.net(statement, path, number)
                statement, wiring = [], False
        if section is not None:
            raise Failure(f"{path} ends inside {section}")
        if scale is None or not self.rows or not self.components or not self.nets:
            raise Failure(f"{path} lacks units, rows, components or nets")

    @staticmethod
    def row(words, scale, path, number):
        try:
            do = words.index("DO")
            step = words.index("STEP")
            return (int(words[3]) / scale, int(words[4]) / scale, int(words[do + 1]), int(words[step + 1]) / scale)
        except (ValueError, IndexError, TypeError):
            raise Failure(f"{path} line {number}: cannot read row {' '.join(words)!r}")

    def component(self, words, scale, path, number):
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path} line {number}: cannot read component {' '.join(words[:4])!r}")
        name, master = unescape(words[1]), words[2]
        if master not in self.masters:
            raise Failure(f"{path} line {number}: {name} is of {master}, which no LEF gives")
        status, x, y = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    status = word
                    x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
                    orient = words[index + 5].rstrip(";")
                except (IndexError, ValueError):
                    raise Failure(f"{path} line {number}: cannot read the place of {name}")
                if orient not in ORIENTS:
                    raise Failure(f"{path} line {number}: orientation {orient!r} of {name}")
                if orient in ("E", "W", "FE", "FW"):
                    status += " turned"
        self.components[name] = (master, status, x, y)

    def net(self, words, path, number):
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path} line {number}: cannot read net {' '.join(words[:4])!r}")
        text = " ".join(words[2:]).rstrip(";")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        self.nets[unescape(words[1])] = [(unescape(owner), pin) for owner, pin in pins]

    def size(self, name):
        return self.masters[self.components[name][0]]["size"]

    def box(self, name):
        _, _, x, y = self.components[name]
        width, height = self.size(name)
        return x, y, x + width, y + height


class Connections:
    """Pins and nets of a layout or a netlist, with every net's drivers."""

    def __init__(self, masters):
        self.masters = masters
        self.cell = {}                          # instance -> master
        self.pins = defaultdict(dict)           # instance -> pin -> net
        self.drivers = defaultdict(list)        # net -> [(instance, pin)]
        self.ports = {}                         # net -> port on it
        self.aliases = {}                       # net -> net it copies

    def add(self, instance, master, pin, net):
        self.cell[instance] = master
        self.pins[instance][pin] = net
        direction = self.masters.get(master, {}).get("pins", {}).get(pin)
        if direction == "OUTPUT":
            self.drivers[net].append((instance, pin))

    def trace_clock(self, net):
        """(port, inverted, stages, problem) for the clock net of a flop."""
        inverted, stages = False, 0
        for _ in range(64):
            if net in self.ports:
                return self.ports[net], inverted, stages, None
            drivers = self.drivers.get(net, [])
            if not drivers and net in self.aliases:
                net = self.aliases[net]
                continue
            if len(drivers) != 1:
                return None, inverted, stages, f"net {net} has {len(drivers)} drivers"
            instance, _ = drivers[0]
            master = self.cell[instance]
            if CLOCK_GATE.match(master):
                return None, inverted, stages, f"passes the clock gate {instance} ({master})"
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return None, inverted, stages, f"ends at {instance} ({master})"
            if "A" not in self.pins[instance]:
                return None, inverted, stages, f"{instance} ({master}) has no input A"
            inverted ^= INVERTER.match(master) is not None
            stages += 1
            net = self.pins[instance]["A"]
        return None, inverted, stages, f"no port within 64 stages, at net {net}"


def layout_connections(layout):
    connections = Connections(layout.masters)
    for net, pins in layout.nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                connections.ports[net] = pin
            elif owner in layout.components:
                connections.add(owner, layout.components[owner][0], pin, net)
            else:
                raise Failure(f"net {net} names {owner}, which is no component")
    return connections


# REGIONS
def regions_of(layout):
    """Region name for every row: band, rows north or south of the stacks, or a bank's channel."""
    spans = []
    for name, (master, status, x, y) in layout.components.items():
        if layout.masters[master]["class"] == "BLOCK" and status:
            _, low, _, high = layout.box(name)
            spans.append([low, high])
    if not spans:
        raise Failure("no placed macro to find the regions from")
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1] + 2.0:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    parts = ["south", "north"] if len(merged) == 2 else [f"stack row {index}" for index in range(len(merged))]
    edges = sorted({round(row[0], 3) for row in layout.rows
                    if any(low < row[1] + ROW_HEIGHT / 2 < high for low, high in merged)})
    names = []
    for x, y, sites, step in layout.rows:
        middle = y + ROW_HEIGHT / 2
        part = next((index for index, (low, high) in enumerate(merged) if low < middle < high), None)
        if part is not None:
            names.append(f"bank {edges.index(round(x, 3))} {parts[part]}")
        elif middle < merged[0][0]:
            names.append("south rows")
        elif middle > merged[-1][1]:
            names.append("north rows")
        else:
            names.append("band rows")
    return names


# CENSUS
def group_problems(layout, connections, members):
    """What a group lacks, and the clock port of its flop."""
    masters = layout.masters
    problems, domain = [], None
    kinds = {name: kind_of(layout.components[name][0]) for name in members}
    counts = Counter(kinds.values())
    for kind, (count, names) in MIX.items():
        if counts[kind] != count:
            problems.append(f"{counts[kind]} {kind} cells ({' or '.join(names)}), not {count}")
    odd = sorted(layout.components[name][0] for name in members if kinds[name] is None)
    if odd:
        problems.append(f"cells outside the mix: {', '.join(odd)}")
    if sum(layout.components[name][0].startswith("INVx2") for name in members) > 1:
        problems.append("more than one INVx2")
    loose = [name for name in members if layout.components[name][1] != "FIXED"]
    if loose:
        problems.append(f"{len(loose)} cells not fixed, such as {loose[0]}")

    lows = [name for name in members if kinds[name] == "tie low"]
    low = connections.pins[lows[0]].get("L") if len(lows) == 1 else None
    if low is None:
        problems.append("no TIELO net")
    else:
        strangers = [owner for owner, _ in layout.nets[low] if owner not in members]
        if strangers:
            problems.append(f"its tie net {low} also reaches {strangers[0]}")

    for name in members:
        wired = connections.pins[name]
        if kinds[name] == "tie high" and wired.get("H"):
            problems.append(f"{name} drives {wired['H']}")
        if kinds[name] in (None, "tie low", "tie high"):
            continue
        if kinds[name] == "scan flop":
            if wired.get("D") != low:
                problems.append(f"{name} D is not on the group's TIELO")
            if not wired.get("SI") or not wired.get("QN"):
                problems.append(f"{name} is on no scan chain (SI or QN open)")
            if connections.trace_clock(wired.get("SE", ""))[0] != "scan_en":
                problems.append(f"{name} SE does not come from scan_en")
            port, inverted, _, problem = connections.trace_clock(wired.get("CLK", ""))
            if problem:
                problems.append(f"{name} clock {problem}")
            elif port not in CLOCK_PORTS or inverted:
                problems.append(f"{name} clock from {port}{', inverted' if inverted else ''}")
            else:
                domain = port
            continue
        for pin, direction in masters[layout.components[name][0]]["pins"].items():
            if direction == "INPUT" and wired.get(pin) != low:
                problems.append(f"{name}/{pin} is not tied to the group's TIELO")
            if direction == "OUTPUT" and wired.get(pin):
                problems.append(f"{name}/{pin} drives {wired[pin]}")

    boxes = [layout.box(name) for name in members if layout.components[name][1]]
    centre = None
    if len(boxes) != len(members):
        problems.append("cells without a place")
    elif boxes:
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        reach = math.hypot(x1 - x0, y1 - y0) / 2
        if reach > GROUP_REACH:
            problems.append(f"cells spread {reach:.1f} um from its centre, over {GROUP_REACH} um")
    return problems, domain, centre


def farthest_sites(layout, region_of_row, centres):
    """Per region, the farthest row site from its nearest group: (um, x, y)."""
    points = numpy.array(list(centres))
    worst = {}
    for (x, y, sites, step), region in zip(layout.rows, region_of_row):
        xs = x + (numpy.arange(sites) + 0.5) * step
        middle = y + ROW_HEIGHT / 2
        if len(points):
            distance = numpy.sqrt(((xs[:, None] - points[None, :, 0]) ** 2
                                   + (middle - points[None, :, 1]) ** 2).min(axis=1))
        else:
            distance = numpy.full(len(xs), math.inf)
        index = int(distance.argmax())
        if region not in worst or distance[index] > worst[region][0]:
            worst[region] = (float(distance[index]), float(xs[index]), middle)
    return worst


def census(arguments):
    masters = read_lef(arguments.lef)
    layout = Layout(arguments.def_file, masters)
    connections = layout_connections(layout)
    region_of_row = regions_of(layout)
    results = []

    # GROUPS
    groups = defaultdict(list)
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match[1])].append(name)
        else:
            results.append((False, f"{name}: a spare cell outside the naming spare_gNN_<cell><k>"))
    group_failures, domains, centres = [], {}, {}
    for number in sorted(groups):
        problems, domain, centre = group_problems(layout, connections, groups[number])
        group_failures += [f"spare_g{number:02d}: {problem}" for problem in problems]
        if domain:
            domains[number] = domain
        if centre:
            centres[number] = centre
    complete = len(groups) - len({line.split(":")[0] for line in group_failures})
    results.append((bool(groups) and not group_failures,
                    f"{complete} of {len(groups)} groups complete, tied, fixed and clocked from a clock port"))
    results += [(False, line) for line in group_failures]

    # REGIONS AND DISTANCE
    row_boxes = [(x, y, x + sites * step, y + ROW_HEIGHT) for x, y, sites, step in layout.rows]

    def region_at(px, py):
        def gap(box):
            return math.hypot(max(box[0] - px, 0, px - box[2]), max(box[1] - py, 0, py - box[3]))
        return region_of_row[min(range(len(row_boxes)), key=lambda index: gap(row_boxes[index]))]

    group_region = {number: region_at(*centre) for number, centre in centres.items()}
    worst = farthest_sites(layout, region_of_row, centres.values())
    for region in sorted(worst):
        count = sum(1 for value in group_region.values() if value == region)
        distance, x, y = worst[region]
        results.append((count > 0, f"{region}: {count} group{'' if count == 1 else 's'}"))
        results.append((distance <= MAX_DISTANCE, f"{region}: farthest site {distance:.1f} um from a group "
                        f"(at {x:.2f} {y:.2f}), limit {MAX_DISTANCE:.0f} um"))

    # AREA SHARE
    cell_area = spare_area = 0.0
    for name, (master, _, _, _) in layout.components.items():
        if masters[master]["class"] != "CORE" or master.startswith("FILLER"):
            continue
        width, height = masters[master]["size"]
        cell_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    results.append((SHARE[0] <= share <= SHARE[1], f"spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 "
                    f"of standard cells, {share:.2f}%, band {SHARE[0]}% to {SHARE[1]}%"))

    # RING DOMAIN
    ring = [layout.box(name) for name in layout.components
            if name.startswith("u_ring.") and layout.components[name][1]]
    ring_groups = [number for number, port in domains.items() if port == "ring_clk"]
    if ring:
        node = (statistics.median((box[0] + box[2]) / 2 for box in ring),
                statistics.median((box[1] + box[3]) / 2 for box in ring))
        near = [number for number in ring_groups if math.dist(centres[number], node) <= RING_REACH]
        results.append((bool(near), f"{len(near)} of {len(ring_groups)} ring_clk groups within {RING_REACH:.0f} um "
                        f"of the ring node (median cell at {node[0]:.2f} {node[1]:.2f})"))
    else:
        results.append((False, "no placed cell of the ring node (u_ring.*)"))

    # REPORT
    print(f"{'group':10} {'region':14} {'clock':9} {'x um':>8} {'y um':>8}")
    for number in sorted(groups):
        x, y = centres.get(number, (math.nan, math.nan))
        print(f"spare_g{number:02d}  {group_region.get(number, '-'):14} {domains.get(number, '-'):9} {x:8.2f} {y:8.2f}")
    by_type = Counter(layout.components[name][0] for members in groups.values() for name in members)
    print("cells by type: " + ", ".join(f"{count} {master}" for master, count in sorted(by_type.items())))
    failed = 0
    for met, text in results:
        print(f"{'pass' if met else 'FAIL'}  {text}")
        failed += not met
    print(f"spare census {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


# CLOCKS IN THE NETLIST
def clocks(arguments):
    masters = read_lef(arguments.lef)
    if not Path(arguments.netlist).is_file():
        raise Failure(f"missing {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    connections = Connections(masters)
    for cell, name, pins in netlist.instances:
        if cell not in masters:
            raise Failure(f"{name} is of {cell}, which no LEF gives")
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections.add(unescape(name), cell, pin, bits[0])
    for port, (direction, msb, lsb) in netlist.ports.items():
        if direction == "input" and msb is None:
            connections.ports[port] = port
    connections.aliases = dict(netlist.aliases)

    flops = sorted(name for name, cell in connections.cell.items()
                   if name.startswith("spare_") and cell.startswith("SDFH"))
    failed, reached = 0, Counter()
    for name in flops:
        port, inverted, stages, problem = connections.trace_clock(connections.pins[name].get("CLK", ""))
        if problem or port not in CLOCK_PORTS or inverted:
            failed += 1
            reason = problem or (f"reaches {port} inverted" if inverted else f"reaches {port}")
            print(f"FAIL  {name}: clock {reason}")
        else:
            reached[port] += 1
            print(f"pass  {name}: {port}, {stages} buffer or inverter stages")
    if not flops:
        failed += 1
        print("FAIL  no spare flop (spare_*, SDFH*) in the netlist")
    print(f"spare clocks {'FAIL' if failed else 'PASS'}: {len(flops)} spare flops, "
          + ", ".join(f"{count} on {port}" for port, count in sorted(reached.items())))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("census", help="spare groups of a routed DEF")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    second = steps.add_parser("clocks", help="clock of every spare flop in a netlist")
    second.add_argument("--netlist", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        return census(arguments) if arguments.step == "census" else clocks(arguments)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_spares: cannot run: {error}")
        return 2
    except Exception as error:
        # Exit 1 means a miss, so an unforeseen fault must not end with it.
        print(f"check_spares: cannot run: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
