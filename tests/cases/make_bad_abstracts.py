#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from make_bad_inputs import FIFTH, keepout_rule, number, read_targets

MOVED_PIN = "noc_fill_data[5]"
SWAPPED_LANES = (3, 4)
OPENED = re.compile(r"(M[1-4]|S?LVT[NP])$")


def obs_section(text):
    match = re.search(r"(?ms)^  OBS\n(.*?)^  END\n", text)
    if not match:
        raise ValueError("the abstract has no OBS section")
    return match


def bloated(text, width, height):
    """The obstructions as the writer left them before the keep-out was cut out: the whole outline."""
    match = obs_section(text)
    lines = []
    for block in re.split(r"(?m)^(?=    LAYER )", match.group(1)):
        if not block.strip():
            continue
        layer = block.split()[1]
        if layer == "OVERLAP":
            continue
        if OPENED.match(layer):
            block = f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n"
        lines.append(block)
    return text[:match.start(1)] + "".join(lines) + text[match.end(1):]


def pin_block(text, name):
    match = re.search(rf"(?ms)^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text)
    if not match:
        raise ValueError(f"no pin {name}")
    return match


def moved_east(text, name, width, height):
    """The pin laid onto the east edge, a quarter of the way up, as a horizontal M4 shape."""
    match = pin_block(text, name)
    block = re.sub(r"LAYER \S+ ;", "LAYER M4 ;", match.group(0))
    block = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;",
                   f"RECT  {width - 0.084:.3f} {height / 4:.3f} {width:.3f} {height / 4 + 0.024:.3f} ;", block)
    return text[:match.start()] + block + text[match.end():]


def lane_pins(lane):
    return [f"pe_op_data[{17 * lane + bit}]" for bit in range(17)] + [f"pe_wb_data[{8 * lane + bit}]" for bit in range(8)]


def lanes_swapped(text, first, second):
    """The PE pins of two lanes trade places on the west edge."""
    blocks = {}
    for lane in (first, second):
        for name in lane_pins(lane):
            blocks[name] = pin_block(text, name).group(0)
    for name_a, name_b in zip(lane_pins(first), lane_pins(second)):
        rect_a = re.search(r"RECT .*;", blocks[name_a]).group(0)
        rect_b = re.search(r"RECT .*;", blocks[name_b]).group(0)
        text = text.replace(blocks[name_a], blocks[name_a].replace(rect_a, rect_b))
        text = text.replace(blocks[name_b], blocks[name_b].replace(rect_b, rect_a))
    return text


def wrong_square(text, width, height, targets):
    """The square opened at the other rule's side: a fifth of the height where the level fixes the
    side, the share of the core height where it gives a share. Either is smaller than the level's own."""
    rule, value = keepout_rule(targets)
    side = value * height if rule == "share" else value
    wrong = FIFTH * height if rule == "side" else value * (height - 2 * number(targets, "ring_margin"))
    if wrong >= side:
        raise ValueError(f"the wrong square's side {wrong:.3f} um is not smaller than the keep-out's {side:.3f} um")
    print(f"wrong_square: side {wrong:.3f} um, not {side:.3f} um")
    match = obs_section(text)
    notch = {(0.0, 0.0, width, round(height - side, 3)): f"0.000 0.000 {width:.3f} {height - wrong:.3f}",
             (0.0, round(height - side, 3), round(width - side, 3), height):
                 f"0.000 {height - wrong:.3f} {width - wrong:.3f} {height:.3f}"}
    count = 0

    def redraw(rect):
        nonlocal count
        box = tuple(round(float(value), 3) for value in rect.group(1).split())
        if box not in notch:
            return rect.group(0)
        count += 1
        return f"RECT  {notch[box]} ;"

    body = re.sub(r"RECT\s+(\S+ \S+ \S+ \S+) ;", redraw, match.group(1))
    if count < 2:
        raise ValueError(f"{count} rectangles of the notched outline found")
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Copies of the abstract, each with one fault, for its check to fail on.")
    parser.add_argument("--lef", required=True, help="the abstract as written")
    parser.add_argument("--targets", required=True, help="the level's outline targets, passed on to the check")
    parser.add_argument("--out", required=True, help="folder for the copies and cases.json")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    targets = read_targets(args.targets)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = [
        ("bloated", bloated(text, size.group(1), size.group(2)),
         ["FAIL keepout/M1", "FAIL keepout/M4", "FAIL placement/outline"]),
        ("pin_east", moved_east(text, MOVED_PIN, width, height), ["FAIL pins/edges"]),
        ("lanes_swapped", lanes_swapped(text, *SWAPPED_LANES), ["FAIL pins/lane_order"]),
        ("wrong_square", wrong_square(text, width, height, targets),
         ["FAIL keepout/M1", "FAIL keepout/M4", "FAIL keepout/OVERLAP"]),
    ]
    manifest = []
    for name, faulty, expected in cases:
        if faulty == text:
            print(f"{name}: the copy is the same as the abstract")
            return 1
        path = out / f"{name}.lef"
        path.write_text(f"# Written by tests/cases/make_bad_abstracts.py ({name}) from {args.lef}\n{faulty}")
        arguments = ["--targets", args.targets, str(path)]
        manifest.append({"case": name, "check": "abstract", "arguments": arguments, "expected": expected})
        print(f"{name}: {path}")
    (out / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
