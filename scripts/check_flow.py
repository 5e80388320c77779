#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Keys of signoff/pending that may hold a miss of the flow's own reports open
PENDING_KEYS = {
    "setup": "flow_setup_slack",
    "hold": "flow_hold_slack",
    "shift_setup": "flow_shift_setup_slack",
    "shift_hold": "flow_shift_hold_slack",
    "drc": "flow_router_drc",
    "antenna": "flow_antenna",
    "overflow": "global_route_overflow",
}


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_slack(path):
    text = path.read_text()
    setup = re.search(r"^worst slack max\s+(-?[\d.]+)\s*$", text, re.M)
    hold = re.search(r"^worst slack min\s+(-?[\d.]+)\s*$", text, re.M)
    if not setup or not hold:
        raise ValueError(f"{path} has no worst setup and hold slack")
    return float(setup[1]), float(hold[1])


def count_entries(path, pattern):
    text = path.read_text()
    lines = [line for line in text.splitlines() if line.strip()]
    found = len(re.findall(pattern, text, re.M))
    if lines and not found:
        raise ValueError(f"{path} is not empty but holds no entry that can be read")
    return found


def read_overflow(path):
    """Tracks over capacity after the repair at global route, one line of the layout flow."""
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 1 or len(lines[0]) != 2 or lines[0][0] != "global_route_overflow_tracks" \
            or not lines[0][1].isdigit():
        raise ValueError(f"{path} is not one line 'global_route_overflow_tracks N'")
    return int(lines[0][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--overflow", help="the layout flow's overflow report (global route, after repair)")
    parser.add_argument("--overflow-max", type=int,
                        help="tracks of overflow above which the pending list no longer holds it open")
    args = parser.parse_args()
    if args.overflow_max is not None and not args.overflow:
        parser.error("--overflow-max needs --overflow")
    reports = Path(args.reports)

    try:
        pending = read_pending(args.pending) if Path(args.pending).exists() else set()
        setup, hold = read_slack(reports / "final_slack.rpt")
        shift_setup, shift_hold = read_slack(reports / "final_shift_slack.rpt")
        drc = count_entries(reports / "route_drc.rpt", r"^\s*violation type:")
        antenna = count_entries(reports / "antenna.rpt", r"^\s*(Net|Pin)\b|violation")
        overflow = read_overflow(Path(args.overflow)) if args.overflow else None
    except (OSError, ValueError) as error:
        print(f"check_flow: cannot read the flow's reports: {error}")
        return 2

    figures = {
        "setup": (setup, setup >= 0.0, f"worst setup slack {setup:.1f} ps"),
        "hold": (hold, hold >= 0.0, f"worst hold slack {hold:.1f} ps"),
        "shift_setup": (shift_setup, shift_setup >= 0.0, f"worst scan-shift setup slack {shift_setup:.1f} ps"),
        "shift_hold": (shift_hold, shift_hold >= 0.0, f"worst scan-shift hold slack {shift_hold:.1f} ps"),
        "drc": (drc, drc == 0, f"{drc} router DRC violations"),
        "antenna": (antenna, antenna == 0, f"{antenna} antenna violations"),
    }
    if overflow is not None:
        figures["overflow"] = (overflow, overflow == 0,
                               f"{overflow} tracks of global-route overflow after the repair")
    failed = 0
    for name, (value, met, text) in figures.items():
        key = PENDING_KEYS[name]
        if met:
            print(f"pass  {text}")
        elif name == "overflow" and args.overflow_max is not None and value > args.overflow_max:
            print(f"FAIL  {text}, above the {args.overflow_max} that may stay open")
            failed += 1
        elif key in pending:
            print(f"open  {text} (listed as {key})")
        else:
            print(f"FAIL  {text}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
