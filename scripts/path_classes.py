#!/usr/bin/env python3
"""Worst setup path of each path class, and the clock tree's sink latencies."""
import argparse
import json
import re
import statistics
import sys

# PATH CLASSES
# First match wins. Each rule is (class, startpoint pattern, endpoint pattern), on
# instance or port names; None matches anything.
PORT_GROUPS = ["lk0", "lk1", "wf", "cmd", "cpl", "ring_in", "ring_out", "scan"]
BANK = r"u_bank\d[./]"
RULES = [
    ("e0 to e1, grant to bank mouth", None, BANK + r"mouth_"),
    ("e1 to e2, mouth to SRAM inputs", None, BANK + r"(e2_|tlb_addr|walk_addr|way_ce|way_we|write_data|u_(tlb|nwc)_way\d[./]u_sram)"),
    ("e2 to e3, from SRAM read data", BANK + r"u_(tlb|nwc)_way\d[./]u_sram", BANK + r"(u_(tlb|nwc)_way\d[./](clear|usable|page)|e3_)"),
    ("e2 to e3, from slot copy", BANK + r"(g_slot|slot_active|epoch_copy)", BANK + r"(u_(tlb|nwc)_way\d[./](clear|usable|page)|e3_)"),
    ("e2 to e3, other", None, BANK + r"(u_(tlb|nwc)_way\d[./](clear|usable|page)|e3_)"),
    ("e3 to e4, response register", None, BANK + r"rsp_"),
    ("e4 to e5, port output register", None, r"u_lk\d[./]rsp_"),
    ("slot copy write", None, BANK + r"(g_slot|slot_active|epoch_copy)"),
    ("counters", None, r"(u_counters[./]|lookup_events_q|other_events_q)"),
    ("sweep control", None, r"u_sweep[./]"),
    ("lookup ports", None, r"u_lk\d[./]"),
    ("walker fill", None, r"u_fill[./]"),
    ("command queue", None, r"u_queue[./]"),
    ("completion", None, r"u_cpl[./]"),
    ("arbiters", None, r"u_arb\d[./]"),
    ("register ring", None, r"u_ring[./]"),
]


def port_group(name):
    for group in PORT_GROUPS:
        if name.startswith(group + "_") or name.startswith(group):
            return group
    return name.split("[")[0]


def classify(start, end, end_cell, start_port, end_port):
    if end_cell.startswith("ICG"):
        source = port_group(start) if start_port else "register"
        return f"clock-gate enable from {source}"
    if start_port:
        return f"input {port_group(start)}"
    if end_port:
        return f"output {port_group(end)}"
    for name, start_pattern, end_pattern in RULES:
        if start_pattern and not re.match(start_pattern, start):
            continue
        if end_pattern and not re.match(end_pattern, end):
            continue
        return name
    return "other"


def ps(seconds):
    return seconds * 1e12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="report_checks -format json of the worst path per endpoint")
    parser.add_argument("--arrivals", required=True, help="clock arrival of each register and SRAM")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        checks = json.load(open(args.paths))["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"path_classes: cannot read {args.paths}: {error}")
    if not checks:
        sys.exit(f"path_classes: no paths in {args.paths}")

    classes = {}
    for check in checks:
        # Recovery checks and the bounded crossings are not cycle paths.
        if check.get("path_group") in ("asynchronous", "path delay"):
            continue
        path = check["source_path"]
        start = check["startpoint"]
        end = check["endpoint"]
        # Pins are INSTANCE/PIN; the flat names hold no slash of their own.
        start_port = "/" not in start
        end_port = "/" not in end
        start_name = start.rsplit("/", 1)[0]
        end_name = end.rsplit("/", 1)[0]
        end_cell = path[-1]["cell"]
        # Launch latency: the arrival at the start register's clock pin; capture: at
        # the last pin of the target clock path.
        launch = None
        for point in path:
            if point["instance"] == start_name:
                launch = ps(point["arrival"])
                break
        capture = None
        target = check.get("target_clock_path") or []
        if target:
            capture = ps(target[-1]["arrival"])
        name = classify(start_name, end_name, end_cell, start_port, end_port)
        # Terms of an input path: the reference's late arrival (the port's arrival less
        # its input delay), the capture's early arrival, hold buffers and the rest.
        terms = None
        if start_port and target:
            hold = 0.0
            for before, after in zip(path, path[1:]):
                if after["instance"] == before["instance"] and after["instance"].startswith("hold"):
                    hold += ps(after["arrival"] - before["arrival"])
            data = ps(check["data_arrival_time"] - path[0]["arrival"])
            terms = {"port": ps(path[0]["arrival"]), "capture": capture, "hold": hold, "data": data,
                     "setup": ps(check["margin"])}
        entry = classes.setdefault(name, {"count": 0, "failing": 0, "tns": 0.0, "worst": None})
        slack = ps(check["slack"])
        entry["count"] += 1
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start_name, end_name, launch, capture)
            entry["terms"] = terms

    if args.title:
        print(args.title)
        print()
    print(f"{'class':40s} {'paths':>6s} {'fail':>5s} {'worst':>8s} {'tns':>9s} {'launch':>7s} {'capture':>8s}  worst path")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end, launch, capture = entry["worst"]
        launch_text = f"{launch:7.1f}" if launch is not None else "      -"
        capture_text = f"{capture:8.1f}" if capture is not None else "       -"
        print(f"{name:40s} {entry['count']:6d} {entry['failing']:5d} {slack:8.1f} {entry['tns']:9.1f} "
              f"{launch_text} {capture_text}  {start} -> {end}")

    # INPUT PATH TERMS
    # The port's arrival is the reference register's late clock arrival plus the input
    # delay, so the clock term of the slack is the capture's early arrival less it.
    print()
    print(f"{'input class':40s} {'port at':>8s} {'capture':>8s} {'hold bufs':>9s} {'data':>7s} {'setup':>6s} {'slack':>7s}")
    for name, entry in sorted(classes.items()):
        terms = entry.get("terms")
        if not name.startswith(("input", "clock-gate enable from")) or not terms:
            continue
        print(f"{name:40s} {terms['port']:8.1f} {terms['capture']:8.1f} {terms['hold']:9.1f} {terms['data']:7.1f} "
              f"{terms['setup']:6.1f} {entry['worst'][0]:7.1f}")

    # SINK LATENCY
    rows = []
    for line in open(args.arrivals):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"path_classes: unreadable line in {args.arrivals}: {line!r}")
        rows.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
    if not rows:
        sys.exit(f"path_classes: no clock arrivals in {args.arrivals}")
    print()
    print(f"{'sinks':28s} {'count':>6s} {'SS min':>7s} {'SS mean':>8s} {'SS max':>7s} {'FF min':>7s} {'FF mean':>8s} {'FF max':>7s}")
    groups = {}
    for name, master, clock, slow, fast in rows:
        kind = "SRAMs" if master.startswith("fakeram") else "registers"
        groups.setdefault(f"{clock} {kind}", []).append((slow, fast))
        if re.match(BANK + r"(g_slot|slot_active|epoch_copy)", name):
            groups.setdefault(f"{clock} slot copies", []).append((slow, fast))
    for name, values in sorted(groups.items()):
        slow = [value[0] for value in values]
        fast = [value[1] for value in values]
        print(f"{name:28s} {len(values):6d} {min(slow):7.1f} {statistics.mean(slow):8.1f} {max(slow):7.1f} "
              f"{min(fast):7.1f} {statistics.mean(fast):8.1f} {max(fast):7.1f}")


if __name__ == "__main__":
    main()
