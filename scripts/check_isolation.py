#!/usr/bin/env python3
# ============================================================================
# check_isolation.py              Isolation audit of a placed or routed level
# ============================================================================

import argparse
import pathlib
import re
import sys

import upf_domains

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_LEF = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")
MISS_EXIT = 3
LEVELS = ("ring_tile", "ring_top")

# Clamps of the iso_clamp wrapper, of a cell that the power intent gives:
# data on A, enable on B
CLAMP_NAME = re.compile(r"u_clamp[^.]*\.g_bit\\?\[\d+\\?\]\.u_and$")


def lef_pins(paths):
    pins = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            directions = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE (\S+) ;", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\S+) ;", pin_body)
                directions[pin] = direction.group(1) if direction else "INPUT"
            pins[macro] = directions
    return pins


def section(text, key):
    match = re.search(rf"^{key} \d+ ;(.*?)^END {key}", text, re.S | re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="def_path", default=None)
    parser.add_argument("--upf", default=None, help="power intent of the level")
    parser.add_argument("--tile-upf", default=None, help="power intent of the tile, for the top")
    args = parser.parse_args()

    # Domains, supplies and clamp cells from the power intent
    try:
        intent = upf_domains.read(args.upf or ROOT / "upf" / f"{args.level}.upf")
        tile_intent = upf_domains.read(args.tile_upf or ROOT / "upf" / "ring_tile.upf")
    except upf_domains.UpfError as error:
        print(f"isolation: {error}")
        return 2
    always_on = intent.top_domain().power
    power_nets = {domain.power for domain in intent.domains.values()}
    ground_nets = {domain.ground for domain in intent.domains.values()}
    switched = "/".join(sorted(power_nets - {always_on}))
    clamp_cells = intent.clamp_cells()

    path = pathlib.Path(args.def_path or ROOT / "build" / args.level / "3_place.def")
    if not path.exists():
        print(f"isolation: {path} missing")
        return 2
    text = path.read_text()
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    if components is None or nets is None:
        print(f"isolation: {path} lacks COMPONENTS or NETS")
        return 2
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    lefs = [KIT_LEF / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef",
                                        "fakeram7_256x32.lef")]
    if args.level == "ring_top":
        lefs.append(ROOT / "build" / "ring_tile" / "ring_tile.lef")
    missing = [str(p) for p in lefs if not p.exists()]
    if missing:
        print(f"isolation: views missing: {', '.join(missing)}")
        return 2
    directions = lef_pins(lefs)

    master = {}
    place = {}
    for name, cell, x, y in re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                       components, re.M):
        master[name] = cell
        place[name] = (int(x) / units, int(y) / units)
    unknown = sorted({cell for cell in master.values() if cell not in directions})
    if unknown:
        print(f"isolation: cells without a view: {', '.join(unknown[:5])}")
        return 2

    # Supply of each cell, from its power pin's net, which the writer puts
    # among the special nets or the plain ones
    supply = {}
    for block in (section(text, "SPECIALNETS") or "").split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head and head.group(1) in power_nets:
            for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
                if inst not in ("PIN", "*"):
                    supply[inst] = head.group(1)
    signal_nets = {}
    for block in nets.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        name = head.group(1)
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        if name in power_nets:
            for inst, _pin in connections:
                if inst not in ("PIN", "*"):
                    supply[inst] = name
            continue
        if name in ground_nets:
            continue
        signal_nets[name] = connections

    regions = [tuple(int(v) / units for v in box) for box in
               re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "REGIONS") or "")]
    faults = []

    # Cells on the rows of the other supply
    wrong_rows = 0
    for name, (x, y) in place.items():
        cell = master[name]
        if cell.startswith(("ring_tile", "fakeram", "TAPCELL")):
            continue
        if name not in supply:
            faults.append(f"cell {name} has no power connection")
            continue
        in_me = any(box[0] <= x + 0.01 and x + 0.01 <= box[2] and box[1] <= y + 0.01 and y + 0.01 <= box[3]
                    for box in regions)
        if in_me != (supply[name] != always_on):
            wrong_rows += 1
            if wrong_rows <= 20:
                faults.append(f"{supply[name]} cell {name} ({cell}) on {switched if in_me else always_on} rows")

    # Cells of the instances that the power intent names, on their domain's
    # supply. An element inside a tile is checked by the tile's own audit.
    outside = 0
    for name, cell in master.items():
        owner = intent.domain_of_cell(name)
        if owner is None or name not in supply or supply[name] == owner.power:
            continue
        outside += 1
        if outside <= 20:
            faults.append(f"{supply[name]} cell {name} ({cell}) of {owner.name}, whose supply is {owner.power}")
    flat_names = [name.replace("\\", "") for name in master]
    for domain in intent.domains.values():
        for element in domain.elements:
            if element == ".":
                continue
            prefix = element.replace("/", ".") + "."
            if master.get(element.split("/")[0], "").startswith("ring_tile"):
                continue
            if not any(name.startswith(prefix) for name in flat_names):
                faults.append(f"element {element} of {domain.name} has no cell in {path.name}")

    def domain(inst, pin):
        if inst == "PIN":
            return intent.domain_of_port(pin).power
        cell = master.get(inst)
        if cell == "ring_tile":
            return tile_intent.domain_of_port(pin).power
        if cell is not None and cell.startswith("fakeram"):
            return always_on
        return supply.get(inst, always_on)

    def is_driver(inst, pin):
        if inst == "PIN":
            return True
        return directions[master[inst]].get(pin) == "OUTPUT"

    # Nets from VDD_ME into VDD logic
    unclamped = 0
    clamps = 0
    for name, connections in signal_nets.items():
        drivers = [(i, p) for i, p in connections if i != "PIN" and is_driver(i, p)]
        ports = [(i, p) for i, p in connections if i == "PIN"]
        sources = drivers if drivers else ports
        if not sources:
            continue
        source_domain = {domain(i, p) for i, p in sources}
        if source_domain <= {always_on}:
            continue
        for inst, pin in connections:
            if (inst, pin) in sources or domain(inst, pin) != always_on:
                continue
            if inst != "PIN" and master[inst] in clamp_cells and CLAMP_NAME.search(inst) and pin == "A":
                clamps += 1
                continue
            unclamped += 1
            if unclamped <= 20:
                faults.append(f"net {name} from {'/'.join(sorted(source_domain))} reaches {always_on} "
                              f"{inst}/{pin} without a clamp")

    print(f"isolation: {args.level} cells {len(master)}, clamped inputs {clamps}, "
          f"unclamped VDD_ME-to-VDD loads {unclamped}, cells on wrong rows {wrong_rows}, "
          f"cells outside their domain {outside}")
    for fault in faults:
        print(f"isolation: MISS {fault}")
    return MISS_EXIT if faults else 0


if __name__ == "__main__":
    sys.exit(main())
