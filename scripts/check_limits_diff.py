#!/usr/bin/env python3
import argparse
import copy
import difflib
import re
import sys
import tomllib
from pathlib import Path

# B0 limits that differ from A0's
MAX_SLEW_NS = 0.090
HOLD_UNCERTAINTY_NS = 0.010

CHANGEABLE_LINE = re.compile(r"^(max_slew_ns|uncertainty_ns)\s*=")


def read_limits(path):
    text = Path(path).read_text()
    return text.splitlines(), tomllib.loads(text)


def changeable_key(line):
    match = CHANGEABLE_LINE.match(line)
    return match[1] if match else None


def line_failures(base_lines, variant_lines):
    failures = []
    matcher = difflib.SequenceMatcher(a=base_lines, b=variant_lines, autojunk=False)
    for kind, base_start, base_end, variant_start, variant_end in matcher.get_opcodes():
        if kind == "equal":
            continue
        old = base_lines[base_start:base_end]
        new = variant_lines[variant_start:variant_end]
        paired = kind == "replace" and len(old) == len(new)
        for offset in range(max(len(old), len(new))):
            before = old[offset] if offset < len(old) else None
            after = new[offset] if offset < len(new) else None
            if paired and changeable_key(before) and changeable_key(before) == changeable_key(after):
                continue
            where = f"line {variant_start + offset + 1}" if after is not None else f"after line {variant_start}"
            failures.append(f"{where} differs beyond the slew limit and hold uncertainty: "
                            f"{before!r} became {after!r}")
    return failures


def value_failures(base, variant):
    failures = []
    slew = variant.get("timing", {}).get("max_slew_ns")
    if slew != MAX_SLEW_NS:
        failures.append(f"timing.max_slew_ns is {slew}, not {MAX_SLEW_NS}")

    base_clocks = base.get("timing", {}).get("clock", [])
    variant_clocks = variant.get("timing", {}).get("clock", [])
    if len(base_clocks) != len(variant_clocks):
        failures.append(f"{len(variant_clocks)} clock entries, not {len(base_clocks)}")
    for base_clock, clock in zip(base_clocks, variant_clocks):
        name = f"{clock.get('name')} ({', '.join(clock.get('modes', ['every mode']))})"
        hold, setup = clock.get("uncertainty_ns", [None, None])
        if hold != HOLD_UNCERTAINTY_NS:
            failures.append(f"hold uncertainty of {name} is {hold}, not {HOLD_UNCERTAINTY_NS}")
        if setup != base_clock.get("uncertainty_ns", [None, None])[1]:
            failures.append(f"setup uncertainty of {name} is {setup}, not A0's {base_clock['uncertainty_ns'][1]}")

    # Everything else must be equal once the two changes are put back.
    restored = copy.deepcopy(variant)
    restored.setdefault("timing", {})["max_slew_ns"] = base.get("timing", {}).get("max_slew_ns")
    for base_clock, clock in zip(base_clocks, restored["timing"].get("clock", [])):
        clock["uncertainty_ns"] = base_clock.get("uncertainty_ns")
    if restored != base:
        failures.append("a limit other than the slew limit and the hold uncertainty differs")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the locked A0 limits")
    parser.add_argument("--variant", required=True, help="the B0 limits")
    args = parser.parse_args()

    try:
        base_lines, base = read_limits(args.base)
        variant_lines, variant = read_limits(args.variant)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_limits_diff: cannot read the limits: {error}")
        return 2

    failures = line_failures(base_lines, variant_lines) + value_failures(base, variant)
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    changed = sum(1 for old, new in zip(base_lines, variant_lines) if old != new)
    print(f"pass  {args.variant} differs from {args.base} in {changed} lines: max_slew_ns = {MAX_SLEW_NS} "
          f"and a hold uncertainty of {HOLD_UNCERTAINTY_NS} ns on each of {len(variant['timing']['clock'])} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
