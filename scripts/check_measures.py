#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ("func", "scan_shift")
CORNERS = ("slow", "fast")
CLOCKS = ("clk", "ring_clk")

SLVT_SHARE_MAX = 32.0
HOLD_BUFFER_AREA_BELOW = 7.0
SRAM_ADVANCE_FAST_MIN = 30.0
MACRO_CROSSING_SLEW_MAX = 90.0


class Unreadable(Exception):
    pass


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#") and ":" not in line.split()[0]:
            keys.add(line.split()[0])
    return keys


def read_report(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 2:
            raise Unreadable(f"line {number} has no value: {line!r}")
        key, value, notes = words[0], words[1], words[2:]
        if value != "none":
            try:
                value = float(value)
            except ValueError:
                raise Unreadable(f"line {number} has no number: {line!r}") from None
        if key in figures:
            raise Unreadable(f"line {number} gives {key} a second time")
        figures[key] = (value, " ".join(notes))
    return figures


class Report:
    def __init__(self, figures):
        self.figures = figures
        self.missing = []

    def value(self, key, allow_none=False):
        if key not in self.figures:
            self.missing.append(key)
            return None
        value = self.figures[key][0]
        if value == "none" and not allow_none:
            raise Unreadable(f"{key} is none")
        return value

    def note(self, key):
        return self.figures.get(key, (None, ""))[1]


def collect_checks(report):
    """Returns (key, met, text, judged) for each check; judged is False where it cannot run."""
    checks = []

    share = report.value("slvt_share")
    cells = report.value("cells")
    if share is not None and cells is not None:
        checks.append(("slvt_share", share <= SLVT_SHARE_MAX,
                       f"SLVT share {share:.2f}% of {cells:.0f} cells, at most {SLVT_SHARE_MAX:g}%", True))

    area = report.value("hold_buffer_area")
    buffers = report.value("hold_buffers")
    if area is not None and buffers is not None:
        checks.append(("hold_buffer_area", area < HOLD_BUFFER_AREA_BELOW,
                       f"hold-buffer area {area:.2f}% of cell area in {buffers:.0f} buffers, "
                       f"under {HOLD_BUFFER_AREA_BELOW:g}%", True))

    for mode in MODES:
        fast = report.value(f"{mode}/fast/sram_advance_min")
        if fast is not None:
            checks.append(("sram_clock_advance", fast >= SRAM_ADVANCE_FAST_MIN,
                           f"SRAM clock advance {mode} fast {fast:.2f} ps at "
                           f"{report.note(f'{mode}/fast/sram_advance_min')}, at least {SRAM_ADVANCE_FAST_MIN:g} ps", True))
        # The advance at SS has no bound of its own. It shortens the paths into the SRAMs'
        # inputs, which sign-off times at SS with the advance as built.

    for mode in MODES:
        for clock in CLOCKS:
            limit = report.value(f"{mode}/{clock}/clock_path_limit", allow_none=True)
            for corner in CORNERS:
                key = f"{mode}/{corner}/{clock}/clock_path_slew"
                slew = report.value(key)
                if slew is None or limit is None:
                    continue
                text = f"clock-path slew {mode} {corner} {clock} {slew:.2f} ps at {report.note(key)}"
                # Sign-off must fail on any clock-path slew over the SDC's limit, so this
                # miss is never held open by the pending list.
                if limit == "none":
                    checks.append(("clock_path_slew", False, f"{text}, but the SDC sets no clock-path limit", False))
                else:
                    checks.append(("clock_path_slew", slew <= limit, f"{text}, SDC limit {limit:g} ps", False))

    count = report.value("macro_crossings")
    worst = report.value("macro_crossing_slew", allow_none=True)
    if count is not None and worst is not None:
        listed = [report.value(f"macro_crossing/{rank}") for rank in range(1, int(count) + 1)]
        if f"macro_crossing/{int(count) + 1}" in report.figures:
            raise Unreadable(f"more crossing nets are listed than macro_crossings gives ({count:.0f})")
        if None not in listed:
            if (worst == "none") != (count == 0) or (listed and worst != max(listed)):
                raise Unreadable("macro_crossing_slew is not the worst of the listed crossing nets")
            if count:
                text = (f"{count:.0f} signal nets cross the SRAMs, worst slew {worst:.2f} ps on "
                        f"{report.note('macro_crossing_slew')}, at most {MACRO_CROSSING_SLEW_MAX:g} ps")
            else:
                text = "no signal net crosses an SRAM"
            over = sum(slew > MACRO_CROSSING_SLEW_MAX for slew in listed)
            if over:
                text += f" ({over} over)"
            checks.append(("macro_crossing_slew", over == 0, text, True))

    return checks


def review_notes(report):
    """Figures of Design Review row 9, which are reported but not judged."""
    band = report.value("func/slow/slew_90_120")
    nets = report.value("func/slow/slew_90_120_nets")
    holds = {corner: report.value(f"func/{corner}/hold_under_10") for corner in CORNERS}
    if band is None or nets is None or None in holds.values():
        return []
    hold_text = ", ".join(f"{count:.0f} at {corner}" for corner, count in holds.items())
    return [f"func slow: {band:.0f} pins on {nets:.0f} nets slew between 90 and 120 ps",
            f"func: hold endpoints under 10 ps of slack, {hold_text}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the measure report of a layout")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending) if Path(args.pending).exists() else set()
        report = Report(read_report(args.report))
        checks = collect_checks(report)
        notes = review_notes(report)
        if report.missing:
            shown = ", ".join(report.missing[:8])
            more = f" and {len(report.missing) - 8} more" if len(report.missing) > 8 else ""
            raise Unreadable(f"no figure {shown}{more}")
    except (OSError, Unreadable) as error:
        print(f"check_measures: cannot read the measure report: {error}")
        return 2

    failed = 0
    for key, met, text, judged in checks:
        if met:
            print(f"pass  {text}")
        elif judged and key in pending:
            print(f"open  {text} (listed as {key})")
        else:
            print(f"FAIL  {text} ({key})")
            failed += 1
    for text in notes:
        print(f"note  {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
