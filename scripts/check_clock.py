#!/usr/bin/env python3
# ============================================================================
# check_clock.py                  Insertion delay and skew at both levels
# ============================================================================

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3
CORNERS = ("slow", "fast")
TILES = [f"u_tile_{k}" for k in range(8)]

# Bounds of the RING design specification: tile 0 and tile 7 against the
# mean of the top's registers (section 6.3), neighbouring tiles (the hop
# budget, section 9.1)
END_TILE_WINDOW_PS = 30.0
NEIGHBOUR_SKEW_PS = 25.0


def read_summary(path):
    if not path.exists():
        raise ValueError(f"{path} missing")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    return figures


def arrival(figures, group, path):
    words = figures.get(f"arrival_{group}")
    if not words or len(words) != 4:
        raise ValueError(f"{path} has no arrivals of {group}")
    count, mean, low, high = words
    return int(count), float(mean), float(low), float(high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/own_checks/tile_clock")
    parser.add_argument("--flat", default="build/own_checks/flat")
    args = parser.parse_args()

    misses = []
    try:
        print("clock: ring_tile alone, routed database, mode func (no bound in the specification)")
        print(f"clock: {'corner':<7} {'registers':>9} {'insertion':>10} {'min':>8} {'max':>8} {'skew':>7}")
        for corner in CORNERS:
            path = pathlib.Path(args.tile) / f"func_{corner}" / "summary.txt"
            count, mean, low, high = arrival(read_summary(path), "ring_tile", path)
            print(f"clock: {corner:<7} {count:>9,} {mean:>10.1f} {low:>8.1f} {high:>8.1f} {high - low:>7.1f}")

        print(f"clock: ring_top flat, mode func; tiles 0 and 7 within {END_TILE_WINDOW_PS:.0f} ps of the "
              f"top's registers, neighbours within {NEIGHBOUR_SKEW_PS:.0f} ps")
        for corner in CORNERS:
            path = pathlib.Path(args.flat) / f"func_{corner}" / "summary.txt"
            figures = read_summary(path)
            if figures.get("top_spef") == ["none"]:
                print(f"clock: {corner}: the top is read without its parasitics (development run)")
            top_count, top_mean, top_low, top_high = arrival(figures, "top", path)
            tiles = [arrival(figures, tile, path) for tile in TILES]
            means = [mean for _count, mean, _low, _high in tiles]
            lows = [low for _count, _mean, low, _high in tiles] + [top_low]
            highs = [high for _count, _mean, _low, high in tiles] + [top_high]
            print(f"clock: {corner}: top's registers {top_count:,}, mean {top_mean:.1f} ps "
                  f"({top_low:.1f} to {top_high:.1f})")
            print(f"clock: {corner}: {'tile':<9} {'registers':>9} {'mean':>8} {'min':>8} {'max':>8} {'to top':>8}")
            for tile, (count, mean, low, high) in zip(TILES, tiles):
                print(f"clock: {corner}: {tile:<9} {count:>9,} {mean:>8.1f} {low:>8.1f} {high:>8.1f} "
                      f"{mean - top_mean:>+8.1f}")
            neighbours = max(abs(a - b) for a, b in zip(means, means[1:]))
            print(f"clock: {corner}: spread of the tiles' means {max(means) - min(means):.1f} ps, "
                  f"worst neighbours {neighbours:.1f} ps, every register {min(lows):.1f} to {max(highs):.1f} ps")
            for k in (0, 7):
                offset = means[k] - top_mean
                if abs(offset) > END_TILE_WINDOW_PS:
                    misses.append(f"{corner}: u_tile_{k} {offset:+.1f} ps from the top's registers")
            if neighbours > NEIGHBOUR_SKEW_PS:
                misses.append(f"{corner}: neighbouring tiles {neighbours:.1f} ps apart")
    except (OSError, ValueError) as error:
        print(f"clock: FAIL, {error}")
        return 2

    for miss in misses:
        print(f"clock: MISS {miss}")
    return MISS_EXIT if misses else 0


if __name__ == "__main__":
    sys.exit(main())
