#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py              Placed design against the floorplan targets
# ============================================================================

import argparse
import pathlib
import re
import sys

import upf_domains

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISS_EXIT = 3

# Targets of the RING design specification, section 8
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE = 5.0
CHANNEL_MAX_UM = 10.0
TILE_ASPECT = 2.2
TILE_ASPECT_TOLERANCE = 0.15
# Share of a tile region's rows that its cells may fill after placement.
# An 11 um west column at 84.7% overflowed global routing at its pins (run
# tile-13); a 13 um one at 82.0% routed with no overflow (run tile-16).
REGION_UTILIZATION_MAX_PCT = 83.0
LEGAL_MACRO_ORIENT = {"N", "S", "FN", "FS"}
TOP_LAYER = {"ring_tile": "M6", "ring_top": "M7"}

# Names that synthesis gives; a cell the flow adds later may join a VDD_ME
# group, a synthesized always-on cell never
SYNTHESIZED = re.compile(r"^(_\d+_|u_.*)$")


class Def:
    def __init__(self, path):
        text = path.read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.regions = {}
        for name, x0, y0, x1, y1 in re.findall(
                r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)[^;]*TYPE", self.section(text, "REGIONS")):
            self.regions.setdefault(name, []).append(tuple(int(v) / self.units for v in (x0, y0, x1, y1)))
        self.groups = {}
        for block in self.section(text, "GROUPS").split(";"):
            words = block.split()
            if len(words) >= 2 and words[0] == "-":
                self.groups[words[1]] = set(w for w in words[2:] if not w.startswith("+"))
        self.components = []
        for name, master, state, x, y, orient in re.findall(
                r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                self.section(text, "COMPONENTS")):
            self.components.append((name, master, state, int(x) / self.units, int(y) / self.units, orient))
        self.unplaced = len(re.findall(r"\+ UNPLACED", self.section(text, "COMPONENTS")))
        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(x) / self.units, int(y) / self.units,
                              (int(x) + int(count) * int(step)) / self.units))
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            layer = re.search(r"\+ LAYER (\S+)", block)
            if name and place and layer and "USE POWER" not in block and "USE GROUND" not in block:
                self.pins[name.group(1)] = (layer.group(1), int(place.group(1)) / self.units,
                                            int(place.group(2)) / self.units)

    @staticmethod
    def section(text, key):
        match = re.search(rf"^{key} \d+ ;(.*?)^END {key}", text, re.S | re.M)
        return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def mirrored(name):
    base, _, bits = name.partition("[")
    base = re.sub(r"_(in|out)$", lambda m: "_out" if m.group(1) == "in" else "_in", base)
    return base + ("[" + bits if bits else "")


def inside(x, y, box):
    return box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(layout, rules, faults):
    for name, (layer, x, y) in layout.pins.items():
        base = name.split("[")[0]
        for pattern, edge, layers in rules:
            if re.fullmatch(pattern, base):
                if edge_of(x, y, layout.die) != edge:
                    faults.append(f"pin {name} on the {edge_of(x, y, layout.die)} edge, not {edge}")
                if layer not in layers:
                    faults.append(f"pin {name} on {layer}, not {'/'.join(layers)}")
                break
        else:
            faults.append(f"pin {name} matches no side rule")


def me_prefix(upf_path):
    """Name prefix of the cells of the tile's one VDD_ME instance."""
    intent = upf_domains.read(upf_path)
    always_on = intent.top_domain().name
    elements = [element for domain in intent.domains.values() if domain.name != always_on
                for element in domain.elements]
    if len(elements) != 1:
        raise upf_domains.UpfError(f"{upf_path}: expected one VDD_ME instance, found {elements}")
    return elements[0].replace("/", ".") + "."


