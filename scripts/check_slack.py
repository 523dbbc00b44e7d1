#!/usr/bin/env python3
# ============================================================================
# check_slack.py                  Stage slack of a level against zero
# ============================================================================

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3


def main():
    if len(sys.argv) != 3:
        print("usage: check_slack.py LEVEL STAGE")
        return 2
    level, stage = sys.argv[1:]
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
