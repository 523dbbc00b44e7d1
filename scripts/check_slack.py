#!/usr/bin/env python3
# ============================================================================
# check_slack.py                  Stage slack of a level against zero
# ============================================================================

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3


def check_routed(level, name):
    report = ROOT / "build" / level / "reports" / f"{name}.rpt"
    if not report.exists():
        print(f"slack: {report} missing")
        return 2
    figures = dict(line.split() for line in report.read_text().splitlines() if len(line.split()) == 2)
    needed = ("setup_slow_ps", "setup_fast_ps", "hold_slow_ps", "hold_fast_ps", "router_violations",
              "wiring_faults")
    missing = [key for key in needed if key not in figures]
    if missing:
        print(f"slack: {report} lacks {', '.join(missing)}")
        return 2
    try:
        values = {key: float(figures[key]) for key in needed}
    except ValueError:
        print(f"slack: unreadable figures in {report}")
        return 2
    print("slack: " + level + " routed " + ", ".join(f"{key} {values[key]:g}" for key in needed))
    misses = [key for key in needed[:4] if values[key] < 0] + [key for key in needed[4:] if values[key] > 0]
    for key in misses:
        print(f"slack: MISS {level} routed {key} {values[key]:g}")
    return MISS_EXIT if misses else 0


def main():
    if len(sys.argv) != 3:
        print("usage: check_slack.py LEVEL STAGE")
        return 2
    level, stage = sys.argv[1:]
    if stage in ("route", "final", "eco"):
        eco = "5_eco" if level == "ring_top" else "7_eco"
        return check_routed(level, {"route": "5_route", "final": "6_final", "eco": eco}[stage])
    report = ROOT / "build" / level / "reports" / f"3_{stage}_timing.rpt"
    if not report.exists():
        print(f"slack: {report} missing")
        return 2
    figures = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    needed = ("worst_setup_ps", "worst_hold_ps", "tns_ps")
    missing = [key for key in needed if key not in figures]
    if missing:
        print(f"slack: {report} lacks {', '.join(missing)}")
        return 2
    try:
        setup = float(figures["worst_setup_ps"])
        tns = float(figures["tns_ps"])
    except ValueError:
        print(f"slack: unreadable figures in {report}")
        return 2
    print(f"slack: {level} {stage} worst setup {setup:.1f} ps, TNS {tns:.1f} ps, "
          f"worst hold {figures['worst_hold_ps']} ps (hold is repaired after the clock tree)")
    if setup < 0:
        print(f"slack: MISS {level} {stage} setup {setup:.1f} ps")
        return MISS_EXIT
    return 0


if __name__ == "__main__":
    sys.exit(main())