def check_tile(layout, sizes, faults, figures, prefix):
    me_boxes = [box for name, boxes in layout.regions.items() if name.startswith("me_") for box in boxes]
    me_groups = set().union(*[members for name, members in layout.groups.items() if name.startswith("me_")]) \
        if layout.groups else set()
    if not me_boxes:
        faults.append("no VDD_ME region in the database")
    cell_area = 0.0
    for name, master, _state, x, y, _orient in layout.components:
        width, height = sizes.get(master, (0.0, 0.0))
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
        centre = (x + width / 2, y + height / 2)
        in_me = any(inside(*centre, box) for box in me_boxes)
        is_me = name.startswith(prefix)
        short = name[len(prefix):] if is_me else name
        grouped = short in me_groups or name in me_groups
        if is_me and not in_me:
            faults.append(f"VDD_ME cell {name} outside the VDD_ME regions at ({x:.2f}, {y:.2f})")
        if not is_me and in_me and not master.startswith("TAPCELL"):
            if not (grouped and not SYNTHESIZED.match(name)):
                faults.append(f"always-on cell {name} ({master}) in a VDD_ME region at ({x:.2f}, {y:.2f})")
    region_utilization(layout, sizes, me_boxes, faults, figures)
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    figures["die_um"] = f"{width:.2f} x {height:.2f}"
    figures["aspect"] = f"{width / height:.2f}"
    if abs(width / height - TILE_ASPECT) > TILE_ASPECT_TOLERANCE:
        faults.append(f"aspect {width / height:.2f}, target {TILE_ASPECT}")
    core = width * height
    utilization = 100.0 * cell_area / core
    figures["utilization_pct"] = f"{utilization:.1f}"
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1f}%, target {UTILIZATION_PCT}%")
    rules = [(r"n_.*", "north", {"M5"}), (r"s_.*", "south", {"M5"}), (r"clk", "west", {"M4", "M6"}),
             (r"w_.*", "west", {"M4", "M6"}), (r"e_.*", "east", {"M4", "M6"})]
    check_pins(layout, rules, faults)
    unmatched = 0
    for name, (layer, _x, y) in layout.pins.items():
        if name.startswith("w_"):
            twin = layout.pins.get("e_" + mirrored(name[2:]))
            if twin is None or abs(twin[2] - y) > 1e-3 or twin[0] != layer:
                unmatched += 1
    figures["unmirrored_pins"] = unmatched
    if unmatched:
        faults.append(f"{unmatched} west pins without an east twin at the same height and layer")


def region_utilization(layout, sizes, me_boxes, faults, figures):
    """Cell area over row area in the west and east columns, the band and
    the VDD_ME regions."""
    if not layout.rows or not me_boxes:
        faults.append("no rows or no VDD_ME region to measure the regions' utilization")
        return
    row_height = min(b[1] for b in layout.rows[1:]) - min(b[1] for b in layout.rows) \
        if len(layout.rows) > 1 else 0.27
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + row_height)
    me_x0 = min(b[0] for b in me_boxes)
    me_x1 = max(b[2] for b in me_boxes)
    pieces = [r for r in layout.rows if r[2] <= me_x0 + 1e-6]
    west_x1 = max((r[2] for r in pieces), default=me_x0)
    pieces = [r for r in layout.rows if r[0] >= me_x1 - 1e-6]
    east_x0 = min((r[0] for r in pieces), default=me_x1)
    zones = {"west_column": (core[0], core[1], west_x1, core[3]),
             "east_column": (east_x0, core[1], core[2], core[3])}
    for name, boxes in layout.regions.items():
        if name.startswith("me_"):
            zones[name] = boxes[0]
    south = min(b[3] for b in me_boxes if b[1] <= core[1] + 1e-6)
    north = max(b[1] for b in me_boxes if b[3] >= core[3] - 1e-6)
    zones["band"] = (west_x1, south, east_x0, north)
    used = dict.fromkeys(zones, 0.0)
    for _name, master, _state, x, y, _orient in layout.components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        centre = (x + width / 2, y + height / 2)
        for zone, box in zones.items():
            if inside(*centre, box):
                used[zone] += width * height
                break
    for zone, box in zones.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        share = 100.0 * used[zone] / area if area > 0 else 100.0
        figures[f"utilization_{zone}_pct"] = f"{share:.1f} of {box[2] - box[0]:.2f} um"
        if share > REGION_UTILIZATION_MAX_PCT:
            faults.append(f"{zone} {share:.1f}% full, limit {REGION_UTILIZATION_MAX_PCT}%")


