#!/usr/bin/env python3
# ============================================================================
# plan.py                         Tile floorplan numbers and pin plan
# ============================================================================
"""Tile floorplan settings and pin plan, from the netlist and port list."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Kit and plan figures
# ----------------------------------------------------------------------------

SITE_W = 0.054
ROW_H = 0.270
UTILIZATION = 0.62
ASPECT = 2.2
TAP_SHARE = 0.02          # taps and endcaps, as a share of the cell area
# Always-on columns: the west one holds the port buffers, the 576 through-bus
# registers right behind their inputs and the drivers of the tile crossing;
# the east one only port buffers. At 11 um the tile missed setup by 67 ps
# at global routing (run tile-18), at 13 um by 17 ps after routing (run
# tile-16).
COLUMN_W_WEST = 241 * SITE_W   # about 13 um
COLUMN_W_EAST = 93 * SITE_W    # about 5 um
SEGMENT_GAP = 4 * SITE_W  # between row pieces of different supplies
MARGIN_X = 20 * SITE_W    # die edge to core, room for the pins
MARGIN_Y = 4 * ROW_H

# Tracks (offset, pitch) in die coordinates, from the kit's track file
TRACK_M4_Y = (0.012, 0.048)
TRACK_M5_X = (0.012, 0.048)
TRACK_M6_Y = (0.016, 0.064)

# Straps: width, spacing between the pair, pitch, offset of the first pair
STRAP_M5 = (0.120, 0.072, 5.4, 0.300)
STRAP_M6 = (0.288, 0.096, 5.4, 0.513)
STRAP_CLEAR = 0.2         # pin to strap edge

# The VDD_ME straps on M5 sit half a pitch from the always-on ones and run
# across the band, which joins the north and south regions in metal.
ME_M5_SHIFT = STRAP_M5[2] / 2

# The always-on grid has a second M5 pair in each pitch, 2.02 um east of the
# first. It shortens the M1/M2 rail run to a strap, which set most of the
# static drop, and puts a pair near each edge of the east column. Farther
# east, its pair in the west column would reach the VDD_ME regions' edge.
CORE_M5_SECOND = 2.320

# The VDD_ME grids have a second M5 pair half a pitch from their first, in
# line with the always-on pairs that the regions cut. With one pair every
# 5.4 um, clock leaf buffers of up to 46 uW midway between pairs dropped
# 3.6 mV in the south region (run ir-4). The engine pins stay clear of the
# first pairs only; those over a second pair leave M5 above the core.
ME_M5_SECOND = STRAP_M5[2] / 2

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Instances as {name: (cell, [nets])} of the flat netlist."""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        nets = [net for _, net in CONNECTION.findall(pins) if net]
        cells[name.lstrip("\\")] = (cell, nets)
    return cells


def instance_of(text, module):
    """Instance names of a module in RTL text, with their parameter text."""
    found = []
    pattern = re.compile(r"\b%s\b\s*(#\s*\((.*?)\))?\s*(\w+)\s*\(" % module, re.S)
    for match in pattern.finditer(text):
        found.append((match.group(3), match.group(2) or ""))
    return found


