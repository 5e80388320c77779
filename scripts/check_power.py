#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")

# REPORT LINES
NUMBER = r"(-?\d+(?:\.\d+)?)"
GRID = re.compile(r"grid (\w+) (pass|fail) unconnected_shapes (\d+) unconnected_instances (\d+)")
SOURCES = re.compile(r"sources (\w+) points (\d+) on_strap (\d+)")
DROP = re.compile(rf"ir (\w+) corner (\w+) supply_v {NUMBER} power_mw {NUMBER} worst_mv {NUMBER} worst_pct {NUMBER}")
NO_DROP = re.compile(r"ir (\w+) failed")
WORST = re.compile(rf"worst (\w+) x {NUMBER} y {NUMBER} mv {NUMBER} instance (\S+)")
ACTIVITY = re.compile(rf"activity (\S+) registers (\d+) matched (\d+) pct {NUMBER} saif_pins (\d+) cells_mw {NUMBER}")


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_report(path):
    """Entries by kind and net, and the lines that could not be read."""
    entries = {"grid": {}, "sources": {}, "ir": {}, "worst": {}, "activity": None}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = " ".join(line.split())
        if not line:
            continue
        match = ACTIVITY.fullmatch(line)
        if match:
            if entries["activity"] is not None:
                problems.append(f"line {number} repeats the activity entry")
            entries["activity"] = match
            continue
        for kind, pattern in (("grid", GRID), ("sources", SOURCES), ("ir", DROP), ("ir", NO_DROP), ("worst", WORST)):
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            problems.append(f"line {number} cannot be read: {line}")
            continue
        net = match[1]
        if net not in NETS:
            problems.append(f"line {number} names no supply net of the block: {line}")
        elif net in entries[kind]:
            problems.append(f"line {number} repeats the {kind} entry of {net}")
        else:
            entries[kind][net] = match
    return entries, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="power.rpt of the power grid run")
    parser.add_argument("--limits", required=True, help="the locked sign-off limits")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--min-activity", type=float, required=True,
                        help="least share of registers, in percent, that take their activity from the trace")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending) if Path(args.pending).exists() else set()
        limit_pct = float(tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"])
        entries, problems = read_report(args.report)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_power: cannot read the report or the limits: {error!r}")
        return 2

    # Each result is (key, met, text). A missing or unreadable figure has no key
    # and cannot be held open.
    results = [(None, False, problem) for problem in problems]
    activity = entries["activity"]
    if activity is None:
        results.append((None, False, "no activity entry: the cell power is not from the workload"))
    else:
        registers, matched = int(activity[2]), int(activity[3])
        share = 100 * matched / registers if registers else 0.0
        results.append((None, share >= args.min_activity,
                        f"{matched} of {registers} registers take their activity from {activity[1]} "
                        f"({share:.1f}%, at least {args.min_activity:g}%), {activity[5]} pins by name, "
                        f"cells {float(activity[6]):.1f} mW"))
    for net in NETS:
        grid = entries["grid"].get(net)
        if grid is None:
            results.append((None, False, f"no grid check of {net}"))
        else:
            shapes, instances = int(grid[3]), int(grid[4])
            met = grid[2] == "pass" and shapes == 0 and instances == 0
            verdict = "passed" if grid[2] == "pass" else "failed"
            results.append(("power_grid", met, f"grid check of {net} {verdict}, "
                            f"{shapes} unconnected shapes, {instances} unconnected instances"))

        sources = entries["sources"].get(net)
        if sources is None or int(sources[2]) == 0:
            results.append((None, False, f"no power sources of {net}"))
        else:
            points, on_strap = int(sources[2]), int(sources[3])
            results.append((f"ir_{net}", on_strap == points, f"{on_strap} of {points} sources of {net} on its straps"))

        drop = entries["ir"].get(net)
        if drop is None or drop.re is NO_DROP:
            results.append((None, False, f"no drop figure of {net}"))
        else:
            corner, supply, worst_mv = drop[2], float(drop[3]), float(drop[5])
            if supply > 0:
                percent = 100 * worst_mv / (1000 * supply)
                results.append((f"ir_{net}", percent <= limit_pct,
                                f"worst drop on {net} {worst_mv:.1f} mV, {percent:.2f}% of {supply:.3f} V "
                                f"at {corner} (limit {limit_pct}%)"))
            else:
                results.append((None, False, f"supply of {net} given as {supply} V"))
            worst = entries["worst"].get(net)
            if worst is not None:
                print(f"info  worst {net} node at ({worst[2]}, {worst[3]}) um, {worst[4]} mV, instance {worst[5]}")

    failed = 0
    for key, met, text in results:
        if met:
            print(f"pass  {text}")
        elif key in pending:
            print(f"open  {text} (listed as {key})")
        else:
            print(f"FAIL  {text}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