def check_top(layout, sizes, faults, figures):
    tiles = sorted((c for c in layout.components if c[1] == "ring_tile"), key=lambda c: c[3])
    if len(tiles) != 8:
        faults.append(f"{len(tiles)} tile instances, not 8")
    for left, right in zip(tiles, tiles[1:]):
        width = sizes.get(left[1], (0.0, 0.0))[0]
        channel = right[3] - (left[3] + width)
        if channel > CHANNEL_MAX_UM + 1e-6 or channel < 0:
            faults.append(f"channel {left[0]} to {right[0]} is {channel:.2f} um")
    if tiles:
        figures["tile_order"] = " ".join(t[0] for t in tiles)
    srams = [c for c in layout.components if c[1].startswith(("fakeram_256x128", "fakeram7_256x32"))]
    figures["srams"] = len(srams)
    if len(srams) != 8:
        faults.append(f"{len(srams)} SRAMs, not 8")
    for name, _master, state, _x, _y, orient in srams:
        if orient not in LEGAL_MACRO_ORIENT:
            faults.append(f"SRAM {name} turned {orient}; only R0, R180, MX and MY can be built")
        if state != "FIXED":
            faults.append(f"SRAM {name} not fixed")
    rules = [(r"eng([0-7])_.*", "north", {"M5", "M7"}), (r"eng([89]|1[0-5])_.*", "south", {"M5", "M7"}),
             (r"tbus_in_.*", "west", {"M4", "M6"}), (r"tbus_out_.*", "east", {"M4", "M6"}),
             (r"scan_out", "east", {"M4", "M6"}), (r"clk", "north", {"M5"}),
             (r"(s_axi_.*|rst_n|me_power_en|me_power_good|scan_en|test_mode|scan_in)", "west", {"M4", "M6"})]
    check_pins(layout, rules, faults)


def check_layers(level, faults):
    top = TOP_LAYER[level]
    scripts = list((ROOT / "flow").rglob("*.tcl")) + list((ROOT / "flow").rglob("*.mk"))
    found = []
    for script in scripts:
        for line in script.read_text().splitlines():
            match = re.search(r"set_routing_layers.*-signal\s+\S+-(\S+)", line)
            if match and level.split("_")[1] in script.parts[-2:][0] + script.name:
                found.append(match.group(1))
    if not found:
        faults.append(f"no set_routing_layers for {level} in the flow scripts")
    for layer in found:
        if layer != top:
            faults.append(f"{level} routes signals up to {layer}, limit {top}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["ring_tile", "ring_top"])
    parser.add_argument("--def", dest="def_path", default=None)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--upf", default=ROOT / "upf" / "ring_tile.upf", help="power intent of the tile")
    args = parser.parse_args()

    def_path = pathlib.Path(args.def_path or ROOT / "build" / args.level / "3_place.def")
    if not def_path.exists():
        print(f"floorplan: {def_path} missing")
        return 2
    kit = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")
    lefs = [kit / "asap7sc7p5t_28_L_1x_220121a.lef", kit / "asap7sc7p5t_28_R_1x_220121a.lef",
            kit / "asap7sc7p5t_28_SL_1x_220121a.lef", kit / "fakeram_256x128.lef",
            kit / "fakeram7_256x32.lef"] + [pathlib.Path(p) for p in args.lef]
    if args.level == "ring_top":
        lefs.append(ROOT / "build" / "ring_tile" / "ring_tile.lef")
    sizes = lef_sizes([p for p in lefs if p.exists()])
    layout = Def(def_path)
    faults = []
    figures = {"components": len(layout.components)}
    if layout.unplaced:
        faults.append(f"{layout.unplaced} unplaced components")
    if args.level == "ring_tile":
        try:
            prefix = me_prefix(args.upf)
        except upf_domains.UpfError as error:
            print(f"floorplan: {error}")
            return 2
        check_tile(layout, sizes, faults, figures, prefix)
    else:
        check_top(layout, sizes, faults, figures)
    check_layers(args.level, faults)
    for key, value in figures.items():
        print(f"floorplan: {args.level} {key} {value}")
    for fault in faults[:50]:
        print(f"floorplan: MISS {fault}")
    if len(faults) > 50:
        print(f"floorplan: ... {len(faults) - 50} more")
    print(f"floorplan: {args.level} {'PASS' if not faults else 'FAIL'} ({len(faults)} faults)")
    return MISS_EXIT if faults else 0


if __name__ == "__main__":
    sys.exit(main())
