import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# GDS layer and datatype, frame and fill colour, and dither pattern (0 solid, 1 hollow).
# Each entry is drawn over the ones before it.
LAYERS = [
    ("M1", 19, 0, 0x2a3f78, 0x2a3f78, 0),
    ("M2", 20, 0, 0x2fb7c9, 0x2fb7c9, 1),
    ("M3", 30, 0, 0x3fc45a, 0x3fc45a, 1),
    ("M4", 40, 0, 0xe0c63a, 0xe0c63a, 1),
    ("M5", 50, 0, 0xf08a24, 0xf08a24, 1),
    ("M6", 60, 0, 0xe0483a, 0xe0483a, 1),
    ("M7", 70, 0, 0xc050a8, 0xc050a8, 1),
    ("M8", 80, 0, 0x3c3458, 0x3c3458, 1),
    ("M9", 90, 0, 0x4a4a4a, 0x4a4a4a, 1),
]
KEEPOUT_LAYER = (1000, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=560, help="pixels on the long side")
    parser.add_argument("--targets", required=True, help="the level's targets, which set keepout_share or keepout_side")
    arguments = parser.parse_args()

    settings = {}
    for line in open(arguments.targets):
        words = line.split("#", 1)[0].split()
        if len(words) >= 3 and words[0] == "set":
            settings[words[1]] = words[2].strip('"')
    share, fixed = settings.get("keepout_share", ""), settings.get("keepout_side", "")
    if bool(share) == bool(fixed):
        sys.exit(f"gds_picture: {arguments.targets} must set exactly one of keepout_share and keepout_side")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty():
        sys.exit(f"gds_picture: {arguments.gds} has no shapes")

    # KEEP-OUT MARK
    side = float(fixed) if fixed else box.height() * float(share)
    mark = layout.layer(*KEEPOUT_LAYER)
    top.shapes(mark).insert(db.DBox(box.right - side, box.top - side, box.right, box.top))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name(top.name)
    view.max_hier_levels = 20

    for name, layer, datatype, frame, fill, dither in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)

    properties = lay.LayerPropertiesNode()
    properties.source = f"{KEEPOUT_LAYER[0]}/{KEEPOUT_LAYER[1]}@1"
    properties.name = "keep-out"
    properties.frame_color = 0xffffff
    properties.fill_color = 0xffffff
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

    # IMAGE
    scale = arguments.size / max(box.width(), box.height())
    width = round(box.width() * scale)
    height = round(box.height() * scale)
    view.zoom_box(box)
    view.save_image_with_options(arguments.out, width, height, 0, 3, 0, box, False)
    print(f"gds_picture: {arguments.out}, {width} x {height} pixels of {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
