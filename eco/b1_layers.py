#!/usr/bin/env python3
import argparse
import re
import sys


# Routing of every regular net as a set of (layer, shape) items: a segment's layer and
# points, or a via's name and place. Special nets (the grid) are read the same way.
def read_tech_vias(path):
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["LAYER"]:
            vias[name].append(words[1])
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


def read_routes(path):
    text = open(path).read()
    vias = {}
    via_section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if via_section:
        for entry in via_section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                if "+ LAYERS" in entry:
                    vias[match.group(1)] = sorted(set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)[0]))
                else:
                    vias[match.group(1)] = sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
    routes = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"\n{section} \d+ ;(.*?)\nEND {section}", text, re.S)
        if not match:
            if section == "NETS":
                raise SystemExit(f"b1_layers: {path} has no NETS section")
            continue
        for entry in re.split(r"\n\s*- ", match.group(1))[1:]:
            entry = entry.split(";")[0]
            name = entry.split()[0]
            shapes = set()
            for wiring in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
                wiring = " ".join(wiring.split())
                if wiring:
                    shapes.add(wiring)
            routes[(section, name)] = shapes
    return routes, vias


DEF_WORDS = {"RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"}


def layers_of(wiring, vias):
    words = wiring.split()
    layer = words[0]
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wiring)
    via = None
    for word in re.sub(r"\([^)]*\)", " ", wiring).split()[1:]:
        if word in DEF_WORDS or re.fullmatch(r"-?\d+", word):
            continue
        if word not in vias:
            raise SystemExit(f"b1_layers: {word} in '{wiring}' is neither a keyword nor a defined via")
        via = word
    found = set()
    if len(points) > 1 or via is None:
        found.add(layer)
    if via is not None:
        found.update(vias[via])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before, vias_before = read_routes(args.before)
    after, vias_after = read_routes(args.after)
    vias = read_tech_vias(args.tech_lef)
    vias.update(vias_before)
    vias.update(vias_after)
    layers = {}
    nets = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, set())
        new = after.get(key, set())
        if old == new:
            continue
        nets.append(key)
        for shape in old ^ new:
            for layer in layers_of(shape, vias):
                layers.setdefault(layer, set()).add(key)
    with open(args.report, "w") as out:
        out.write(f"nets whose wiring changed\t{len(nets)}\n")
        out.write(f"special nets among them\t{sum(1 for section, name in nets if section == 'SPECIALNETS')}\n")
        for layer in sorted(layers):
            out.write(f"layer {layer}\t{len(layers[layer])} nets\n")
        out.write("\n")
        for section, name in nets:
            out.write(f"{section.lower()} {name}\n")
    print(open(args.report).read().split("\n\n")[0])


if __name__ == "__main__":
    sys.exit(main())
