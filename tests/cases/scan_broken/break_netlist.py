#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Each break names the chain that it damages; the others must still pass.
BREAKS = {
    "swap": 1,      # SI pins of two flops exchanged, which cuts a third of the chain into a loop
    "invert": 3,    # an inverter added in one link, which flips every later bit
}


def chain_members(path, chain):
    members = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(chain):
            members.append(fields[2])
    if len(members) < 6:
        raise SystemExit(f"chain {chain} of {path} has too few flops to break")
    return members


def statement(text, instance):
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(.*?\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no instance {instance} in the netlist")
    return match


def scan_input(text, instance):
    found = statement(text, instance)
    pin = re.search(r"\.SI\(([^()]*)\)", found[0])
    if not pin:
        raise SystemExit(f"{instance} has no SI connection")
    return found, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(BREAKS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    chain = BREAKS[arguments.case]
    members = chain_members(arguments.chains, chain)

    if arguments.case == "swap":
        first, second = members[len(members) // 3], members[2 * len(members) // 3]
        first_found, first_pin = scan_input(text, first)
        second_found, second_pin = scan_input(text, second)
        edits = [(first_found, first_pin, second_pin[1]), (second_found, second_pin, first_pin[1])]
        # later text first, so that the earlier offsets still hold
        for found, pin, net in sorted(edits, key=lambda edit: -edit[0].start()):
            start, end = found.start() + pin.start(1), found.start() + pin.end(1)
            text = text[:start] + net + text[end:]
        detail = f"SI of {first} and {second} exchanged"
    else:
        target = members[len(members) // 2]
        found, pin = scan_input(text, target)
        start, end = found.start() + pin.start(1), found.start() + pin.end(1)
        text = text[:start] + "scan_break" + text[end:]
        declarations = text.index("\n wire ")
        text = text[:declarations] + "\n wire scan_break;" + text[declarations:]
        closing = text.rindex("endmodule")
        text = (text[:closing] + f" INVx1_ASAP7_75t_R scan_break_inverter (.A({pin[1].strip()}),\n"
                f"    .Y(scan_break));\n" + text[closing:])
        detail = f"inverter added before SI of {target}"

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(f"{arguments.case}: chain {chain}, {detail}", file=sys.stderr)
    print(chain)


if __name__ == "__main__":
    main()
