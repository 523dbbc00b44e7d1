#!/usr/bin/env python3
# ============================================================================
# flat_timing.py                  Runs and judges flat timing of the top
# ============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
MISS_EXIT = 3
MODES = ("func", "me_off", "shift")
CORNERS = ("slow", "fast")

# A tile instance that the tile's SPEF leaves with more unannotated drivers
# than the tile alone (the 10 kept clamp cells of flit bits that the ring
# stop doesn't read, whose outputs drive nothing) was not read whole.
TILE_UNANNOTATED_MAX = 10

# Guard that the top's SPEF was read at all; its own count is reported
TOP_UNANNOTATED_MAX = 100

# A driver with some loads outside its parasitics. With the top's SPEF read
# before the tiles', every net that crosses a tile pin holds both parts, and
# none is left.
PARTIAL_MAX = 0


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def run_session(args, mode, corner):
    out = pathlib.Path(args.out) / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    env = dict(os.environ,
               FLAT_OUT=str(out), FLAT_MODE=mode, FLAT_CORNER=corner,
               FLAT_LIBS=os.environ[f"FLAT_LIBS_{corner.upper()}"],
               FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=args.top_spef or "",
               FLAT_TILE_NETLIST=args.tile_netlist, FLAT_TILE_SPEF=args.tile_spef,
               FLAT_SDC=args.sdc)
    command = shlex.split(args.timer) + ["-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                                         str(ROOT / "scripts" / "flat_timing.tcl")]
    with open(out / "session.log", "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout_min * 60).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {args.timeout_min} min"
    if code != 0 or not summary.exists():
        return f"session exited {code} without a summary, see {shown(out / 'session.log')}"
    return ""


def group(pin):
    match = re.match(r"(u_tile_\d+)/", pin)
    return match.group(1) if match else "top"


def annotation(path):
    """Unannotated drivers by tile instance ("top" for the rest), and
    partially unannotated drivers by the sides of driver and loads."""
    heading = r"^Found (\d+) (unannotated|partially unannotated) drivers\.\n"
    sections = re.split(heading, path.read_text(), flags=re.M)
    if (len(sections) != 7 or sections[0].strip()
            or sections[2] != "unannotated" or sections[5] != "partially unannotated"):
        raise ValueError(f"{shown(path)} lacks the two sections of an annotation report")

    unannotated = {}
    drivers = [line for line in sections[3].splitlines() if line.strip()]
    for line in drivers:
        if not re.match(r"^ \S+$", line):
            raise ValueError(f"{shown(path)}: unparsed line '{line}'")
        unannotated[group(line.strip())] = unannotated.get(group(line.strip()), 0) + 1
    if len(drivers) != int(sections[1]):
        raise ValueError(f"{shown(path)} lists {len(drivers)} unannotated drivers, not {sections[1]}")

    # The tile's SPEF holds each of its own nets whole, so a load in a tile
    # that a driver misses is reached through a tile pin, even from a driver
    # in the same tile (the ring's return path runs through the top).
    loads = {}
    driver = None
    for line in sections[6].splitlines():
        if not line.strip():
            continue
        if re.match(r"^ \S+$", line):
            driver = line.strip()
            loads[driver] = set()
        elif re.match(r"^  \S+$", line) and driver:
            loads[driver].add("tile" if group(line.strip()) != "top" else "top")
        else:
            raise ValueError(f"{shown(path)}: unparsed line '{line}'")
    if len(loads) != int(sections[4]):
        raise ValueError(f"{shown(path)} lists {len(loads)} partially unannotated drivers, not {sections[4]}")
    partial = {}
    for driver, sides in loads.items():
        if not sides:
            raise ValueError(f"{shown(path)} lists no load of {driver}")
        kind = f"{'tile' if group(driver) != 'top' else 'top'} to {' and '.join(sorted(sides))}"
        partial[kind] = partial.get(kind, 0) + 1
    return unannotated, partial


def judge(args, mode, corner):
    out = pathlib.Path(args.out) / f"{mode}_{corner}"
    figures = {}
    for line in (out / "summary.txt").read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    row = {}
    for key in ("setup_wns_ps", "setup_tns_ps", "setup_failing_ends", "hold_wns_ps", "hold_tns_ps",
                "hold_failing_ends", "tiles"):
        if key not in figures:
            raise ValueError(f"{shown(out / 'summary.txt')} lacks {key}")
        row[key] = float(figures[key][0])
    faults = []
    # Only me_off holds clock gates shut. Shift opens every gate by test
    # mode, which the session leaves free for that reason.
    stopped = int(figures.get("stopped_registers", ["-1"])[0])
    if stopped < 0:
        raise ValueError(f"{shown(out / 'summary.txt')} lacks stopped_registers")
    if stopped and mode != "me_off":
        faults.append(f"{stopped} registers get no edge of {figures['main_clock'][0]} and are not timed")
    counts, partial = annotation(out / "annotation.rpt")
    for tile in (f"u_tile_{k}" for k in range(int(row["tiles"]))):
        if counts.get(tile, 0) > TILE_UNANNOTATED_MAX:
            faults.append(f"{tile} has {counts[tile]} unannotated drivers")
    if args.top_spef and counts.get("top", 0) > TOP_UNANNOTATED_MAX:
        faults.append(f"the top has {counts['top']} unannotated drivers")
    row["unannotated_top"] = counts.get("top", 0)
    row["partial"] = sum(partial.values())
    row["partial_kinds"] = ", ".join(f"{count} {kind}" for kind, count in sorted(partial.items())) or "none"
    # Without the top's parasitics every net at a tile pin holds the tile's part alone
    if args.top_spef and row["partial"] > PARTIAL_MAX:
        faults.append(f"{row['partial']} partially unannotated drivers ({row['partial_kinds']})")
    return row, faults


def worst_ends(path, count=3):
    """The worst failing ends over every path group of an end report."""
    if not path.exists():
        return ["no end report"]
    ends = []
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+)(?: \(\S+\))?\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)", line)
        if match:
            ends.append((float(match.group(2)), match.group(1)))
    return [f"{name} {slack:.1f}" for slack, name in sorted(ends)[:count]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--development", action="store_true",
                        help="the top's placed netlist without parasitics, before its routed files exist")
    parser.add_argument("--top-netlist", default=None)
    parser.add_argument("--top-spef", default=None)
    parser.add_argument("--tile-netlist", default=str(BUILD / "ring_tile" / "7_eco.v"))
    parser.add_argument("--tile-spef", default=str(BUILD / "ring_tile" / "7_eco.spef"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "ring_top.sdc"))
    parser.add_argument("--out", default=str(BUILD / "own_checks" / "flat"))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout-min", type=int, default=60)
    parser.add_argument("--judge-only", action="store_true", help="judge the summaries already in --out")
    args = parser.parse_args()

    if args.development:
        args.top_netlist = args.top_netlist or str(BUILD / "ring_top" / "3_place.v")
    else:
        args.top_netlist = args.top_netlist or str(BUILD / "ring_top" / "6_final.v")
        args.top_spef = args.top_spef or str(BUILD / "ring_top" / "6_final.spef")
    # Summaries of an earlier run must not stand in for this one
    if not args.judge_only:
        for stale in pathlib.Path(args.out).glob("*/summary.txt"):
            stale.unlink()

    inputs = [args.top_netlist, args.tile_netlist, args.tile_spef, args.sdc] + ([args.top_spef] if args.top_spef else [])
    missing = [shown(path) for path in inputs if not pathlib.Path(path).exists()]
    if missing:
        print(f"flat: FAIL, missing input: {', '.join(missing)}")
        return 2
    for name in ("top_netlist", "top_spef", "tile_netlist", "tile_spef", "sdc"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    sessions = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]

    if not args.judge_only:
        for corner in {corner for _mode, corner in sessions}:
            if not os.environ.get(f"FLAT_LIBS_{corner.upper()}"):
                print(f"flat: FAIL, FLAT_LIBS_{corner.upper()} names no Liberty files for the {corner} corner")
                return 2
        print(f"flat: {shown(args.top_netlist)} ({shown(args.top_spef) if args.top_spef else 'no parasitics'}), "
              f"every tile {shown(args.tile_netlist)} ({shown(args.tile_spef)}), {len(sessions)} sessions")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            errors = dict(zip(sessions, pool.map(lambda s: run_session(args, *s), sessions)))
        failed = {session: error for session, error in errors.items() if error}
        for (mode, corner), error in failed.items():
            print(f"flat: FAIL {mode} {corner}: {error}")
        if failed:
            return 2

    print(f"flat: {'mode':<7} {'corner':<6} {'setup WNS':>10} {'TNS':>12} {'ends':>7} "
          f"{'hold WNS':>10} {'TNS':>12} {'ends':>7}")
    misses = []
    faults = []
    annotated = []
    for mode, corner in sessions:
        try:
            row, session_faults = judge(args, mode, corner)
        except (OSError, ValueError) as error:
            print(f"flat: FAIL {mode} {corner}: {error}")
            return 2
        faults += [f"{mode} {corner}: {fault}" for fault in session_faults]
        print(f"flat: {mode:<7} {corner:<6} {row['setup_wns_ps']:>10.1f} {row['setup_tns_ps']:>12.1f} "
              f"{row['setup_failing_ends']:>7.0f} {row['hold_wns_ps']:>10.1f} {row['hold_tns_ps']:>12.1f} "
              f"{row['hold_failing_ends']:>7.0f}")
        annotated.append(f"{mode} {corner}: {row['partial']} partially unannotated drivers "
                         f"({row['partial_kinds']}), {row['unannotated_top']} unannotated in the top")
        out = pathlib.Path(args.out) / f"{mode}_{corner}"
        for check in ("setup", "hold"):
            if row[f"{check}_wns_ps"] < 0:
                misses.append(f"{mode} {corner} {check} {row[check + '_wns_ps']:.1f} ps, "
                              f"{row[check + '_failing_ends']:.0f} ends, worst: "
                              + "; ".join(worst_ends(out / f"{check}_ends.rpt")))
    for line in annotated:
        print(f"flat: {line}")
    if not args.top_spef:
        print("flat: development run, the top's nets carry no parasitics")
    for fault in faults:
        print(f"flat: FAIL {fault}")
    for miss in misses:
        print(f"flat: MISS {miss}")
    if faults:
        return 2
    return MISS_EXIT if misses else 0


if __name__ == "__main__":
    sys.exit(main())
