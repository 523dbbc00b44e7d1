#!/usr/bin/env python3
# ============================================================================
# layout_picture.py               PNG of a placed or routed DEF
# ============================================================================

import argparse
import pathlib
import re
import time

import klayout.db as db
import klayout.lay as lay

KIT_LEF = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x128.lef",
            "fakeram7_256x32.lef"]

# Cells with no logic
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Buffers and inverters, output Y and input A
REPEATER = ("BUF", "INV", "HB")

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NUMBERS = re.compile(r"-?\d+")


# ----------------------------------------------------------------------------
# Reading LEF and DEF
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    """Macro sizes in um, and the edge and direction of each pin."""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = [None, None]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin][0] = words[1]
            elif words[0] == "RECT" and pin and pins[macro][pin][1] is None:
                pins[macro][pin][1] = (float(words[1]), float(words[2]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


class Design:
    """What the pictures need from a DEF, in database units."""

    def __init__(self, path, nets=False):
        self.units = 1000
        self.die = None
        self.rows = []        # name, x, y, count, step
        self.regions = {}     # name: list of boxes
        self.groups = {}      # instance: group
        self.cells = []       # name, master, x, y, orientation
        self.connections = {} # net: list of (instance, pin)
        self._read(path, nets)

    def _read(self, path, nets):
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    if head == "UNITS":
                        self.units = int(words[3])
                    elif head == "DIEAREA":
                        self.die = [int(v) for v in NUMBERS.findall(line)]
                    elif head == "ROW":
                        self.rows.append((words[1], int(words[3]), int(words[4]),
                                          int(words[7]), int(words[11])))
                    elif head in ("REGIONS", "COMPONENTS", "GROUPS") or \
                            (head == "NETS" and nets):
                        section = head
                    continue
                if head == "END" and len(words) > 1 and words[1] == section:
                    section, statement = None, []
                    continue
                # Net statements end after the connections when routed
                if section == "NETS" and statement and statement[-1] == "+":
                    if words[-1] == ";":
                        self._statement(section, " ".join(statement[:-1]))
                        statement = []
                    continue
                if section == "NETS" and "+" in words:
                    words = words[:words.index("+") + 1]
                    statement.extend(words)
                    if line.rstrip().endswith(";"):
                        self._statement(section, " ".join(statement[:-1]))
                        statement = []
                    continue
                statement.extend(words)
                if words[-1] == ";" or line.rstrip().endswith(";"):
                    self._statement(section, " ".join(statement))
                    statement = []

    def _statement(self, section, text):
        words = text.split()
        if not words or words[0] != "-":
            return
        if section == "COMPONENTS":
            if words[2].startswith(PHYSICAL):
                return
            place = PLACEMENT.search(text)
            if place:
                self.cells.append((words[1], words[2], int(place.group(1)),
                                   int(place.group(2)), place.group(3)))
        elif section == "REGIONS":
            values = [int(value) for value in NUMBERS.findall(text.split("+")[0])]
            self.regions[words[1]] = [values[first:first + 4]
                                      for first in range(0, len(values) - 3, 4)]
        elif section == "GROUPS":
            for name in words[2:]:
                if name in ("+", ";"):
                    break
                self.groups[name] = words[1]
        elif section == "NETS":
            self.connections[words[1]] = CONNECTION.findall(text)


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Picture:
    """Boxes on named layers, rendered by KLayout."""

    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []      # layer, fill, frame, solid, width
        self.layers = {}

    def layer(self, name, fill, frame=None, solid=True, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0, name)
        self.layers[name] = index
        self.styles.append((index, fill, frame or fill, solid, width))
        return name

    def box(self, name, left, bottom, right, top):
        self.top.shapes(self.layers[name]).insert(db.Box(left, bottom, right, top))

    def text(self, name, words, x, y, height_um, centre=False, rotate=False):
        generator = db.TextGenerator.default_generator()
        region = generator.text(words, self.layout.dbu, height_um)
        box = region.bbox()
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
            box = region.bbox()
        if centre:
            x -= (box.left + box.right) // 2
            y -= (box.bottom + box.top) // 2
        region.move(x, y)
        self.top.shapes(self.layers[name]).insert(region)
        return box.width(), box.height()

    def legend(self, entries, x, y, height_um, text_layer, width):
        """Swatch and words per entry, in lines as wide as the given width."""
        unit = int(height_um / self.layout.dbu)
        step = int(unit * 1.7)
        cursor, line = x, y
        for name, words in entries:
            length = int(len(words) * unit * 0.75) + 3 * unit
            if cursor > x and cursor + length > x + width:
                cursor, line = x, line - step
            self.box(name, cursor, line, cursor + unit, line + unit)
            used, _ = self.text(text_layer, words, cursor + int(unit * 1.5), line, height_um)
            cursor += int(unit * 1.5) + used + 2 * unit
        return line

    def save(self, png, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Later layers draw over earlier ones
        for index, fill, frame, solid, line in self.styles:
            properties = lay.LayerProperties()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0 if solid else 1
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        left, bottom, right, top = window
        height = int(round(width * (top - bottom) / (right - left)))
        box = db.DBox(left, bottom, right, top) * self.layout.dbu
        view.save_image_with_options(png, width, height, 0, 1, 0, box, False)
        size = pathlib.Path(png).stat().st_size
        print(f"picture: {png} {width} x {height}, {size // 1024} KB")


def cell_box(cell, sizes, units):
    name, master, x, y, orientation = cell
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + int(round(width * units)), y + int(round(height * units))


def within(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# ----------------------------------------------------------------------------
# Tile coloured by region
# ----------------------------------------------------------------------------

def tile_regions(args, sizes, pins):
    design = Design(args.def_path)
    units = design.units
    picture = Picture(units)
    die = design.die
    band = picture.layer("band", 0x9ecae1)
    west = picture.layer("west", 0x31a354)
    east = picture.layer("east", 0x8c6d31)
    north = picture.layer("north", 0xfd8d3c)
    south = picture.layer("south", 0xbc80bd)
    tbus = picture.layer("tbus", 0xd7191c, width=2)
    outline = picture.layer("outline", 0x000000, solid=False, width=2)
    words = picture.layer("words", 0x000000)

    # Columns from the rows cut beside the VDD_ME regions
    columns = {"west": [], "east": []}
    for name, x, y, count, step in design.rows:
        side = {"_w": "west", "_e": "east"}.get(name[-2:])
        if side:
            columns[side].append((x, y, x + count * step, y + 270))
    middle = (die[1] + die[3]) // 2

    def column_boxes(rows):
        boxes = []
        for half in (lambda row: row[1] < middle, lambda row: row[1] >= middle):
            part = [row for row in rows if half(row)]
            if part:
                boxes.append((min(row[0] for row in part), min(row[1] for row in part),
                              max(row[2] for row in part), max(row[3] for row in part)))
        return boxes

    column_area = {side: column_boxes(rows) for side, rows in columns.items()}
    regions = {name: boxes[0] for name, boxes in design.regions.items()}
    north_box = max(regions.values(), key=lambda box: box[1])
    south_box = min(regions.values(), key=lambda box: box[1])

    counts = {}
    for cell in design.cells:
        name = cell[0]
        group = design.groups.get(name)
        if name.startswith("u_tbus."):
            layer = tbus
        elif group:
            layer = north if regions[group] is north_box else south
        elif any(within(cell[2], cell[3], box) for box in column_area["west"]):
            layer = west
        elif any(within(cell[2], cell[3], box) for box in column_area["east"]):
            layer = east
        elif within(cell[2], cell[3], north_box):
            layer = north
        elif within(cell[2], cell[3], south_box):
            layer = south
        else:
            layer = band
        counts[layer] = counts.get(layer, 0) + 1
        picture.box(layer, *cell_box(cell, sizes, units))

    # Outlines of die, regions and columns
    for box in [die, north_box, south_box] + column_area["west"] + column_area["east"]:
        picture.box(outline, *box)

    # Legend under the die
    height = args.text * (die[2] - die[0]) / units / 1200.0
    gap = int(height * units * 1.2)
    entries = [(band, f"always-on band ({counts.get(band, 0):,})"),
               (west, f"west column ({counts.get(west, 0):,})"),
               (east, f"east column ({counts.get(east, 0):,})"),
               (north, f"VDD_ME north ({counts.get(north, 0):,})"),
               (south, f"VDD_ME south ({counts.get(south, 0):,})"),
               (tbus, f"through-bus registers u_tbus ({counts.get(tbus, 0):,})")]
    bottom = picture.legend(entries, die[0], die[1] - gap - int(height * units),
                            height, words, die[2] - die[0])
    title = f"ring_tile placed ({pathlib.Path(args.def_path).name}), " \
            f"{(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um"
    picture.text(words, title, die[0], die[3] + gap // 2, height)
    window = (die[0] - gap // 2, bottom - gap // 2, die[2] + gap // 2,
              die[3] + gap // 2 + int(height * units * 1.5))
    picture.save(args.png, window, args.width)
    for name, count in counts.items():
        print(f"  {name}: {count}")


# ----------------------------------------------------------------------------
# Top, whole or its west region
# ----------------------------------------------------------------------------

def macro_label(name):
    """u_spill_agent.u_sram_pay_0.u_macro reads pay 0."""
    match = re.search(r"u_sram_(\w+?)_(\d+)", name)
    return f"{match.group(1)} {match.group(2)}" if match else name.split(".")[-1]


def west_drivers(design, masters, pins):
    """Buffers and inverters from tile 0's west inputs back to the registers."""
    tile_pins = pins.get("ring_tile", {})
    west_inputs = {pin for pin, (direction, origin) in tile_pins.items()
                   if direction == "INPUT" and origin and origin[0] < 1.0}
    inputs, drivers = {}, {}
    for net, connections in design.connections.items():
        for instance, pin in connections:
            if masters.get(instance, "").startswith(REPEATER):
                if pin == "A":
                    inputs[instance] = net
                elif pin == "Y":
                    drivers[net] = instance
            elif instance.startswith("u_west_end.") and pin.startswith("Q"):
                drivers[net] = instance
    # Up each chain of repeaters; kept only when it starts at a register
    found, registers = set(), set()
    for net, connections in design.connections.items():
        if not any(instance == "u_tile_0" and pin in west_inputs
                   for instance, pin in connections):
            continue
        chain = []
        driver = drivers.get(net)
        while driver and not driver.startswith("u_west_end.") and len(chain) < 64:
            chain.append(driver)
            driver = drivers.get(inputs.get(driver))
        if driver:
            registers.add(driver)
            found.update(chain)
    return found, registers, len(west_inputs)


def top_picture(args, sizes, pins, west_only):
    design = Design(args.def_path, nets=west_only)
    units = design.units
    die = design.die
    picture = Picture(units)
    masters = {cell[0]: cell[1] for cell in design.cells}
    tiles = sorted((cell for cell in design.cells if cell[1] == "ring_tile"),
                   key=lambda cell: cell[2])
    macros = [cell for cell in design.cells if cell[1].startswith("fakeram")]
    tile_boxes = [cell_box(cell, sizes, units) for cell in tiles]
    macro_boxes = [cell_box(cell, sizes, units) for cell in macros]
    west_end = tile_boxes[0][0]
    tile_low, tile_high = tile_boxes[0][1], tile_boxes[0][3]

    strip = picture.layer("strip", 0xc7e9c0)
    channel = picture.layer("channel", 0xfff2b3)
    me_rows = picture.layer("me_rows", 0xfcc5c0)
    tile = picture.layer("tile", 0xc6dbef, 0x08519c, width=2)
    cells = picture.layer("cells", 0x969696)
    macro = picture.layer("macro", 0xfdd0a2, 0xa63603, width=2)
    if west_only:
        west_reg = picture.layer("west_reg", 0xd7191c, width=2)
        west_rep = picture.layer("west_rep", 0xff7f00, width=2)
        sram_reg = picture.layer("sram_reg", 0x2c7bb6, width=2)
        repeater = picture.layer("repeater", 0x1a9641, width=2)
    else:
        repeater = picture.layer("repeater", 0x1a9641)
    outline = picture.layer("outline", 0x000000, solid=False, width=2)
    words = picture.layer("words", 0x000000)

    # Strips, VDD_ME rows and channels between the macros
    picture.box(strip, west_end, die[1], die[2], tile_low)
    picture.box(strip, west_end, tile_high, die[2], die[3])
    # The VDD_ME rows are two pixels high on the whole top
    for boxes in design.regions.values():
        for box in boxes:
            if west_only:
                picture.box(me_rows, *box)
    spans = sorted((box[0], box[2]) for box in macro_boxes)
    channels = []
    reach = spans[0][1] if spans else 0
    for low, high in spans[1:]:
        if low > reach:
            channels.append((reach, low))
        reach = max(reach, high)
    macro_low = min((box[1] for box in macro_boxes), default=die[1])
    macro_high = max((box[3] for box in macro_boxes), default=die[3])
    for low, high in channels:
        picture.box(channel, low, macro_low, high, macro_high)

    if west_only:
        drivers, registers, west_inputs = west_drivers(design, masters, pins)
        print(f"  tile 0 west inputs {west_inputs}, drivers {len(drivers)}, "
              f"registers reached {len(registers)}")
    counts = {}
    limit = args.window_x * units if west_only else die[2]
    for cell in design.cells:
        name, master = cell[0], cell[1]
        if master == "ring_tile" or master.startswith("fakeram") or cell[2] > limit:
            continue
        if name.startswith("tbus_repeater_"):
            layer = repeater
        elif not west_only:
            layer = cells
        elif name.startswith("u_west_end."):
            layer = west_reg
        elif name in drivers:
            layer = west_rep
        elif name.startswith(("u_spill_agent.u_pay_port_", "u_spill_agent.u_hdr_port_")):
            layer = sram_reg
        else:
            layer = cells
        counts[layer] = counts.get(layer, 0) + 1
        picture.box(layer, *cell_box(cell, sizes, units))

    for box in tile_boxes:
        picture.box(tile, *box)
    for box in macro_boxes:
        picture.box(macro, *box)
    picture.box(outline, *die)

    if west_only:
        width = int(args.window_x * units)
        height = args.text * args.window_x / 1200.0
        for cell, box in zip(macros, macro_boxes):
            picture.text(words, macro_label(cell[0]), (box[0] + box[2]) // 2,
                         (box[1] + box[3]) // 2, height, centre=True, rotate=True)
        picture.text(words, "tile 0", (west_end + width) // 2,
                     (tile_low + tile_high) // 2, height, centre=True, rotate=True)
        entries = [(macro, "SRAM macro"), (channel, "logic channel"),
                   (west_reg, f"u_west_end registers ({counts.get(west_reg, 0)})"),
                   (west_rep, f"buffers and inverters to tile 0 west inputs "
                              f"({counts.get(west_rep, 0)})"),
                   (sram_reg, f"SRAM input registers, pay and hdr ports "
                              f"({counts.get(sram_reg, 0)})"),
                   (repeater, f"through-bus repeaters ({counts.get(repeater, 0)})"),
                   (cells, f"other cells ({counts.get(cells, 0):,})"),
                   (me_rows, "VDD_ME rows"), (strip, "north and south strips")]
        title = f"ring_top routed ({pathlib.Path(args.def_path).name}), " \
                f"west region, x 0 to {args.window_x:g} um"
        left, right = die[0], width
    else:
        height = args.text * (die[2] - die[0]) / units / 1200.0
        for number, box in enumerate(tile_boxes):
            picture.text(words, f"tile {number}", (box[0] + box[2]) // 2,
                         (box[1] + box[3]) // 2, height * 1.4, centre=True)
        entries = [(tile, "ring_tile"), (macro, "SRAM macros"),
                   (channel, "logic channels"),
                   (strip, "north and south strips"),
                   (cells, f"top cells ({counts.get(cells, 0):,})"),
                   (repeater, f"through-bus repeaters ({counts.get(repeater, 0):,})")]
        title = f"ring_top routed ({pathlib.Path(args.def_path).name}), " \
                f"{(die[2] - die[0]) / units:.1f} x {(die[3] - die[1]) / units:.2f} um"
        left, right = die[0], die[2]
    gap = int(height * units * 1.2)
    bottom = picture.legend(entries, left, die[1] - gap - int(height * units),
                            height, words, right - left)
    # Names over the whole top's parts, the title a line higher
    above = die[3] + gap // 2
    if not west_only:
        picture.text(words, "west region", west_end // 2, above, height, centre=True)
        picture.text(words, "north strip above the tiles, south strip below",
                     (west_end + die[2]) // 2, above, height, centre=True)
        above += int(height * units * 1.8)
    picture.text(words, title, left, above, height)
    window = (left - gap // 2, bottom - gap // 2, right + gap // 2,
              above + int(height * units * 1.5))
    picture.save(args.png, window, args.width)
    for name, count in counts.items():
        print(f"  {name}: {count}")


# ----------------------------------------------------------------------------
# Whole DEF through the LEF/DEF reader
# ----------------------------------------------------------------------------

def plain_picture(args, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(p) for p in lefs if p.exists()]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_regions = True
    config.region_layer = "REGIONS"

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.def_path, options, True)
    view.max_hier()
    view.add_missing_layers()

    # Routed layouts drown in the lower metals: show only the named layers
    shown = [name for name in args.layers.split(",") if name]
    if shown:
        layer = view.begin_layers()
        while not layer.at_end():
            props = layer.current()
            props.visible = props.source.split(" ")[0] in shown
            view.set_layer_properties(layer, props)
            layer.next()
    layout = view.cellview(index).layout()
    box = layout.top_cell().dbbox()
    if args.window:
        x0, y0, x1, y1 = (float(v) for v in args.window.split(","))
        box = db.DBox(x0, y0, x1, y1)
        view.zoom_box(box)
    else:
        view.zoom_fit()
    height = int(args.width * box.height() / box.width()) + 1
    view.save_image(args.png, args.width, max(height, 200))
    print(f"picture: {args.png} {args.width} x {height}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--figure", choices=["tile-regions", "top-west", "top"],
                        help="cells coloured by kind; default the DEF's own layers")
    parser.add_argument("--text", type=float, default=16.0,
                        help="text height in pixels when shown 1200 pixels wide")
    parser.add_argument("--window-x", type=float, default=262.0,
                        help="east end of the top's west picture, um")
    parser.add_argument("--layers", default="M5,M6,OUTLINE,REGIONS",
                        help="layers to show, by name; empty shows all")
    parser.add_argument("--window", default="",
                        help="x0,y0,x1,y1 in um; default the whole die")
    args = parser.parse_args()

    lefs = [KIT_LEF / name for name in KIT_LEFS] + [pathlib.Path(p) for p in args.lef]
    start = time.time()
    if not args.figure:
        plain_picture(args, lefs)
    else:
        sizes, pins = lef_sizes([p for p in lefs if p.exists()])
        if args.figure == "tile-regions":
            tile_regions(args, sizes, pins)
        else:
            top_picture(args, sizes, pins, args.figure == "top-west")
    print(f"  {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
