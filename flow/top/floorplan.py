#!/usr/bin/env python3
# ============================================================================
# floorplan.py                    Top floorplan, pins, clock plan and bumps
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

from ports import module_ports, bits

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import upf_domains  # noqa: E402

# Kit grid
SITE_W, ROW_H = 0.054, 0.270
GRID = 0.432                     # common multiple of the site and M5 pitch
TRACK = {"M4": (0.048, 0.012), "M5": (0.048, 0.012), "M6": (0.064, 0.016)}

# SRAM macros, upright, pins on the west edge in R0
MACROS = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}

# Floorplan settings, in um
CHANNEL_MIN      = 7.9           # between tiles, at most 10
CHANNEL_MAX      = 10.0
ME_ROWS          = 8             # VDD_ME rows on the outer side of each strip
MACRO_MARGIN_S   = 14 * ROW_H    # rows under the SRAMs, for routes round them
MACRO_MARGIN_N   = 16 * ROW_H    # rows over the SRAMs, for routes and the clock trunk
# Rows between the two stacked 256x32 macros of a column. Abutted, the
# pins at their shared edge left M4 spacing faults and a short (run top-25).
HEADER_GAP       = 4 * ROW_H
SOUTH_AO_ROWS    = 24
WEST_EDGE        = 10.8          # port buffers before the first SRAM
SRAM_CHANNEL     = 15.12         # logic channel between facing pin edges
EAST_REGION      = 10.8
WEST_DENSITY     = 0.50          # own logic over free rows, west region
REPAIR_GROWTH    = 1.30          # buffers and tree added by the layout
SCAN_GROWTH      = 0.0729        # um2 a flop, SDFHx1 over DFFHQNx1 (cell LEF)

# Top straps on M8
M8_WIDTH         = 1.8           # under the two-cut rule's 1.805
M8_SPACE         = ((1.0, 1.0), (0.5, 0.5))  # (from width, spacing) of long wires
M8_STEP          = 5.4
M8_MIN_WIDTH     = 0.5
M8_CLUSTER       = 1.8           # tile M6 rows closer than this share a strap
M8_EDGE          = 2.4           # first strip strap from the strip's edge
M8_LONG_SPACE    = 1.0           # deck's spacing between any two long M8 wires
M8_FILL_MIN      = 0.4           # narrowest fill strap between the planned ones
# A tile's power by rail in its own sign-off run (signoff-tile-12, tile-32),
# which shares the fill straps between VDD and VDD_ME
TILE_RAIL_MW     = {"VDD": 16.8, "VDD_ME": 13.5}

# Tile straps on M7: VDD, VSS, VDD_ME, VSS, 0.544 um wide
M7_PITCH         = 10.88
M7_STEP          = 1.998           # centre to centre within a group
M7_WIDTH         = 0.544
M7_CLEAR         = 0.2             # edge to edge, past the tool's doubled 0.072

# Bumps
BUMP_PITCH       = 40.0
BUMP_PAD         = 16.0


def snap(value, step=GRID):
    """Round up to a whole number of steps."""
    return round(math.ceil(value / step - 1e-9) * step, 4)


def read_tile_lef(path):
    """Size, signal pin centres and supply shapes of the tile abstract."""
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    supplies = {}
    for block in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = block.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
        if not shapes:
            continue
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = shapes
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins, supplies


def own_logic_area(stat):
    """Synthesized area of the top's own cells, with the scan flops that
    replace its flops after the floorplan"""
    area = 0.0
    for line in Path(stat).read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3) != "cells" and not match.group(3).startswith(("ring_tile", "fakeram")):
            area += float(match.group(2))
            if match.group(3).startswith("DFFHQN"):
                area += int(match.group(1)) * SCAN_GROWTH
    if area <= 0:
        raise SystemExit(f"no cell area found in {stat}")
    return area


