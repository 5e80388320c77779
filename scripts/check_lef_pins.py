#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

SIDES = ("west", "east", "north", "south")

# The pin script spreads each layer of an edge over its own tracks, so neighbours on two
# layers can stand side by side in either order. Along an edge a port may therefore sit
# one place from its place in the order, while each layer keeps the order exactly.
PLACE_SLACK = 1

# Shapes this close to the outline count as on it (um)
EDGE_REACH = 0.001


class Unreadable(Exception):
    pass


def read_order(path):
    order = []
    seen = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[0] not in SIDES:
            raise Unreadable(f"{path} line {number} cannot be read: {line}")
        if words[2] in seen:
            raise Unreadable(f"{path} line {number} repeats {words[2]}")
        seen.add(words[2])
        order.append(tuple(words))
    if not order:
        raise Unreadable(f"{path} gives no ports")
    return order


# LEF READING
# Blocks that open with a name and close with END and that name, and those that close
# with a bare END. Anything else is a statement that ends with a semicolon.
NAMED = {None: ("MACRO", "SITE"), "MACRO": ("PIN",)}
BARE = {None: ("UNITS", "PROPERTYDEFINITIONS"), "MACRO": ("OBS",), "PIN": ("PORT",)}


def lef_statements(text):
    """(enclosing blocks, words) for every statement outside PROPERTYDEFINITIONS and UNITS"""
    words = []
    for line in text.splitlines():
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    stack = []
    at = 0
    while at < len(words):
        word = words[at]
        kind = stack[-1][0] if stack else None
        if word == "END":
            if not stack:
                if words[at + 1:at + 2] == ["LIBRARY"]:
                    return
                raise Unreadable(f"END {' '.join(words[at + 1:at + 2])} closes nothing")
            closed, name = stack.pop()
            if closed in ("PORT", "OBS"):
                at += 1
            else:
                if words[at + 1:at + 2] != [name]:
                    raise Unreadable(f"{closed} {name} closed by END {' '.join(words[at + 1:at + 2])}")
                at += 2
            continue
        if kind in ("UNITS", "PROPERTYDEFINITIONS"):
            end = words.index(";", at) if ";" in words[at:] else len(words)
            at = end + 1
            continue
        if word in NAMED.get(kind, ()):
            if at + 1 >= len(words):
                raise Unreadable(f"{word} without a name")
            stack.append((word, words[at + 1].replace("\\", "")))
            at += 2
            continue
        if word in BARE.get(kind, ()):
            stack.append((word, word))
            at += 1
            continue
        try:
            end = words.index(";", at)
        except ValueError:
            raise Unreadable(f"statement without an end: {' '.join(words[at:at + 8])}") from None
        yield [name for _, name in stack], words[at:end]
        at = end + 1
    raise Unreadable("the file ends without END LIBRARY")


def read_lef(path, macro_name):
    """The macro's size and its pins: {name: {"use": USE, "shapes": [(layer, x0, y0, x1, y1)]}}"""
    size = None
    origin = (0.0, 0.0)
    pins = {}
    layer = None
    for blocks, words in lef_statements(Path(path).read_text()):
        if not blocks or blocks[0] != macro_name:
            continue
        keyword = words[0]
        if len(blocks) == 1:
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and len(words) == 3:
                origin = (float(words[1]), float(words[2]))
            continue
        if blocks[1] == "OBS":
            continue
        pin = pins.setdefault(blocks[1], {"use": "SIGNAL", "shapes": []})
        if len(blocks) == 2:
            if keyword == "USE":
                pin["use"] = words[1]
            continue
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = words[1:]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            if layer is None or len(numbers) != 4:
                raise Unreadable(f"pin {blocks[1]}: RECT {' '.join(words[1:])} cannot be read")
            pin["shapes"].append((layer, *map(float, numbers)))
        elif keyword not in ("CLASS", "WIDTH"):
            raise Unreadable(f"pin {blocks[1]}: {keyword} is not read by this check")
    if size is None:
        raise Unreadable(f"{path} has no macro {macro_name} with a SIZE")
    return size, origin, pins


