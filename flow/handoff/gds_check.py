#!/usr/bin/env python3
# ============================================================================
# gds_check.py                    Top cell and outline of a hand-off GDS
# ============================================================================

import argparse
import fnmatch
import pathlib
import re
import sys

import klayout.db as kdb


def lef_outline(path, macro):
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise ValueError(f"{path}: macro {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body.group(1), re.M)
    x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return (0.0 - x, 0.0 - y, float(size.group(1)) - x, float(size.group(2)) - y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells that may stand empty, macros without a layout")
    args = parser.parse_args()

    try:
        outline = lef_outline(args.lef, args.top)
        layout = kdb.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds: FAIL, {error}")
        return 2

    # Top cell
    faults = []
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL, {args.gds} has no cell {args.top}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {', '.join(tops)}, not {args.top} alone")

    # One grid step of the layout is the tolerance of the outline
    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    step = layout.dbu
    if any(abs(a - b) > step for a, b in zip(found, outline)):
        faults.append("outline ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, LEF SIZE ({:.3f} {:.3f}) ({:.3f} {:.3f}) um"
                      .format(*found, *outline))

    # Cells without layout
    used = [layout.cell(index) for index in top.called_cells()]
    empty = [cell.name for cell in used if cell.is_empty() or cell.bbox().empty()]
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    missing = sorted(set(empty) - set(allowed))
    if missing:
        faults.append(f"{len(missing)} cells without layout: {', '.join(missing[:10])}")

    for fault in faults:
        print(f"gds: {fault}")
    print(f"gds check {args.top}: outline {box.width():.3f} x {box.height():.3f} um, LEF SIZE "
          f"{outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um, {len(used)} cells below the top, {len(allowed)} empty by leave ({', '.join(sorted(allowed)) or 'none'}), "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
