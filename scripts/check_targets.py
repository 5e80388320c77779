#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
UTILIZATION = (0.65, 0.67)          # cells and SRAMs over the core, at the floorplan stage
ASPECT = 1.5                        # die height over width
ASPECT_TOLERANCE = 0.01
SIDES = [
    ("west", r"lk[01]_|clk$|rst_n$"),
    ("north", r"wf_"),
    ("east", r"cmd_|cpl_"),
    ("south", r"ring_|scan_"),
]
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
MACRO = "fakeram_256x128"
CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "ring_clk"}
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV)")


class Misses:
    def __init__(self):
        self.items = []

    def check(self, ok, what, detail=""):
        print(f"{'pass' if ok else 'MISS'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.items.append(what)


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = dict(re.findall(r"PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.S))
            masters[name] = {"size": (float(size[1]), float(size[2])) if size else (0.0, 0.0), "pins": pins,
                             "block": "CLASS BLOCK" in body}
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            masters.setdefault("/sites", {})[name] = (float(width), float(height))
    if len(masters) < 2:
        raise ValueError("no MACRO in the LEF files")
    return masters


# DEF
def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}", text, re.S | re.M)
    return match[1] if match else None


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = section(text, "COMPONENTS")
    if not units or not die or components is None:
        raise ValueError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units[1])
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "cells": {}, "pins": {}, "nets": {}, "wires": set()}

    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    for body in re.split(r"^\s*-\s+", components, flags=re.M)[1:]:
        words = body.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        layout["cells"][unescape(words[0])] = {
            "master": words[1],
            "at": (int(place[2]) / scale, int(place[3]) / scale) if place else None,
            "orient": place[4] if place else None,
        }

    pins = section(text, "PINS") or ""
    for body in re.split(r"^\s*-\s+", pins, flags=re.M)[1:]:
        name = unescape(body.split()[0])
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", body)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        layout["pins"][name] = {"at": (int(place[1]) / scale, int(place[2]) / scale) if place else None, "layers": layers,
                                "direction": direction[1] if direction else ""}

    nets = section(text, "NETS") or ""
    for body in re.split(r"^\s*-\s+", nets, flags=re.M)[1:]:
        name = unescape(body.split()[0])
        head = body.split("+", 1)[0]
        layout["nets"][name] = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["wires"] |= {layer for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", body)}
    return layout


def read_floorplan(path):
    """The flow's floorplan.json, with the synthesized cell area from netlist_facts.json beside it."""
    plan = json.loads(Path(path).read_text())
    facts = json.loads((Path(path).parent / "netlist_facts.json").read_text())
    orient = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    cells = {entry["name"]: {"master": MACRO, "at": (entry["x"], entry["y"]), "orient": orient.get(entry["orient"], entry["orient"])}
             for entry in plan["macros"]}
    return {"die": plan["die"], "core": plan["core"], "cell_area": facts["cell_area"], "rows": [], "cells": cells,
            "pins": {}, "nets": {}, "wires": set()}


def box(cell, masters):
    width, height = masters[cell["master"]]["size"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = cell["at"]
    return x, y, x + width, y + height


# CHECKS
def utilization(misses, layout, masters):
    if "core" in layout:
        left, bottom, right, top = layout["core"]
    elif layout["rows"]:
        sites = masters.get("/sites", {})
        if any(site not in sites for site, *_ in layout["rows"]):
            return misses.check(False, "utilization", "a row's site is in no LEF")
        left = min(x for _, x, _, _, _ in layout["rows"])
        bottom = min(y for _, _, y, _, _ in layout["rows"])
        right = max(x + count * step for _, x, _, count, step in layout["rows"])
        top = max(y + sites[site][1] for site, _, y, _, _ in layout["rows"])
    else:
        return misses.check(False, "utilization", "the floorplan has no core and no rows")
    core = (right - left) * (top - bottom)
    used = layout.get("cell_area", 0.0)
    used += sum(masters[cell["master"]]["size"][0] * masters[cell["master"]]["size"][1] for cell in layout["cells"].values())
    share = used / core
    misses.check(UTILIZATION[0] <= share <= UTILIZATION[1], "utilization",
                 f"{share:.1%} of a {right - left:.2f} x {top - bottom:.2f} um core (target {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%})")


def outline(misses, layout):
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    ratio = height / width
    misses.check(abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT, "outline",
                 f"{width:.2f} x {height:.2f} um, height over width {ratio:.3f} (target {ASPECT}, long edges west and east)")


def side_of(point, die):
    left, bottom, right, top = die
    x, y = point
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(gaps, key=gaps.get)


def pins(misses, layout):
    wrong, unplaced, high = [], [], []
    if not layout["pins"]:
        return misses.check(False, "pin sides", "the layout has no pins")
    for name, pin in sorted(layout["pins"].items()):
        wanted = next((side for side, pattern in SIDES if re.match(pattern, name)), None)
        if pin["at"] is None:
            unplaced.append(name)
            continue
        found = side_of(pin["at"], layout["die"])
        if wanted != found:
            wrong.append(f"{name} on {found}, wanted {wanted}")
        high += [f"{name} on {layer}" for layer in pin["layers"] if layer not in SIGNAL_LAYERS]
    misses.check(not wrong and not unplaced, "pin sides",
                 f"{len(layout['pins'])} pins" + (f", wrong: {wrong[:5]}" if wrong else "") + (f", unplaced: {unplaced[:5]}" if unplaced else ""))
    misses.check(not high, "pin layers", f"all on M1 to M7" if not high else str(high[:5]))


def macros(misses, layout, masters):
    placed = [(name, cell) for name, cell in layout["cells"].items() if cell["master"] == MACRO]
    if len(placed) != 24 or any(cell["at"] is None for _, cell in placed):
        return misses.check(False, "macro orientation", f"{len(placed)} placed {MACRO}, wanted 24")
    columns = sorted({round(cell["at"][0], 2) for _, cell in placed})
    wrong = []
    for name, cell in placed:
        index = columns.index(round(cell["at"][0], 2))
        wanted = "FN" if index % 2 == 0 else "N"
        if cell["orient"] != wanted:
            wrong.append(f"{name} {cell['orient']}, wanted {wanted}")
    misses.check(len(columns) == 8 and not wrong, "macro orientation",
                 f"{len(columns)} stacks, west stacks mirrored and east stacks not" if not wrong else str(wrong[:4]))


def keepouts(misses, layout, masters, halo):
    blocks = [box(cell, masters) for cell in layout["cells"].values() if cell["master"] == MACRO and cell["at"]]
    inside = []
    for name, cell in layout["cells"].items():
        if cell["at"] is None or masters[cell["master"]]["block"]:
            continue
        x0, y0, x1, y1 = box(cell, masters)
        for bx0, by0, bx1, by1 in blocks:
            if x0 < bx1 + halo[0] and x1 > bx0 - halo[0] and y0 < by1 + halo[1] and y1 > by0 - halo[1]:
                inside.append(name)
                break
    misses.check(not inside, "keep-outs", f"no cell within {halo[0]} x {halo[1]} um of an SRAM" if not inside
                 else f"{len(inside)} cells, such as {inside[:3]}")


def routing(misses, layout, settings):
    above = sorted(layout["wires"] - SIGNAL_LAYERS)
    misses.check(not above, "signal wires", "none above M7" if not above else f"on {above}")
    layers = []
    for path in settings:
        text = Path(path).read_text()
        layers += re.findall(r"MAX_ROUTING_LAYER\s*\??[:+]?=\s*(\S+)", text)
        layers += [match.split("-")[-1] for match in re.findall(r"set_routing_layers\b[^\n]*-signal\s+(\S+)", text)]
    if not layers:
        return misses.check(False, "routing layer setting", "no MAX_ROUTING_LAYER or set_routing_layers -signal in the settings")
    misses.check(all(layer in SIGNAL_LAYERS for layer in layers), "routing layer setting", f"top signal layer {sorted(set(layers))}")


def chains(misses, layout, masters):
    loads, drivers = defaultdict(list), {}
    for net, ends in layout["nets"].items():
        for owner, pin in ends:
            if owner == "PIN":
                direction = layout["pins"].get(pin, {}).get("direction", "")
                drives = direction == "INPUT"
            else:
                cell = layout["cells"].get(owner)
                drives = cell is not None and masters[cell["master"]]["pins"].get(pin) == "OUTPUT"
            if drives:
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    pin_net = {(owner, pin): net for net, ends in layout["nets"].items() for owner, pin in ends}
    flops = {name for name, cell in layout["cells"].items() if SCAN_FLOP.match(cell["master"])}

    def clock_port(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(32):
            if net is None or net not in drivers:
                return None
            owner, pin = drivers[net]
            if owner == "PIN":
                return pin
            master = layout["cells"][owner]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((owner, source))
        return None

    def next_flop(net):
        """The scan flop or scan output that this net feeds through buffers and inverters."""
        front, seen = [net], set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    return ("out", pin)
                if owner in flops and pin == "SI":
                    return ("flop", owner)
                if owner != "PIN" and PASS_THROUGH.match(layout["cells"][owner]["master"]):
                    out = next((p for p, d in masters[layout["cells"][owner]["master"]]["pins"].items() if d == "OUTPUT"), None)
                    if out and (owner, out) in pin_net:
                        front.append(pin_net[(owner, out)])
        return None

    on_chain, lengths, problems = set(), {}, []
    for index, domain in CHAINS.items():
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        members, end = [], None
        while net is not None and len(members) <= len(flops):
            step = next_flop(net)
            if step is None:
                break
            if step[0] == "out":
                end = step[1]
                break
            members.append(step[1])
            net = pin_net.get((step[1], "QN"))
        if end != f"scan_out[{index}]" or not members:
            problems.append(f"chain {index} from scan_in[{index}] ends at {end or 'nothing'} after {len(members)} flops")
            continue
        foreign = [flop for flop in members if clock_port(flop) != domain]
        if foreign:
            problems.append(f"chain {index} holds {len(foreign)} flops not on {domain}, such as {foreign[0]}")
        lengths[index] = len(members)
        on_chain |= set(members)
    left = flops - on_chain
    if left:
        problems.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    core = [lengths[index] for index in lengths if CHAINS[index] == "clk"]
    if len(core) == 3 and max(core) - min(core) > max(1, 0.01 * sum(core) / 3):
        problems.append(f"core chains unbalanced: {core}")
    misses.check(not problems and len(lengths) == len(CHAINS), "scan chains",
                 f"{len(lengths)} chains of {[lengths.get(index) for index in CHAINS]} flops" if not problems else "; ".join(problems))


def chain_file(misses, path, layout, masters):
    """The flow's chain list must name the flops in the order that the nets connect them."""
    listed = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            chain, bit, instance, _ = line.split()
            listed[int(chain)].append((int(bit), unescape(instance)))
    pin_net = {(owner, pin): net for net, ends in layout["nets"].items() for owner, pin in ends}
    wrong = []
    for chain, flops in sorted(listed.items()):
        names = [name for _, name in sorted(flops)]
        for before, after in zip(names, names[1:]):
            if pin_net.get((before, "QN")) is None or pin_net.get((after, "SI")) is None:
                wrong.append(f"chain {chain}: {before} or {after} is not a placed scan flop")
                break
    misses.check(sorted(listed) == sorted(CHAINS) and not wrong, "scan chain list",
                 f"{len(listed)} chains listed" + (f", {wrong[0]}" if wrong else ""))


def flow_halo(pdn):
    match = re.search(r"-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)", Path(pdn).read_text())
    if not match:
        raise ValueError(f"{pdn} sets no -halo_width_x and -halo_width_y")
    return float(match[1]), float(match[2])


def flow_constants(path):
    spec = importlib.util.spec_from_file_location("floorplan_settings", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's DEF, or its floorplan.json")
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", help="the flow's list of chain members")
    parser.add_argument("--lef", action="append", help="LEF files; the kit's by default")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--settings", action="append", default=[], help="files that set the routing layers")
    args = parser.parse_args()
    lefs = args.lef or [kit / "asap7_tech_1x_201209.lef", *(kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
                        kit / "fakeram_256x128.lef"]

    misses = Misses()
    try:
        masters = read_lefs(lefs)
        floorplan = read_floorplan(args.floorplan) if args.floorplan.endswith(".json") else read_def(args.floorplan)
        placed = read_def(args.placed)
        halo = flow_halo(Path(args.flow) / "pdn.tcl")
        settings = flow_constants(Path(args.flow) / "floorplan.py")
        unknown = sorted({cell["master"] for layout in (floorplan, placed) for cell in layout["cells"].values()} - masters.keys())
        if unknown:
            raise ValueError(f"cells with no LEF: {unknown[:5]}")
        for path in args.settings:
            Path(path).read_text()
        if args.chains:
            Path(args.chains).read_text()
    except (OSError, ValueError, KeyError, SyntaxError, AttributeError, ImportError) as error:
        print(f"check_targets: cannot read the inputs: {error}")
        return 2

    # SETTINGS
    misses.check(getattr(settings, "UTILIZATION", None) == 0.66, "utilization setting", f"{getattr(settings, 'UTILIZATION', None)}")
    misses.check(getattr(settings, "ASPECT", None) == ASPECT, "aspect setting", f"{getattr(settings, 'ASPECT', None)}")

    # FLOORPLAN
    utilization(misses, floorplan, masters)
    outline(misses, floorplan)
    macros(misses, floorplan, masters)

    # PLACED DESIGN
    pins(misses, placed)
    macros(misses, placed, masters)
    keepouts(misses, placed, masters, halo)
    routing(misses, placed, args.settings)
    chains(misses, placed, masters)
    if args.chains:
        chain_file(misses, args.chains, placed, masters)

    if misses.items:
        print(f"check_targets: {len(misses.items)} targets missed")
        return 1
    print("check_targets: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
