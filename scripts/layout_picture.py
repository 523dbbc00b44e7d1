#!/usr/bin/env python3
# ============================================================================
# layout_picture.py               PNG of a placed or routed DEF
# ============================================================================

import argparse
import pathlib

import klayout.db as db
import klayout.lay as lay

KIT_LEF = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", default="M5,M6,OUTLINE,REGIONS",
                        help="layers to show, by name; empty shows all")
    parser.add_argument("--window", default="",
                        help="x0,y0,x1,y1 in um; default the whole die")
    args = parser.parse_args()

    lefs = [KIT_LEF / "asap7_tech_1x_201209.lef",
            KIT_LEF / "asap7sc7p5t_28_L_1x_220121a.lef",
            KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
            KIT_LEF / "asap7sc7p5t_28_SL_1x_220121a.lef",
            KIT_LEF / "fakeram_256x128.lef",
            KIT_LEF / "fakeram7_256x32.lef"] + [pathlib.Path(p) for p in args.lef]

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


if __name__ == "__main__":
    main()