def me_instance(upf_path):
    """The one instance of the tile's VDD_ME domain, from the power intent."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
    import upf_domains
    try:
        intent = upf_domains.read(upf_path)
    except upf_domains.UpfError as error:
        sys.exit(f"plan: {error}")
    elements = [element for domain in intent.domains.values() if domain.power == "VDD_ME"
                for element in domain.elements]
    if len(elements) != 1 or "/" in elements[0] or elements[0] == ".":
        sys.exit(f"plan: expected one VDD_ME instance in {upf_path}, found {elements}")
    return elements[0]


def me_names(upf_path, me_rtl):
    me = Path(me_rtl).read_text()
    north = south = None
    for name, params in instance_of(me, "engine_port"):
        if re.search(r"SOUTH\s*\(\s*1'b1\s*\)", params):
            south = name
        else:
            north = name
    if not north or not south:
        sys.exit(f"plan: north and south engine_port instances not found in {me_rtl}")
    return me_instance(upf_path), north, south

# ----------------------------------------------------------------------------
# Split of the VDD_ME cells
# ----------------------------------------------------------------------------


def split_me(cells, me, north, south):
    """North or south for every me_domain cell; the crossbar by its wiring."""
    side = {}
    loose = []
    for name in cells:
        if name.startswith(f"{me}.{north}."):
            side[name] = "N"
        elif name.startswith(f"{me}.{south}."):
            side[name] = "S"
        elif name.startswith(f"{me}."):
            loose.append(name)
    readers = defaultdict(list)
    for name, (_, nets) in cells.items():
        for net in nets:
            readers[net].append(name)
    # Nets to many pins (clock, reset) say nothing about place
    for net in [net for net, names in readers.items() if len(names) > 32]:
        del readers[net]
    for _ in range(50):
        changed = 0
        for name in loose:
            if name in side:
                continue
            votes = {"N": 0, "S": 0}
            for net in cells[name][1]:
                for other in readers.get(net, ()):
                    if other in side:
                        votes[side[other]] += 1
            if votes["N"] or votes["S"]:
                side[name] = "N" if votes["N"] >= votes["S"] else "S"
                changed += 1
        if not changed:
            break
    for count, name in enumerate(n for n in loose if n not in side):
        side[name] = "N" if count % 2 == 0 else "S"
    return side

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def tracks(low, high, offset, pitch):
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    return [offset + k * pitch for k in range(first, last + 1)]


def strap_windows(origin, strap, low, high):
    width, spacing, pitch, offset = strap
    windows = []
    start = origin + offset - pitch * math.ceil((origin + offset - low) / pitch)
    while start < high:
        windows.append((start - STRAP_CLEAR, start + 2 * width + spacing + STRAP_CLEAR))
        start += pitch
    return windows


def free(positions, windows):
    return [p for p in positions if not any(a <= p <= b for a, b in windows)]


def spread(slots, count):
    if count > len(slots):
        sys.exit(f"plan: {count} pins for {len(slots)} free tracks")
    if count == 0:
        return []
    step = len(slots) / count
    return [slots[int(i * step + step / 2)] for i in range(count)]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def port_bits(ports):
    bits = []
    for name, port in ports.items():
        width = len(port["bits"])
        for index in range(width):
            bit = f"{name}[{index}]" if width > 1 else name
            bits.append((name, index, bit, port["direction"]))
    return bits


def side_key(name):
    return re.sub(r"_(in|out)$", "", name[2:])


EDGE_ORDER = ["nn_n_", "ctl", "scan_en", "test_mode", "scan", "l0_", "cw_", "sts",
              "l1_", "ce_", "nn_s_"]


def edge_rank(key):
    for rank, prefix in enumerate(EDGE_ORDER):
        if key.startswith(prefix):
            return rank
    return len(EDGE_ORDER)


def plan_pins(ports, core, die, band):
    bits = port_bits(ports)
    lines = []

    # West and east: mirrored pairs at one height
    west = defaultdict(list)
    east = defaultdict(list)
    for name, index, bit, _ in bits:
        if name.startswith("w_"):
            west[side_key(name)].append((index, bit))
        elif name.startswith("e_"):
            east[side_key(name)].append((index, bit))
    if sorted(west) != sorted(east):
        sys.exit(f"plan: unpaired west/east ports {set(west) ^ set(east)}")
    for key in west:
        if len(west[key]) != len(east[key]):
            sys.exit(f"plan: {key} has {len(west[key])} west and {len(east[key])} east bits")

    keys = sorted(west, key=lambda k: (edge_rank(k), k))
    upper = [k for k in keys if "tbus" not in k]
    bus = [k for k in keys if "tbus" in k]
    low, high = core[1] + 0.5, core[3] - 0.5

    # M4: everything but the through bus, top to bottom, with a slot for
    # the clock in the middle of the band
    m4_count = sum(len(west[k]) for k in upper) + 1
    m4_slots = spread(tracks(low, high, *TRACK_M4_Y), m4_count)[::-1]
    band_middle = (band[1] + band[3]) / 2
    clock_slot = min(range(len(m4_slots)), key=lambda i: abs(m4_slots[i] - band_middle))
    clock_y = m4_slots.pop(clock_slot)
    if not band[1] <= clock_y <= band[3]:
        sys.exit("plan: no M4 track for the clock inside the band")

    # M6: the through bus, clear of the straps
    m6_windows = strap_windows(core[1], STRAP_M6, low, high)
    m6_count = sum(len(west[k]) for k in bus)
    m6_slots = spread(free(tracks(low, high, *TRACK_M6_Y), m6_windows), m6_count)[::-1]

    def emit(layer, slots, group):
        for key in group:
            for (index, wbit), (_, ebit) in zip(sorted(west[key]), sorted(east[key])):
                y = slots.pop(0)
                lines.append(f"place_pin -pin_name {{{wbit}}} -layer {layer} "
                             f"-location {{0 {y:.3f}}} -force_to_die_boundary")
                lines.append(f"place_pin -pin_name {{{ebit}}} -layer {layer} "
                             f"-location {{{die[2]:.3f} {y:.3f}}} -force_to_die_boundary")

    emit("M4", m4_slots, upper)
    emit("M6", m6_slots, bus)
    lines.append(f"place_pin -pin_name clk -layer M4 -location {{0 {clock_y:.3f}}} "
                 f"-force_to_die_boundary")

    # North and south: engine bundles on M5 over the VDD_ME regions
    x_low = core[0] + COLUMN_W_WEST + SEGMENT_GAP + 0.5
    x_high = core[2] - COLUMN_W_EAST - SEGMENT_GAP - 0.5
    me_m5 = STRAP_M5[:3] + (STRAP_M5[3] + ME_M5_SHIFT,)
    m5_windows = strap_windows(core[0], me_m5, x_low, x_high)
    m5_free = free(tracks(x_low, x_high, *TRACK_M5_X), m5_windows)
    for prefix, y in (("n_", die[3]), ("s_", 0.0)):
        edge = [bit for name, _, bit, _ in bits if name.startswith(prefix)]
        for bit, x in zip(edge, spread(m5_free, len(edge))):
            lines.append(f"place_pin -pin_name {{{bit}}} -layer M5 "
                         f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")

    placed = {line.split("{")[1].split("}")[0] for line in lines if "{" in line}
    placed.add("clk")
    missing = [bit for _, _, bit, _ in bits if bit not in placed]
    if missing:
        sys.exit(f"plan: no place for {len(missing)} pins, such as {missing[:3]}")
    return lines, len(bits)

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--rtl", required=True, metavar="ME_DOMAIN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    sizes = lef_sizes(args.lefs)
    cells = read_netlist(args.netlist)
    unknown = {cell for cell, _ in cells.values() if cell not in sizes}
    if unknown:
        sys.exit(f"plan: cells without a LEF size: {sorted(unknown)[:5]}")
    me, north, south = me_names(args.upf, args.rtl)
    side = split_me(cells, me, north, south)
    if not side:
        sys.exit(f"plan: no cell of {me} in the netlist")

    # Flops count at the size of their scan twin, which the floorplan swaps
    # in, so the die is sized for the scanned netlist
    area = defaultdict(float)
    for name, (cell, _) in cells.items():
        twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", cell)
        area[side.get(name, "AO")] += sizes.get(twin, sizes[cell])
    total = sum(area.values())

    # Core from the cell area, then the regions at the same utilization
    core_area = total * (1 + TAP_SHARE) / UTILIZATION
    width = up(math.sqrt(core_area * ASPECT), SITE_W)
    height = up(core_area / width, 2 * ROW_H)
    inner = down(width - COLUMN_W_WEST - COLUMN_W_EAST - 2 * SEGMENT_GAP, SITE_W)
    north_h = up(area["N"] * (1 + TAP_SHARE) / (UTILIZATION * inner), 2 * ROW_H)
    south_h = up(area["S"] * (1 + TAP_SHARE) / (UTILIZATION * inner), 2 * ROW_H)
    band_h = height - north_h - south_h

    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    die = (0.0, 0.0, core[2] + MARGIN_X, core[3] + MARGIN_Y)
    me_x = (core[0] + COLUMN_W_WEST + SEGMENT_GAP, core[0] + COLUMN_W_WEST + SEGMENT_GAP + inner)
    south_box = (me_x[0], core[1], me_x[1], core[1] + south_h)
    north_box = (me_x[0], core[3] - north_h, me_x[1], core[3])
    band = (core[0], south_box[3], core[2], north_box[1])
    ao_area = width * height - inner * (north_h + south_h)

    figures = {
        "cells": len(cells),
        "cell_area_um2": round(total, 1),
        "die_um": [round(die[2], 3), round(die[3], 3)],
        "core_um": [round(width, 3), round(height, 3)],
        "band_um": round(band_h, 3),
        "me_north_um": round(north_h, 3),
        "me_south_um": round(south_h, 3),
        "utilization_ao": round(area["AO"] / ao_area, 3),
        "utilization_me_north": round(area["N"] / (inner * north_h), 3),
        "utilization_me_south": round(area["S"] / (inner * south_h), 3),
    }
    if band_h < 4 * ROW_H:
        sys.exit(f"plan: no room for the band: {figures}")

    pins, bit_count = plan_pins(json.loads(Path(args.ports).read_text())["modules"]
                                ["ring_tile"]["ports"], core, die, band)
    figures["pins"] = bit_count

    def box(values):
        return " ".join(f"{v:.3f}" for v in values)

    def aligned(origin, strap, low, shift=0.0):
        return round((origin + strap[3] + shift - low) % strap[2], 3)

    # As many M6 pairs as fit, centred between the region's edges. On the
    # die's pitch the north region of 19.98 um held three pairs, its outer
    # edge 3.8 um from the last one, and dropped 5.4 mV there (run ir-4).
    def centred(low, high, strap):
        width, spacing, pitch = strap[:3]
        pair = 2 * width + spacing
        count = math.floor((high - low - pair) / pitch) + 1
        return round((high - low - (count - 1) * pitch - pair) / 2 + width / 2, 3)

    plan = [
        f"set plan_die        {{{box(die)}}}",
        f"set plan_core       {{{box(core)}}}",
        f"set plan_me_north   {{{box(north_box)}}}",
        f"set plan_me_south   {{{box(south_box)}}}",
        f"set plan_band       {{{box(band)}}}",
        f"set plan_column_west {COLUMN_W_WEST:.3f}",
        f"set plan_column_east {COLUMN_W_EAST:.3f}",
        f"set plan_gap        {SEGMENT_GAP:.3f}",
        f"set plan_me_prefix  {me}.",
        f"set plan_m5_strap   {{{' '.join(str(v) for v in STRAP_M5[:3])}}}",
        f"set plan_m6_strap   {{{' '.join(str(v) for v in STRAP_M6[:3])}}}",
        f"set plan_m5_offset  {{core {STRAP_M5[3]} core_second {CORE_M5_SECOND}"
        f" me_north {aligned(core[0], STRAP_M5, north_box[0], ME_M5_SHIFT)}"
        f" me_south {aligned(core[0], STRAP_M5, south_box[0], ME_M5_SHIFT)}"
        f" me_north_second {aligned(core[0], STRAP_M5, north_box[0], ME_M5_SHIFT + ME_M5_SECOND)}"
        f" me_south_second {aligned(core[0], STRAP_M5, south_box[0], ME_M5_SHIFT + ME_M5_SECOND)}}}",
        f"set plan_m6_offset  {{core {STRAP_M6[3]} me_north {centred(north_box[1], north_box[3], STRAP_M6)}"
        f" me_south {aligned(core[1], STRAP_M6, south_box[1])}}}",
    ]
    header = "# {} written by flow/tile/plan.py from {}\n"
    (out / "plan.tcl").write_text(header.format("plan.tcl", args.netlist) + "\n".join(plan) + "\n")
    (out / "pins.tcl").write_text(header.format("pins.tcl", args.ports) + "\n".join(pins) + "\n")
    (out / "me_groups.txt").write_text(
        "".join(f"{name} {'me_north' if s == 'N' else 'me_south'}\n" for name, s in sorted(side.items())))
    (out / "plan.json").write_text(json.dumps(figures, indent=1) + "\n")
    for key, value in figures.items():
        print(f"plan: {key:22s} {value}")


if __name__ == "__main__":
    main()