# PIN PLACES
def place_of(shapes, size, origin):
    """Edges touched, layers on them and the place along the edge, in um"""
    width, height = size
    ox, oy = origin
    found = {}
    for layer, x0, y0, x1, y1 in shapes:
        x0, x1, y0, y1 = x0 + ox, x1 + ox, y0 + oy, y1 + oy
        touches = {"west": x0 <= EDGE_REACH, "east": x1 >= width - EDGE_REACH,
                   "south": y0 <= EDGE_REACH, "north": y1 >= height - EDGE_REACH}
        for side, touched in touches.items():
            if touched:
                low, high = (y0, y1) if side in ("west", "east") else (x0, x1)
                entry = found.setdefault(side, {"layers": set(), "low": low, "high": high})
                entry["layers"].add(layer)
                entry["low"] = min(entry["low"], low)
                entry["high"] = max(entry["high"], high)
    return found


def check(order, size, origin, pins):
    """Failures and passes as lines of text"""
    failures = []
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    ordered = {port for _, _, port in order}

    for name in sorted(set(signals) - ordered):
        failures.append((None, f"{name}: in the abstract but not in the pin order"))

    position = {}
    for side, layer, port in order:
        if port not in signals:
            failures.append((side, f"{port}: missing from the abstract"))
            continue
        found = place_of(signals[port]["shapes"], size, origin)
        if not found:
            failures.append((side, f"{port}: touches no edge of the block"))
            continue
        if len(found) > 1:
            failures.append((side, f"{port}: touches the {' and '.join(sorted(found))} edges"))
            continue
        edge, place = next(iter(found.items()))
        if edge != side:
            failures.append((side, f"{port}: on the {edge} edge, the pin order puts it on the {side} edge"))
            continue
        if place["layers"] != {layer}:
            failures.append((side, f"{port}: on {' and '.join(sorted(place['layers']))}, the pin order gives {layer}"))
            continue
        position[port] = (place["low"] + place["high"]) / 2

    for side in SIDES:
        entries = [(layer, port) for s, layer, port in order if s == side and port in position]
        axis = "y" if side in ("west", "east") else "x"
        for layer in sorted({layer for layer, _ in entries}):
            run = [port for l, port in entries if l == layer]
            for before, after in zip(run, run[1:]):
                if position[after] <= position[before]:
                    failures.append((side, f"{after} stands before {before} on the {side} edge, {layer} "
                                           f"({axis} {position[after]:.3f} against {position[before]:.3f})"))
        along = sorted(position[port] for _, port in entries)
        for place, (layer, port) in enumerate(entries):
            first = along.index(position[port])
            last = len(along) - 1 - along[::-1].index(position[port])
            if first > place + PLACE_SLACK or last < place - PLACE_SLACK:
                failures.append((side, f"{port} ({layer}) stands at place {first + 1} along the {side} edge, "
                                       f"at {place + 1} in the pin order"))

    passes = []
    for side in SIDES:
        count = sum(1 for s, _, _ in order if s == side)
        if count and not any(s == side for s, _ in failures):
            layers = " and ".join(sorted({layer for s, layer, _ in order if s == side}))
            passes.append(f"{side} edge: {count} ports on {layers}, in order")
    return [text for _, text in failures], passes, supplies


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a block's LEF abstract with the pin order.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--order", required=True, help="pin order, one 'side layer port' a line")
    parser.add_argument("--macro", default="almandine_iotlb")
    args = parser.parse_args()

    try:
        order = read_order(args.order)
        size, origin, pins = read_lef(args.lef, args.macro)
    except (OSError, ValueError, Unreadable) as error:
        print(f"check_lef_pins: cannot judge {args.lef}: {error}")
        return 2

    failures, passes, supplies = check(order, size, origin, pins)
    print(f"{args.lef}: macro {args.macro}, {size[0]} by {size[1]} um, {len(pins)} pins; "
          f"{args.order}: {len(order)} ports")
    if supplies:
        print(f"note  supply pins {', '.join(supplies)} are not in the pin order and not judged")
    for line in passes:
        print(f"pass  {line}")
    for line in failures:
        print(f"FAIL  {line}")
    if failures:
        print(f"check_lef_pins: {len(failures)} failures")
        return 1
    print("check_lef_pins: every port is on its edge and layer, in the pin order's order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