def on_track(value, layer):
    pitch, offset = TRACK[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def plan(tile_lef, stat):
    tile_w, tile_h, tile_pins, tile_supplies = read_tile_lef(tile_lef)
    logic = own_logic_area(stat)

    # Tile pitch on the common grid, channel within its limits
    pitch = snap(tile_w + CHANNEL_MIN)
    channel = round(pitch - tile_w, 4)
    if not CHANNEL_MIN <= channel <= CHANNEL_MAX:
        raise SystemExit(f"channel {channel} um outside {CHANNEL_MIN} to {CHANNEL_MAX}")

    # Height: the SRAM column with its margins sets it, the strips take the rest
    sram_h = MACROS["fakeram_256x128"][1]
    height = snap(MACRO_MARGIN_S + sram_h + MACRO_MARGIN_N, ROW_H)
    south = snap((ME_ROWS + SOUTH_AO_ROWS) * ROW_H, ROW_H)
    tile_y = south
    north = round(height - tile_y - tile_h, 4)
    if north < (ME_ROWS + 8) * ROW_H:
        raise SystemExit(f"north strip {north} um too thin for the clock tree")
    if abs(tile_y / ROW_H - round(tile_y / ROW_H)) > 1e-6 or round(tile_y / ROW_H) % 2:
        raise SystemExit("tile must start on an even row")

    # West region: SRAM columns in three facing pairs, then open logic rows
    pay_w, pay_h = MACROS["fakeram_256x128"]
    hdr_w, hdr_h = MACROS["fakeram7_256x32"]
    macro_y = round(MACRO_MARGIN_S, 4)
    x = WEST_EDGE
    placements = []
    channels = []
    for west, east in (("pay_0", "pay_1"), ("pay_2", "pay_3"), ("hdr", "hdr")):
        width = pay_w if west.startswith("pay") else hdr_w
        west_x = round(x, 4)
        east_x = round(x + width + SRAM_CHANNEL, 4)
        channels.append((round(west_x + width, 4), east_x))
        if west == "hdr":
            placements += [("hdr_0", "fakeram7_256x32", west_x, macro_y, "MY"),
                           ("hdr_1", "fakeram7_256x32", west_x, round(macro_y + hdr_h + HEADER_GAP, 4), "MY"),
                           ("hdr_2", "fakeram7_256x32", east_x, macro_y, "R0"),
                           ("hdr_3", "fakeram7_256x32", east_x, round(macro_y + hdr_h + HEADER_GAP, 4), "R0")]
        else:
            placements += [(west, "fakeram_256x128", west_x, macro_y, "MY"),
                           (east, "fakeram_256x128", east_x, macro_y, "R0")]
        x = east_x + width
    sram_end = x

    rows_free_sram = (sram_end - WEST_EDGE) * height - sum(MACROS[m][0] * MACROS[m][1] for _, m, *_ in placements)
    rows_needed = logic * REPAIR_GROWTH / WEST_DENSITY
    open_width = max(20.0, (rows_needed - rows_free_sram - WEST_EDGE * height) / height)
    west_w = snap(sram_end + open_width + channel / 2)
    width = round(west_w + 8 * tile_w + 7 * channel + EAST_REGION, 4)
    width = snap(width)
    tiles = [(f"u_tile_{k}", round(west_w + k * pitch, 4), tile_y) for k in range(8)]

    instance = {
        "pay": "u_spill_agent.u_sram_pay_{}.u_macro",
        "hdr": "u_spill_agent.u_sram_hdr_{}.u_macro",
    }
    macros = [(instance[name[:3]].format(name[-1]), master, mx, my, orient)
              for name, master, mx, my, orient in placements]

    regions = {
        "west": (0.0, 0.0, west_w, height),
        "east": (round(tiles[7][1] + tile_w, 4), 0.0, width, height),
        "me_north": (0.0, round(height - ME_ROWS * ROW_H, 4), width, height),
        "me_south": (0.0, 0.0, width, round(ME_ROWS * ROW_H, 4)),
        "clock_strip": (west_w, round(tile_y + tile_h, 4), round(tiles[7][1] + tile_w, 4),
                        round(height - ME_ROWS * ROW_H, 4)),
        "south_spare": (west_w, round(ME_ROWS * ROW_H, 4), round(tiles[7][1] + tile_w, 4), tile_y),
        "tile_channels": [(round(tiles[k][1] + tile_w, 4), tile_y, tiles[k + 1][1], round(tile_y + tile_h, 4))
                          for k in range(7)],
    }

    return {
        "tile": {"width": tile_w, "height": tile_h, "pitch": pitch, "channel": channel, "y": tile_y},
        "die": {"width": width, "height": height},
        "strips": {"north": north, "south": south, "me_rows": ME_ROWS},
        "west": {"width": west_w, "sram_channels": channels, "open_from": sram_end,
                 "logic_area": round(logic, 1), "row_area_needed": round(rows_needed, 1)},
        "tiles": tiles,
        "macros": macros,
        "regions": regions,
        "tile_pins": tile_pins,
        "tile_supplies": tile_supplies,
    }


def pins(fp, rtl):
    """(port bit, layer, x, y) of every top port."""
    width, height = fp["die"]["width"], fp["die"]["height"]
    tiles = {name: (x, y) for name, x, y in fp["tiles"]}
    tile_pins = fp["tile_pins"]
    placed = []
    used = set()

    def tile_pin(tile, name):
        if name not in tile_pins:
            raise SystemExit(f"tile abstract has no pin {name}")
        layer, px, py = tile_pins[name]
        tx, ty = tiles[tile]
        return layer, tx + px, ty + py

    west_m4 = []
    east_m4 = []
    for bit, _ in bits(module_ports(rtl, "ring_top")):
        base = bit.split("[")[0]
        index = bit[len(base):]
        engine = re.match(r"eng(\d+)_(.*)", base)
        if engine:
            k = int(engine.group(1))
            tile = f"u_tile_{k if k < 8 else 15 - k}"
            side = "n_" if k < 8 else "s_"
            _, x, _ = tile_pin(tile, side + engine.group(2) + index)
            placed.append((bit, "M5", on_track(x, "M5"), height if k < 8 else 0.0))
        elif base.startswith("tbus_in_"):
            _, _, y = tile_pin("u_tile_0", "w_tbus_" + base[8:] + "_in" + index)
            placed.append((bit, "M6", 0.0, on_track(y, "M6")))
        elif base.startswith("tbus_out_"):
            _, _, y = tile_pin("u_tile_7", "e_tbus_" + base[9:] + "_out" + index)
            placed.append((bit, "M6", width, on_track(y, "M6")))
        elif base == "scan_out":
            east_m4.append(bit)
        else:
            west_m4.append(bit)

    # Clock on the north edge over the tree's root, on the free M5 track
    # nearest to it with two free tracks on each side; the rest spread
    # over the west edge
    west_m4.remove("clk")
    pitch = TRACK["M5"][0]
    taken = {round(x, 3) for _, layer, x, y in placed if layer == "M5" and y == height}
    root = on_track(fp["clock"]["root_x"], "M5")
    for step in range(400):
        x = root + (step + 1) // 2 * pitch * (1 if step % 2 else -1)
        if all(round(x + k * pitch, 3) not in taken for k in range(-2, 3)):
            break
    else:
        raise SystemExit("no free M5 track for the clock near the root")
    placed.append(("clk", "M5", round(x, 3), height))
    step = 4 * TRACK["M4"][0]
    for side, names, x in (("west", west_m4, 0.0), ("east", east_m4, width)):
        first = height / 2 - step * len(names) / 2
        for i, name in enumerate(names):
            placed.append((name, "M4", x, on_track(first + i * step, "M4")))

    for name, layer, x, y in placed:
        key = (layer, round(x, 3), round(y, 3))
        if key in used:
            raise SystemExit(f"pin {name} lands on a used spot {key}")
        used.add(key)
    return placed


def clock_plan(fp):
    """Root under the clock pin in the middle of the north edge, then a
    balanced binary tree along the north strip with one leaf per tile."""
    tile = fp["tile"]
    first_leaf = fp["tiles"][0][1] - tile["channel"] / 2
    leaves = [round(first_leaf + k * tile["pitch"], 4) for k in range(8)]
    root = round((leaves[0] + leaves[7]) / 2, 4)
    trunk_y = round(tile["y"] + tile["height"] + 4 * ROW_H, 4)
    levels = []
    nodes = [root]
    for step in (2, 1, 0.5):
        nodes = [round(n + s * step * tile["pitch"], 4) for n in nodes for s in (-1, 1)]
        levels.append(nodes)
    if [round(v, 3) for v in levels[-1]] != [round(v, 3) for v in leaves]:
        raise SystemExit("clock tree leaves miss the channels")
    clk_pin_y = fp["tile_pins"]["clk"][2] + tile["y"]
    branch = 3.5 * tile["pitch"]
    drop = trunk_y - clk_pin_y
    trunk = fp["die"]["height"] - trunk_y
    return {"trunk_y": trunk_y, "root_x": root, "levels": levels, "leaves": leaves,
            "trunk_length": round(trunk, 3), "branch_length": branch, "drop_length": round(drop, 3),
            "leaf_path": round(trunk + branch + drop + tile["channel"] / 2, 3)}


def pin_middles(fp, net):
    """x of the middle of each M6 shape of a tile supply net, in the tile,
    where sign-off's drop analysis draws the tile's current"""
    return sorted({round((x0 + x1) / 2, 3) for layer, (x0, _, x1, _) in fp["tile_supplies"][net]
                   if layer == "M6"})


def bump_map(fp):
    """Bumps on a 40 um grid. Half are VSS in a checkerboard. In each row,
    the free place nearest the middle of each tile's VDD_ME straps takes a
    VDD_ME bump, so that each tile has one within a bump pitch of the
    point where its VDD_ME current enters, in both rows; the other free
    places are VDD."""
    width, height = fp["die"]["width"], fp["die"]["height"]
    columns = int((width - BUMP_PITCH / 2) // BUMP_PITCH) + 1
    x0 = (width - (columns - 1) * BUMP_PITCH) / 2
    rows = max(1, int(height // BUMP_PITCH))
    y0 = (height - (rows - 1) * BUMP_PITCH) / 2
    me_x = pin_middles(fp, "VDD_ME")
    vdd_x = pin_middles(fp, "VDD")

    bumps = []
    for j in range(rows):
        y = round(y0 + j * BUMP_PITCH, 3)
        free = [round(x0 + i * BUMP_PITCH, 3) for i in range(columns) if (i + j) % 2]
        me = set()
        for _, tx, _ in fp["tiles"]:
            middle = tx + sum(me_x) / len(me_x)
            me.add(min(free, key=lambda x: abs(x - middle)))
        for i in range(columns):
            x = round(x0 + i * BUMP_PITCH, 3)
            net = "VSS" if (i + j) % 2 == 0 else "VDD_ME" if x in me else "VDD"
            bumps.append({"net": net, "x": x, "y": y})

    # In every row, each tile has a VDD_ME bump within two bump pitches of
    # the middle of its VDD_ME straps, and a VDD and a VSS bump within two
    # pitches of the middle of one of its straps of that net
    reach = 2 * BUMP_PITCH
    vss_x = pin_middles(fp, "VSS")
    for j in range(rows):
        row = [b for b in bumps if b["y"] == round(y0 + j * BUMP_PITCH, 3)]
        for name, tx, _ in fp["tiles"]:
            for net, middles in (("VDD_ME", me_x), ("VDD", vdd_x), ("VSS", vss_x)):
                near = min(abs(b["x"] - tx - m) for b in row if b["net"] == net for m in middles)
                if near > reach:
                    raise SystemExit(f"bump map: {name} has no {net} bump within {reach} um "
                                     f"of its {net} straps' middles in row {j}")
    counts = {net: sum(b["net"] == net for b in bumps) for net in ("VSS", "VDD", "VDD_ME")}
    if min(counts.values()) == 0:
        raise SystemExit(f"bump map leaves a rail unfed: {counts}")
    return {"pitch": BUMP_PITCH, "pad": BUMP_PAD, "layer": "M9", "bumps": bumps, "counts": counts}


def me_ports(upf_path):
    """Port patterns of the VDD_ME domain in a level's power intent."""
    try:
        intent = upf_domains.read(upf_path)
    except upf_domains.UpfError as error:
        raise SystemExit(f"floorplan: {error}")
    top = intent.top_domain().name
    patterns = [pattern for pattern, domain in intent.port_domains if domain != top]
    if not patterns:
        raise SystemExit(f"floorplan: no VDD_ME port in {upf_path}")
    return patterns


def write_tcl(fp, placed, path):
    die = fp["die"]
    lines = ["# Generated by floorplan.py", "",
             f"set die_width   {die['width']}", f"set die_height  {die['height']}",
             f"set tile_pitch  {fp['tile']['pitch']}", f"set channel     {fp['tile']['channel']}",
             f"set west_width  {fp['west']['width']}", f"set trunk_y     {fp['clock']['trunk_y']}",
             f"set clock_root  {fp['clock']['root_x']}",
             "set clock_levels {" + " ".join("{" + " ".join(str(x) for x in level) + "}"
                                           for level in fp["clock"]["levels"]) + "}", ""]
    lines.append("set macro_places {")
    for name, master, x, y, orient in [(n, "ring_tile", x, y, "R0") for n, x, y in fp["tiles"]] + fp["macros"]:
        lines.append(f"  {{{name} {x} {y} {orient}}}")
    lines.append("}")
    lines.append("array set regions {")
    for name, box in fp["regions"].items():
        if name == "tile_channels":
            box = " ".join("{" + " ".join(str(v) for v in channel) + "}" for channel in box)
            lines.append(f"  {name} {{{box}}}")
        else:
            lines.append(f"  {name} {{{' '.join(str(v) for v in box)}}}")
    lines.append("}")
    lines.append("set sram_channels {")
    for low, high in fp["west"]["sram_channels"]:
        lines.append(f"  {{{low} {high}}}")
    lines.append("}")
    grid = fp["grid"]
    lines.append("set m8_straps {" + " ".join(f"{{{net} {y} {width}}}" for net, y, width in grid["m8_straps"]) + "}")
    lines.append("set m8_fills {" + " ".join(f"{{{net} {y} {width}}}" for net, y, width in grid["m8_fills"]) + "}")
    lines.append("set m8_west {" + " ".join(f"{{{y} {net}}}" for y, net in grid["m8_west"]) + "}")
    lines.append(f"set tile_m7_offset {grid['tile_m7_offset']}")
    lines.append("set tile_edge_m7 {" + " ".join(str(x) for x in grid["tile_edge_m7"]) + "}")
    lines.append(f"set m9_grid     {{width {grid['m9_width']} spacing {grid['m9_spacing']} "
                 f"pitch {grid['m9_pitch']} offset {grid['m9_offset']} nets {{{' '.join(grid['m9_nets'])}}}}}")
    lines.append("set me_ports {" + " ".join(fp["me_ports"]) + "}")
    lines.append("set me_tile_pins {" + " ".join(fp["me_tile_pins"]) + "}")
    lines.append("set pin_places {")
    for name, layer, x, y in placed:
        lines.append(f"  {{{name} {layer} {x} {y}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_sources(bumps, straps, width, path):
    """Feed points for sign-off: every strap of the bump's net under its pad,
    at steps of one strap width along the pad's length, since the pad joins
    the strap over all of it."""
    half = bumps["pad"] / 2
    steps = int(bumps["pad"] // width)
    sources = {}
    for bump in bumps["bumps"]:
        under = [x for net, x in straps if net == bump["net"] and abs(x - bump["x"]) <= half - width / 2]
        if not under:
            raise SystemExit(f"no {bump['net']} strap under the bump at {bump['x']}, {bump['y']}")
        for x in under:
            for k in range(steps):
                y = bump["y"] - half + width / 2 + k * width
                sources.setdefault(bump["net"], []).append([bumps["layer"], round(x, 3), round(y, 3)])
    lines = ["# Generated by flow/top/floorplan.py from the bump map: feed points of",
             "# sign-off's IR analysis. The floorplan stage fails when the committed",
             "# copy, signoff/ring_top.power.toml, differs from its own.",
             "[power.sources]"]
    for net, points in sources.items():
        lines.append(f"{net} = [")
        lines += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points]
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")
    return sources


def m9_straps(fp, grid):
    """Centre x of every M9 strap, as the power grid draws them: the offset
    and each step count to the centre line."""
    straps = []
    x = grid["m9_offset"]
    step = grid["m9_width"] + grid["m9_spacing"]
    half = grid["m9_width"] / 2
    while x < fp["die"]["width"]:
        for k, net in enumerate(grid["m9_nets"]):
            centre = x + k * step
            if centre + half <= fp["die"]["width"]:
                # The grid stage makes each VDD_ME strap over the west region VDD
                if net == "VDD_ME" and centre + half <= fp["west"]["width"]:
                    net = "VDD"
                straps.append((net, round(centre, 4)))
        x += grid["m9_pitch"]
    return straps


def strap_rows(supplies, layer="M6"):
    """(centre y, net) of each strap row of the tile on a layer. A row that
    several nets share in pieces goes to the net that covers most of it."""
    rows = {}
    for net, shapes in supplies.items():
        for shape_layer, (x0, y0, x1, y1) in shapes:
            if shape_layer == layer:
                cover = rows.setdefault((round(y0, 4), round(y1, 4)), {})
                cover[net] = cover.get(net, 0.0) + x1 - x0
    return sorted((round((low + high) / 2, 4), max(cover, key=cover.get))
                  for (low, high), cover in rows.items())


def m8_spacing(width):
    """Spacing of a long M8 wire of this width"""
    return next((space for low, space in M8_SPACE if width >= low - 0.00025), 0.04)


def m8_straps(fp):
    """(net, centre y, width) of the M8 straps. Over the tile row each strap is
    centred on a tile M6 strap row of its own net; over the strips they
    alternate VDD and VSS."""
    tile_y = fp["tile"]["y"]
    tile_top = tile_y + fp["tile"]["height"]
    height = fp["die"]["height"]
    pitch_min = M8_CLUSTER

    # Tile rows closer than one strap pitch share a strap
    rows = strap_rows(fp["tile_supplies"])
    nets = sorted(fp["tile_supplies"])
    clusters = []
    for y, net in rows:
        if clusters and y - clusters[-1][-1][0] < pitch_min:
            clusters[-1].append((y, net))
        else:
            clusters.append([(y, net)])

    # Each cluster feeds the net with the fewest straps so far, and not the
    # net of the strap before it where that ties.
    used = dict.fromkeys(nets, 0)
    previous = None
    straps = []
    for cluster in clusters:
        choices = {net: y for y, net in cluster}
        net = min(choices, key=lambda n: (used[n], n == previous, nets.index(n)))
        used[net] += 1
        previous = net
        straps.append((net, round(tile_y + choices[net], 4)))
    unfed = [net for net in nets if used[net] == 0]
    if unfed:
        raise SystemExit(f"no M8 strap over a tile M6 strap of {', '.join(unfed)}")

    ao_low = ME_ROWS * ROW_H
    ao_high = height - ME_ROWS * ROW_H
    for low, high in ((ao_low, tile_y), (tile_top, ao_high)):
        y = low + M8_EDGE
        k = 0
        while y + M8_WIDTH <= high:
            straps.append(("VDD" if k % 2 == 0 else "VSS", round(y, 4)))
            y += M8_STEP
            k += 1
    straps.sort(key=lambda strap: strap[1])

    # Each strap as wide as its nearer neighbour leaves room for. The grid
    # builder keeps each strap's own spacing clear of its neighbour's
    # spacing, so two straps of other nets stand the sum of the two
    # spacings apart; closer, it drops the later strap without a word (run
    # top-39 had lost the four VDD_ME straps over the north engine bands).
    gaps = [b - a for (_, a), (_, b) in zip(straps, straps[1:])]
    sized = []
    for k, (net, y) in enumerate(straps):
        near = min(gaps[max(0, k - 1)] if k else gaps[0], gaps[k] if k < len(gaps) else gaps[-1])
        width = 0.0
        high = M8_WIDTH
        for low, space in M8_SPACE:
            fit = min(high, math.floor((near - 2 * space) / 0.004) * 0.004 - 0.004)
            if fit >= low:
                width = fit
                break
            high = low - 0.004
        if width < M8_MIN_WIDTH:
            raise SystemExit(f"M8 strap at {y} um has {near:.3f} um to its neighbour")
        sized.append((net, y, round(width, 3)))
    for (net_a, y_a, w_a), (net_b, y_b, w_b) in zip(sized, sized[1:]):
        need = m8_spacing(w_a) + m8_spacing(w_b)
        if net_a != net_b and y_b - y_a - (w_a + w_b) / 2 < need:
            raise SystemExit(f"M8 straps at {y_a} and {y_b} um stand closer than {need} um")
    return sized


def m8_fills(fp, straps):
    """(net, centre y, width) of further M8 straps in the gaps that the
    planned straps leave, each as wide as the grid builder's spacing rule
    (the sum of both straps' spacings, between straps of other nets) and the
    deck's long-wire spacing allow on both sides, over the tile row only. The
    fills go to VDD and VDD_ME, widest first, each to the rail with the least
    M8 width over the tile row for the tile's power on it. VSS takes none,
    since half the bumps are VSS. The strips get none, and the grid stage
    starts each fill at the west region's edge."""
    tile_y = fp["tile"]["y"]
    tile_top = tile_y + fp["tile"]["height"]
    rail_width = {net: sum(w for n, y, w in straps if n == net and tile_y <= y <= tile_top)
                  for net in TILE_RAIL_MW}

    def side(a, b):
        return max(m8_spacing(a) + m8_spacing(b), M8_LONG_SPACE)

    fills = []
    for (_, y_a, w_a), (_, y_b, w_b) in zip(straps, straps[1:]):
        low, high = y_a + w_a / 2, y_b - w_b / 2
        width = M8_WIDTH
        while width >= M8_FILL_MIN:
            if high - low >= side(w_a, width) + width + side(width, w_b) + 0.008:
                break
            width = round(width - 0.004, 3)
        if width < M8_FILL_MIN:
            continue
        # Centred in the room left by the spacings on either side
        left, right = low + side(w_a, width), high - side(width, w_b)
        centre = round(math.floor((left + right) / 2 / 0.001) * 0.001, 3)
        # Over the strips a fill's stacks down to M5 would close M6 and M7
        # tracks of the engine port wires (with fills there, run top-57 read
        # setup at the tiles' engine inputs 13.8 ps lower in the flow's view)
        if tile_y <= centre - width / 2 and centre + width / 2 <= tile_top:
            fills.append([None, centre, width])
    # Widest first, each to the rail with the least M8 width over the tile
    # row for its power
    for fill in sorted(fills, key=lambda f: -f[2]):
        fill[0] = min(TILE_RAIL_MW, key=lambda net: rail_width[net] / TILE_RAIL_MW[net])
        rail_width[fill[0]] += fill[2]
    return [tuple(fill) for fill in fills]


def m8_west(fp, straps):
    """(centre y, net) for each VDD_ME M8 strap over the west region, which
    draws no VDD_ME current but the strips' fill: the grid stage gives its
    west part to the rail, VDD or VSS, unlike the strap below it there, so
    that the west region's straps alternate as far as they can. In trials on
    top-55 that gave VDD 1.76% and VSS 1.38% in the own IR check, where
    giving each part to the rail with less M8 width read VDD 2.21%."""
    west = []
    below = None
    for net, y, _ in sorted(straps, key=lambda strap: strap[1]):
        if net == "VDD_ME":
            net = "VSS" if below == "VDD" else "VDD"
            west.append((y, net))
        below = net
    return west


def tile_m7_offset(fp):
    """Centre of the first VDD M7 strap over a tile, so that a VDD strap
    crosses the middle of the tile's longest VDD M6 shape, and the VDD_ME
    strap of the same group the middle of its longest VDD_ME shape."""
    def middle(net):
        shapes = [box for layer, box in fp["tile_supplies"][net] if layer == "M6"]
        x0, _, x1, _ = max(shapes, key=lambda box: box[2] - box[0])
        return (x0 + x1) / 2
    vdd, me = middle("VDD"), middle("VDD_ME")
    if abs(me - vdd - 2 * M7_STEP) > 0.3:
        raise SystemExit(f"tile VDD and VDD_ME shapes centred at {vdd:.3f} and {me:.3f} um: "
                         f"no M7 group fits both")
    return round(vdd % M7_PITCH, 3)


def tile_edge_m7(fp, offset):
    """Centres of further VDD M7 straps over the tile's narrow VDD columns at
    its west and east edges, one in each gap between the group straps that
    holds a strap with M7_CLEAR to both sides. The groups cross each column
    with one VDD strap at most (the east one only at its edge), and the
    column's four rows in the south engine band lie under M8 straps of other
    nets, so their current climbs up to 22 um of a single M7 strap."""
    tile_w = fp["tile"]["width"]
    half = M7_WIDTH / 2
    groups = []
    x = offset
    while x - half < tile_w:
        groups += [round(x + k * M7_STEP, 3) for k in range(4)]
        x += M7_PITCH
    groups = [g for g in groups if g + half <= tile_w]
    columns = sorted({(x0, x1) for layer, (x0, _, x1, _) in fp["tile_supplies"]["VDD"]
                      if layer == "M6" and x1 - x0 < tile_w / 2})
    extra = []
    for x0, x1 in columns:
        edges = [x0 - M7_CLEAR] + sorted(e for g in groups if x0 - half < g < x1 + half
                                         for e in (g - half, g + half)) + [x1 + M7_CLEAR]
        for low, high in zip(edges[::2], edges[1::2]):
            if high - low >= M7_WIDTH + 2 * M7_CLEAR:
                centre = (max(low, x0 - M7_CLEAR) + min(high, x1 + M7_CLEAR)) / 2
                extra.append(round(math.floor(centre / 0.016) * 0.016, 3))
    return extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--upf", default="upf/ring_top.upf")
    parser.add_argument("--tile-upf", default="upf/ring_tile.upf")
    parser.add_argument("--out", default="build/ring_top")
    parser.add_argument("--grid-pass", type=int, default=4, choices=(4, 5),
                        help="the top grid's fourth pass (release 1.0) or the fifth (trial)")
    args = parser.parse_args()

    fp = plan(args.tile_lef, args.stat)
    fp["me_ports"] = me_ports(args.upf)
    fp["me_tile_pins"] = me_ports(args.tile_upf)
    fp["clock"] = clock_plan(fp)
    placed = pins(fp, args.rtl)

    # Top straps: M9 groups of the three rails, fine enough that every pad
    # covers a strap of each
    grid = {"m9_width": 1.8, "m9_spacing": 1.4, "m9_pitch": 12.8, "m9_offset": 1.6,
            "m9_nets": ["VSS", "VDD", "VSS", "VDD_ME"]}
    planned = m8_straps(fp)
    grid["m8_fills"] = []
    grid["m8_west"] = []
    if args.grid_pass >= 5:
        # Fifth pass: M9 1.96 um wide at 1.24 um (the deck allows 2.0 um at
        # most and 1.0 um between long M9 wires), fill straps on M8 over the
        # tile row, and the west region's VDD_ME M8 parts given to VDD and
        # VSS; the fills start at the west region's edge (grid stage)
        grid.update(m9_width=1.96, m9_spacing=1.24)
        grid["m8_fills"] = m8_fills(fp, planned)
        grid["m8_west"] = m8_west(fp, planned)
    grid["m8_straps"] = sorted(planned + grid["m8_fills"], key=lambda strap: strap[1])
    for (net_a, y_a, w_a), (net_b, y_b, w_b) in zip(grid["m8_straps"], grid["m8_straps"][1:]):
        need = max(m8_spacing(w_a) + m8_spacing(w_b) if net_a != net_b else 0.0, M8_LONG_SPACE)
        if y_b - y_a - (w_a + w_b) / 2 < need:
            raise SystemExit(f"M8 straps at {y_a} and {y_b} um stand closer than {need} um")
    grid["tile_m7_offset"] = tile_m7_offset(fp)
    grid["tile_edge_m7"] = tile_edge_m7(fp, grid["tile_m7_offset"])
    fp["grid"] = grid
    bumps = bump_map(fp)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(fp, placed, out / "floorplan_data.tcl")
    sources = write_sources(bumps, m9_straps(fp, grid), grid["m9_width"], out / "power_sources.toml")
    (out / "bumps.json").write_text(json.dumps(bumps, indent=1) + "\n")
    summary = {k: v for k, v in fp.items() if k not in ("tile_pins", "tile_supplies")}
    summary["pins"] = len(placed)
    summary["bump_counts"] = bumps["counts"]
    summary["source_points"] = {net: len(points) for net, points in sources.items()}
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")

    die = fp["die"]
    print(f"die {die['width']} x {die['height']} um, west region {fp['west']['width']} um, "
          f"channel {fp['tile']['channel']} um, strips N {fp['strips']['north']} S {fp['strips']['south']} um")
    print(f"own logic {fp['west']['logic_area']} um2, {len(placed)} pins, bumps {bumps['counts']}")


if __name__ == "__main__":
    main()
