#!/usr/bin/env python3
# ============================================================================
# check_slvt.py                   SLVT share of the cells at both levels
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3

# Ceiling of the RING design specification, in percent of the standard
# cells, fill and taps left out
SLVT_LIMIT_PCT = 25.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
NOT_COUNTED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACROS = re.compile(r"^(ring_tile|fakeram)")


def count_cells(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    counts = {"cells": 0, "slvt": 0, "tiles": 0, "left_out": 0}
    for master in re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M):
        if master == "ring_tile":
            counts["tiles"] += 1
        elif MACROS.match(master):
            continue
        elif not STANDARD_CELL.search(master):
            raise ValueError(f"{path}: master {master} is neither a kit cell nor a known macro")
        elif NOT_COUNTED.match(master):
            counts["left_out"] += 1
        else:
            counts["cells"] += 1
            counts["slvt"] += master.endswith("_SL")
    if not counts["cells"]:
        raise ValueError(f"{path} holds no standard cell")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", default="build/ring_tile/7_eco.def")
    parser.add_argument("--top-def", default="build/ring_top/6_final.def")
    args = parser.parse_args()

    shares = []
    missing = [path for path in (args.tile_def, args.top_def) if not (ROOT / path).exists()]
    if missing:
        print(f"slvt: FAIL, missing input: {', '.join(missing)}")
        return 2
    try:
        tile = count_cells(ROOT / args.tile_def)
        top = count_cells(ROOT / args.top_def)
    except (OSError, ValueError) as error:
        print(f"slvt: FAIL, {error}")
        return 2
    if top["tiles"] == 0:
        print(f"slvt: FAIL, {args.top_def} holds no ring_tile instance")
        return 2

    flat_cells = top["cells"] + top["tiles"] * tile["cells"]
    flat_slvt = top["slvt"] + top["tiles"] * tile["slvt"]
    shares.append(("ring_tile", tile["cells"], tile["slvt"]))
    shares.append(("ring_top, own cells", top["cells"], top["slvt"]))
    shares.append((f"ring_top with {top['tiles']} tiles", flat_cells, flat_slvt))

    print(f"slvt: standard cells without fill, taps and decap; limit {SLVT_LIMIT_PCT:.0f}%")
    print(f"slvt: {'level':<26} {'cells':>9} {'SLVT':>8} {'share':>7}")
    misses = 0
    for label, cells, slvt in shares:
        share = 100.0 * slvt / cells
        verdict = "" if share <= SLVT_LIMIT_PCT else "  MISS"
        misses += bool(verdict)
        print(f"slvt: {label:<26} {cells:>9,} {slvt:>8,} {share:>6.1f}%{verdict}")
    print(f"slvt: read {args.tile_def} and {args.top_def}")
    return MISS_EXIT if misses else 0


if __name__ == "__main__":
    sys.exit(main())
