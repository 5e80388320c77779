#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

SCAN_OUTPUTS = "scan_out"
PHYSICAL_CELLS = re.compile(r"^\s*((?:TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_\w+)\s", re.M)
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def without_port(text, port, top):
    """The top module with PORT turned from an output into a wire."""
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        sys.exit(f"eqcheck_job: {top} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def listing(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="folder holding ref.v, ref.v.boxes and ref.found")
    parser.add_argument("--hints", help="synthesis stages folder")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--run", required=True, help="run folder; the inputs go one folder below it")
    args = parser.parse_args()

    run = Path(args.run)
    inputs = run / "inputs"
    if run.resolve() != run.absolute():
        sys.exit(f"eqcheck_job: {run} passes through a symbolic link, which eqcheck refuses")
    inputs.mkdir(parents=True, exist_ok=True)

    # NETLIST
    text = Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(without_port(text, SCAN_OUTPUTS, args.top))
    physical = sorted(set(PHYSICAL_CELLS.findall(text)))

    # REFERENCE
    reference = Path(args.reference)
    for name in ("ref.v", "ref.v.boxes"):
        if (reference / name).resolve() != (inputs / name).resolve():
            shutil.copyfile(reference / name, inputs / name)
    findings = {line.split()[0] for line in (reference / "ref.found").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if findings & LOOSE_FINDINGS else "free"

    # HINTS
    hints = []
    if args.hints:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.hints, inputs / "stages")
        hints = ["inputs/stages"]

    # JOB
    job = {
        "input_paths": "\n  - ['inputs/ref.v', 'inputs/ref.v.boxes']\n  - ['inputs/netlist.v', 'inputs/ref.v.boxes']",
        "verilog_design1_top": f"'{args.top}'",
        "verilog_design2_top": f"'{args.top}'",
        "liberty_files": listing(args.lib),
        "mode": "replace",
        "golden_x": golden_x,
        "coarse_cells": "true",
        "clock": listing(args.clock),
        "constants": "{scan_en: 0}",
        "control_rule": "off",
        "threads": str(args.threads),
        "budget_wall_s": str(args.wall),
        "report_json": "report.json",
        "log_file": "eqcheck.log",
    }
    if hints:
        job["hints"] = listing(hints)
    if physical:
        job["ignored_cells"] = listing(physical)
    (run / "job.yaml").write_text("".join(f"{key}: {value}\n" for key, value in job.items()))


if __name__ == "__main__":
    main()
