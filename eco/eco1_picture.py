import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# GDS layer and datatype, colour and dither pattern (0 solid, 1 hollow), lowest first.
LAYERS = [
    ("M1", 19, 0, 0x2a3f78, 0),
    ("M2", 20, 0, 0x2fb7c9, 1),
    ("M3", 30, 0, 0x3fc45a, 1),
    ("M4", 40, 0, 0xe0c63a, 1),
]
MARK_LAYER = (1001, 0)


# NEW CELLS
# Each named component of the DEF with its box, from its origin, orientation and the width
# and height of its cell in the LEF files.
def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def new_cells(def_path, pattern, sizes):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for name, cell, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if not re.search(pattern, name):
            continue
        if cell not in sizes:
            sys.exit(f"eco1_picture: no size for cell {cell}")
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found.append((name, db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="regular expression for the names of the new cells")
    parser.add_argument("--margin", type=float, default=4.0, help="um around the new cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=560, help="pixels on the long side")
    arguments = parser.parse_args()

    cells = new_cells(arguments.def_path, arguments.cells, cell_sizes(arguments.lef))
    if not cells:
        sys.exit(f"eco1_picture: no cell of {arguments.def_path} matches {arguments.cells}")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # MARKS AND WINDOW
    mark = layout.layer(*MARK_LAYER)
    window = db.DBox()
    for name, box in cells:
        top.shapes(mark).insert(box)
        window += box
    window = window.enlarged(arguments.margin, arguments.margin)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name(top.name)
    view.max_hier_levels = 20
    for name, layer, datatype, colour, dither in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}@1"
    properties.name = "new cells"
    properties.frame_color = 0xffffff
    properties.fill_color = 0xffffff
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

    # IMAGE
    scale = arguments.size / max(window.width(), window.height())
    width = round(window.width() * scale)
    height = round(window.height() * scale)
    view.zoom_box(window)
    view.save_image_with_options(arguments.out, width, height, 0, 3, 0, window, False)
    names = ", ".join(name for name, _ in cells)
    print(f"eco1_picture: {arguments.out}, {window.width():.2f} x {window.height():.2f} um around {names}")


if __name__ == "__main__":
    main()
