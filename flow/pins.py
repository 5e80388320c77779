#!/usr/bin/env python3
import argparse
import json
import re
import sys

# SIDES AND LAYERS
# Each rule is a port pattern, its edge and the layers it takes in turn. West and east
# pins run up the band. North and south pins stand over the two middle channels, so that
# their wires reach the band through rows that can take repeaters, not over the SRAMs.
RULES = [
    ("west", ("M4", "M6"), [r"lk0_rsp_", r"lk0_req_", r"clk$", r"rst_n$", r"lk1_req_", r"lk1_rsp_"]),
    ("north", ("M7",), [r"wf_valid$", r"wf_ready$", r"wf_target", r"wf_iova", r"wf_did", r"wf_pasid",
                        r"wf_data", r"wf_epoch"]),
    ("east", ("M4", "M6"), [r"cpl_", r"cmd_"]),
    ("south", ("M7",), [r"ring_in_", r"ring_clk$", r"ring_rst_n$", r"ring_out_", r"scan_en$", r"scan_in",
                        r"scan_out"]),
]

# Track offset and pitch, from the platform's tracks
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

EDGE_CLEARANCE = 2.0        # um kept free at each end of a pin span

HEADER = "# Pin order of almandine_iotlb, written by flow/pins.py order from the netlist's ports.\n" \
         "# Change the rules in that script and write it again; west and east run south to north,\n" \
         "# north and south run west to east.\n"


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"pins: no module {top} in {path}")
    ports = []
    for kind, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                             module.group(1)):
        for name in [n.strip() for n in names.split(",")]:
            if msb == "":
                ports.append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return ports


def bit_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match[1], int(match[2])) if match else (port, -1)


def write_order(args):
    ports = netlist_ports(args.netlist, args.top)
    taken = set()
    lines = []
    for side, layers, patterns in RULES:
        count = 0
        for pattern in patterns:
            group = [p for p in ports if p not in taken and re.match(pattern, p)]
            group.sort(key=lambda p: (first_index(ports, p), bit_key(p)[1]))
            for port in group:
                lines.append(f"{side} {layers[count % len(layers)]} {port}")
                taken.add(port)
                count += 1
    left = [p for p in ports if p not in taken]
    if left:
        sys.exit(f"pins: no side for {left}")
    with open(args.output, "w") as out:
        out.write(HEADER)
        out.write("\n".join(lines) + "\n")


def first_index(ports, port):
    base = bit_key(port)[0]
    for index, name in enumerate(ports):
        if bit_key(name)[0] == base:
            return index
    return 0


def read_order(path):
    order = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        side, layer, port = line.split()
        order.append((side, layer, port))
    return order


def spread(count, low, high, layer):
    offset, pitch = TRACKS[layer]
    first = int((low - offset) / pitch) + 1
    last = int((high - offset) / pitch)
    if last - first + 1 < 2 * count:
        sys.exit(f"pins: {count} pins on {layer} do not fit between {low} and {high}")
    step = (last - first) / max(count - 1, 1)
    return [round(offset + pitch * (first + round(i * step)), 3) for i in range(count)]


# Ports in order, cut into one run for each span by the spans' lengths
def share(ports, spans):
    total = sum(high - low for low, high in spans)
    parts, start, covered = [], 0, 0.0
    for low, high in spans:
        covered += high - low
        end = round(len(ports) * covered / total)
        parts.append(ports[start:end])
        start = end
    return parts


def write_tcl(args):
    order = read_order(args.order)
    layout = json.load(open(args.floorplan))
    _, _, die_x, die_y = layout["die"]
    band_low, band_high = layout["band"]
    channels = layout["channels"]
    inner = [(low + EDGE_CLEARANCE, high - EDGE_CLEARANCE) for low, high in channels[1:3]]
    spans = {
        "west": [(band_low + EDGE_CLEARANCE, band_high - EDGE_CLEARANCE)],
        "east": [(band_low + EDGE_CLEARANCE, band_high - EDGE_CLEARANCE)],
        "north": inner,
        "south": inner,
    }
    lines = []
    for side in ("west", "north", "east", "south"):
        pins = [(layer, port) for s, layer, port in order if s == side]
        for layer in sorted({layer for layer, _ in pins}):
            ports = [port for l, port in pins if l == layer]
            for part, (low, high) in zip(share(ports, spans[side]), spans[side]):
                for port, where in zip(part, spread(len(part), low, high, layer)):
                    x, y = {"west": (0, where), "east": (die_x, where), "north": (where, die_y),
                            "south": (where, 0)}[side]
                    lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x} {y}}} "
                                 f"-force_to_die_boundary")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    verbs = parser.add_subparsers(dest="verb", required=True)
    order = verbs.add_parser("order", help="write the pin order from the netlist's ports")
    order.add_argument("netlist")
    order.add_argument("--top", default="almandine_iotlb")
    order.add_argument("-o", "--output", required=True)
    place = verbs.add_parser("place", help="write the place_pin commands for a floorplan")
    place.add_argument("--order", required=True)
    place.add_argument("--floorplan", required=True)
    place.add_argument("--tcl", required=True)
    args = parser.parse_args()
    if args.verb == "order":
        write_order(args)
    else:
        write_tcl(args)


if __name__ == "__main__":
    main()
