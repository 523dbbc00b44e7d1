#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py             Clock-pin slew against the SDC's own limit
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3
NOT_APPLICABLE_EXIT = 4
MODES = ("func", "me_off", "shift")
CORNERS = ("slow", "fast")


def clock_path_limits(path):
    """Values of set_max_transition commands that bind the clock paths."""
    limits = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if not re.search(r"\bset_max_transition\b", code):
            continue
        if "-data_path" in code:
            continue
        if "-clock_path" not in code and not re.search(r"all_clocks|get_clocks", code):
            continue
        value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([\d.]+)", code)
        if not value:
            raise ValueError(f"{shown(path)}:{number}: no value read in '{line.strip()}'")
        limits.append((float(value.group(1)), number))
    return limits


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def worst_slew(path):
    if not path.exists():
        raise ValueError(f"{shown(path)} missing")
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "clock_pin_slew_ps":
            return float(words[1]), words[2]
    raise ValueError(f"{shown(path)} has no clock_pin_slew_ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-sdc", default="constraints/ring_tile.sdc")
    parser.add_argument("--top-sdc", default="constraints/ring_top.sdc")
    parser.add_argument("--tile", default="build/own_checks/tile_clock")
    parser.add_argument("--flat", default="build/own_checks/flat")
    args = parser.parse_args()

    levels = (("ring_tile", pathlib.Path(args.tile_sdc), pathlib.Path(args.tile)),
              ("ring_top", pathlib.Path(args.top_sdc), pathlib.Path(args.flat)))
    misses = []
    checked = 0
    try:
        for level, sdc, sessions in levels:
            limits = clock_path_limits(sdc)
            if not limits:
                print(f"slew: {level}: not applicable, {shown(sdc)} sets no clock-path slew limit "
                      f"(set_max_transition -clock_path)")
                continue
            checked += 1
            limit, number = min(limits)
            print(f"slew: {level}: limit {limit:g} ps from {shown(sdc)}:{number}, taken in every mode")
            for mode in MODES:
                for corner in CORNERS:
                    slew, pin = worst_slew(sessions / f"{mode}_{corner}" / "summary.txt")
                    verdict = "" if slew <= limit else "  MISS"
                    print(f"slew: {level}: {mode:<7} {corner:<5} {slew:7.1f} ps at {pin}{verdict}")
                    if verdict:
                        misses.append(f"{level} {mode} {corner} {slew:.1f} ps at {pin}, limit {limit:g} ps")
    except (OSError, ValueError) as error:
        print(f"slew: FAIL, {error}")
        return 2

    for miss in misses:
        print(f"slew: MISS {miss}")
    if misses:
        return MISS_EXIT
    # Nothing to measure is reported as such, never as a pass
    return 0 if checked else NOT_APPLICABLE_EXIT


if __name__ == "__main__":
    sys.exit(main())
