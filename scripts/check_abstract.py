#!/usr/bin/env python3
import argparse
import re
import sys

ROUTING = [f"M{level}" for level in range(1, 10)]
OPEN_BELOW_M5 = ROUTING[:4]
HANDSHAKE = ["pe_op_valid", "pe_op_credit", "pe_wb_valid", "pe_wb_ready"]
LANES = 16
SET_LINE = re.compile(r"^set (\w+) (.*)$")
KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "ORIGIN",
            "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS", "END"}


class Fault(Exception):
    pass


def read_lef(path, micron):
    """The one macro as its size, pins {name: (use, [(layer, box)])} and obstructions {layer: [box]}."""
    size = None
    pins = {}
    obstructions = {}
    macros = []
    pin = None
    section = None
    layer = None

    def units(text):
        return round(float(text) * micron)

    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword not in KEYWORDS:
            raise Fault(f"line {number} is not read: {line}")
        if keyword == "MACRO":
            macros.append(words[1])
        elif keyword == "SIZE":
            size = (units(words[1]), units(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif keyword == "USE" and pin:
            pins[pin][0] = words[1]
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if not word.startswith("MASK")]
            if len(values) != 4 or not all(re.fullmatch(r"-?[\d.]+", value) for value in values):
                raise Fault(f"line {number} holds no rectangle: {line}")
            box = tuple(units(value) for value in values)
            if section == "port" and pin:
                pins[pin][1].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise Fault(f"line {number} has a rectangle outside a port or OBS: {line}")
        elif keyword == "END" and len(words) == 1:
            section = None if section == "obs" else ("pin" if section == "port" else section)
        elif keyword == "END" and words[1] == pin:
            pin = None
    if len(macros) != 1 or size is None:
        raise Fault(f"{len(macros)} macros, size {'missing' if size is None else 'given'}: one macro with a SIZE expected")
    return macros[0], size, pins, obstructions


def read_targets(path):
    """The level's `set NAME VALUE` lines, each value a string without its braces or quotes."""
    found = {}
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = SET_LINE.match(line)
        if not match:
            raise Fault(f"line {number} is not a set line: {line}")
        value = match.group(2).strip()
        if len(value) >= 2 and value[0] + value[-1] in ('""', "{}"):
            value = value[1:-1]
        elif len(value.split()) != 1 or value[0] in '"{':
            raise Fault(f"line {number} has a value that is not one word: {line}")
        found[match.group(1)] = value
    return found


def keepout_side(targets, height, micron):
    """The side of the keep-out square in database units, from a share of the height or a side in um."""
    rules = [name for name in ("keepout_share", "keepout_side") if targets.get(name)]
    if len(rules) != 1:
        raise Fault(f"{len(rules)} of keepout_share and keepout_side are set, wanted one")
    value = float(targets[rules[0]])
    if value <= 0:
        raise Fault(f"{rules[0]} is {value}, not positive")
    return (round(height * value) if rules[0] == "keepout_share" else round(value * micron)), rules[0]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(area, boxes):
    """Area of the box `area` that no box covers, by compressed coordinates."""
    xs = sorted({area[0], area[2], *[min(max(v, area[0]), area[2]) for box in boxes for v in (box[0], box[2])]})
    ys = sorted({area[1], area[3], *[min(max(v, area[1]), area[3]) for box in boxes for v in (box[1], box[3])]})
    total = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def main():
    parser = argparse.ArgumentParser(description="Check the block's abstract: the keep-out square and the pin edges.")
    parser.add_argument("lef")
    parser.add_argument("--targets", required=True, help="the level's outline targets, for the keep-out square")
    parser.add_argument("--micron", type=int, default=1000, help="database units per micron")
    args = parser.parse_args()

    failures = 0

    def result(passed, name, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        failures += 0 if passed else 1

    def um(value):
        return f"{value / args.micron:.3f}"

    try:
        macro, (width, height), pins, obstructions = read_lef(args.lef, args.micron)
    except (OSError, Fault, IndexError, ValueError) as error:
        print(f"FAIL inputs: cannot read {args.lef}: {error}")
        print(f"check_abstract: FAIL on {args.lef}")
        return 1
    try:
        side, rule = keepout_side(read_targets(args.targets), height, args.micron)
    except (OSError, Fault, ValueError) as error:
        print(f"FAIL targets: cannot read {args.targets}: {error}")
        print(f"check_abstract: FAIL on {args.lef}")
        return 1

    # KEEP-OUT SQUARE
    square = (width - side, height - side, width, height)
    outline = (0, 0, width, height)
    print(f"macro {macro} {um(width)} x {um(height)} um, keep-out ({um(square[0])} {um(square[1])}) "
          f"to ({um(width)} {um(height)}) um, side {um(side)} from {rule} in {args.targets}")
    rest = [(0, 0, width, square[1]), (0, square[1], square[0], height)]

    for layer in ROUTING:
        boxes = obstructions.get(layer, [])
        if layer in OPEN_BELOW_M5:
            inside = [box for box in boxes if overlap(box, square)]
            result(not inside, f"keepout/{layer}", f"{len(inside)} obstructions reach into the keep-out"
                   + (f", first ({', '.join(um(v) for v in inside[0])})" if inside else ""))
            open_area = sum(uncovered(part, boxes) for part in rest)
            result(bool(boxes) and not open_area, f"obstruction/{layer}",
                   f"{open_area / args.micron ** 2:.3f} um2 of the outline outside the keep-out left open")
        else:
            open_area = uncovered(outline, boxes)
            result(bool(boxes) and not open_area, f"obstruction/{layer}",
                   f"{open_area / args.micron ** 2:.3f} um2 of the outline left open")
    for layer, boxes in sorted(obstructions.items()):
        if layer in ROUTING or not re.match(r"(OVERLAP|.*VT[NP]|V[0-3])$", layer):
            continue
        inside = [box for box in boxes if overlap(box, square)]
        result(not inside, f"keepout/{layer}", f"{len(inside)} shapes reach into the keep-out")
    placement = obstructions.get("OVERLAP", [])
    open_area = sum(uncovered(part, placement) for part in rest)
    result(bool(placement) and not open_area, "placement/outline",
           f"{len(placement)} OVERLAP shapes, {open_area / args.micron ** 2:.3f} um2 outside the keep-out left out")

    # SUPPLY PINS
    for name in ("VDD", "VSS"):
        layers = sorted({layer for layer, _ in pins.get(name, ["", []])[1]})
        result(layers == ["M9"], f"pins/{name}", f"on {', '.join(layers) or 'no layer'}, wanted M9")

    # PIN EDGES
    wrong = []
    signal = 0
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        signal += 1
        wanted = "west" if name.startswith("pe_") else "south"
        sides = set()
        for _, box in shapes:
            touched = {side for side, hit in (("west", box[0] == 0), ("south", box[1] == 0),
                                              ("east", box[2] == width), ("north", box[3] == height)) if hit}
            sides |= touched or {"inside"}
        if sides != {wanted}:
            wrong.append(f"{name} ({'/'.join(sorted(sides)) or 'no shape'}, wanted {wanted})")
    result(signal > 0 and not wrong, "pins/edges",
           f"{signal} signal pins, {len(wrong)} off their edge{': ' + ', '.join(wrong[:8]) if wrong else ''}")

    # LANE ORDER
    lanes = {}
    for name, (use, shapes) in pins.items():
        match = re.fullmatch(r"pe_(op|wb)_data\[(\d+)\]", name)
        if match and shapes:
            lane = int(match[2]) // (17 if match[1] == "op" else 8)
            lanes.setdefault(lane, []).extend((box[1] + box[3]) / 2 for _, box in shapes)
    faults = []
    for lane in range(LANES):
        if len(lanes.get(lane, [])) != 25:
            faults.append(f"lane {lane} has {len(lanes.get(lane, []))} of 25 pins")
    for lane in range(LANES - 1):
        if lanes.get(lane) and lanes.get(lane + 1) and max(lanes[lane]) >= min(lanes[lane + 1]):
            faults.append(f"lane {lane + 1} starts at y {um(min(lanes[lane + 1]))}, below lane {lane}'s "
                          f"top at {um(max(lanes[lane]))}")
    middle = [(box[1] + box[3]) / 2 for name in HANDSHAKE for _, box in pins.get(name, ["", []])[1]]
    if len(middle) != len(HANDSHAKE):
        faults.append(f"{len(middle)} of the {len(HANDSHAKE)} handshake pins have a shape")
    elif lanes.get(7) and lanes.get(8) and not (max(lanes[7]) < min(middle) and max(middle) < min(lanes[8])):
        faults.append("the handshake pins are not between lanes 7 and 8")
    result(not faults, "pins/lane_order",
           f"{len(lanes)} PE lanes south to north, {len(faults)} faults{': ' + '; '.join(faults[:5]) if faults else ''}")

    if failures:
        print(f"check_abstract: FAIL ({failures} failed) on {args.lef}")
        return 1
    print(f"check_abstract: PASS on {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
