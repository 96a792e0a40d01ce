import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from picture import COLORS, Canvas, macro_sizes, read_def  # noqa: E402

DIM_CELL = (50, 50, 50)
LAYERS = {
    "M1": (180, 180, 180),
    "M2": (0, 230, 255),
    "M3": (40, 255, 80),
    "M4": (255, 70, 200),
    "M5": (255, 140, 0),
    "M6": (130, 190, 255),
    "M7": (255, 255, 255),
}
OTHER_LAYER = (255, 255, 255)
FRAME_MARGIN = 1.5
SPARE_PIXELS = 6


# INPUTS
def read_used(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def used_boxes(components, names, sizes, units):
    boxes, missing = {}, []
    for name in names:
        found = re.search(rf"^\s*- {re.escape(name)} (\S+) [^;]*?\( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
        if not found or found.group(1) not in sizes:
            missing.append(name)
            continue
        master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    return boxes, missing


# ROUTING
def statement_runs(words):
    runs, current = [], []
    x = y = None
    skip_group = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            if not skip_group:
                x = x if words[index + 1] == "*" else int(words[index + 1])
                y = y if words[index + 2] == "*" else int(words[index + 2])
                current.append((x, y))
            skip_group = False
            index = close + 1
        elif word == "RECT":
            skip_group = True
            index += 1
        elif word == "VIRTUAL":
            runs.append(current)
            current = []
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            # A via moves the wire to a layer only the tech LEF knows; the router writes each via
            # in a statement of its own, so a via ends the wire here.
            break
    runs.append(current)
    return runs


def net_wires(text, pattern, units):
    nets = section(text, "NETS")
    wires = {}
    for header in re.finditer(r"^\s*- (\S+)", nets, re.M):
        if not pattern.search(header.group(1)):
            continue
        body = nets[header.end():nets.index(";", header.end())]
        segments = []
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", body)[1:]:
            words = statement.split("+")[0].split()
            if not words:
                continue
            layer = words[0]
            for run in statement_runs(words[1:]):
                for start, end in zip(run, run[1:]):
                    if start != end:
                        segments.append((layer, start[0] / units, start[1] / units, end[0] / units, end[1] / units))
        wires[header.group(1)] = segments
    return wires


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cells and wires of ECO 2 over the die.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True, help="spare cells the ECO used, one a line")
    parser.add_argument("--nets", type=re.compile, default=re.compile(r"^eco2_"), help="pattern of the nets to draw")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYOUT
    sizes = macro_sizes(args.lef)
    die, cells, macros, keepouts, _, clusters = read_def(args.def_file, sizes)
    with open(args.def_file) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # USED SPARES
    names = read_used(args.used)
    if not names:
        raise SystemExit(f"eco2_picture: {args.used} names no cell")
    boxes, missing = used_boxes(section(text, "COMPONENTS"), names, sizes, units)
    if missing:
        raise SystemExit(f"eco2_picture: not placed in {args.def_file}: {' '.join(missing)}")
    strangers = [name for name in names if not re.match(r"spare_\d+_", name)]
    if strangers:
        raise SystemExit(f"eco2_picture: not spare cells: {' '.join(strangers)}")
    framed = sorted({re.match(r"spare_(\d+)_", name).group(1) for name in names})

    # WIRES
    wires = net_wires(text, args.nets, units)
    routed = {net: segments for net, segments in wires.items() if segments}
    if not routed:
        raise SystemExit(f"eco2_picture: no net matching {args.nets.pattern} has wires in {args.def_file}")

    # DRAWING
    canvas = Canvas(die, args.width)
    for box in cells:
        canvas.fill(box, DIM_CELL)
    for box in macros:
        canvas.fill(box, COLORS["macro"])
        canvas.frame(box, COLORS["macro_edge"])
    for box in keepouts:
        canvas.fill(box, COLORS["background"])
        canvas.hatch(box, COLORS["keepout"])

    # CLUSTERS
    pixel = 1 / canvas.scale
    for cluster in framed:
        members = clusters[cluster]
        around = (min(box[0] for box in members) - FRAME_MARGIN, min(box[1] for box in members) - FRAME_MARGIN,
                  max(box[2] for box in members) + FRAME_MARGIN, max(box[3] for box in members) + FRAME_MARGIN)
        canvas.frame(around, COLORS["spare_frame"])
        canvas.frame((around[0] + pixel, around[1] + pixel, around[2] - pixel, around[3] - pixel),
                     COLORS["spare_frame"])

    # A row is under two pixels high at the README width, so a used spare is drawn at least
    # SPARE_PIXELS high about its row, and the wires that land on it go over it.
    for x0, y0, x1, y1 in boxes.values():
        grow = max(0, SPARE_PIXELS * pixel - (y1 - y0)) / 2
        canvas.fill((x0, y0 - grow, x1, y1 + grow), COLORS["spare"])

    # Wires are drawn one pixel either side of their centre line, whatever their real width.
    segments = sorted(segment for net in routed.values() for segment in net)
    for layer, x0, y0, x1, y1 in segments:
        canvas.fill((min(x0, x1) - pixel, min(y0, y1) - pixel, max(x0, x1) + pixel, max(y0, y1) + pixel),
                    LAYERS.get(layer, OTHER_LAYER))
    canvas.frame(die, COLORS["outline"])
    canvas.save(args.out)
    print(f"eco2_picture: {len(boxes)} used spares, {len(framed)} clusters framed, {len(routed)} nets, "
          f"{len(segments)} wire segments, {canvas.width} x {canvas.height} pixels")


if __name__ == "__main__":
    main()
