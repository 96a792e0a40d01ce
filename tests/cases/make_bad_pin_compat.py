#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MOVED_PIN = "pe_op_data[3]"
M4_TRACK = 0.144
MOVED_STRAP_PIN = "VDD"
STRAP_SHIFT = 1.0
SITE_WIDTH = 0.054
RECT = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")


def coordinates(values):
    return " ".join(f"{value:.3f}" for value in values)


def first_rect(text, name):
    """The pin's block and the match of its first rectangle in it."""
    block = re.search(rf"(?ms)^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text)
    rect = RECT.search(text, block.start(), block.end()) if block else None
    if not rect:
        raise ValueError(f"no pin {name} with a rectangle")
    return rect


def shifted(text, name, dx, dy):
    """The first rectangle of a pin moved by (dx, dy), and the finding the check must print for it."""
    rect = first_rect(text, name)
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    layer = re.findall(r"LAYER (\S+) ;", text[:rect.start()])[-1]
    moved = (x0 + dx, y0 + dy, x1 + dx, y1 + dy)
    faulty = text[:rect.start()] + f"RECT  {coordinates(moved)} ;" + text[rect.end():]
    return faulty, f"FAIL pin {name}: {layer} rect {coordinates(moved)} not in the reference"


def wider(text, sites):
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)) + sites * SITE_WIDTH, float(size.group(2))
    faulty = text[:size.start()] + f"SIZE {width:.3f} BY {height:.3f} ;" + text[size.end():]
    return faulty, f"FAIL size: {width:.3f} by {height:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Copies of an abstract, each with one pin or size fault, for the "
                                                 "pin compatibility check to fail on against the original.")
    parser.add_argument("--lef", required=True, help="the abstract the copies are made from")
    parser.add_argument("--out", required=True, help="folder for the copies and cases.json")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Each copy is compared with the abstract it was made from, so that its fault is the only finding.
    cases = [
        # A PE pin is on the west edge, so one track along it is a step in y.
        ("pin_moved", *shifted(text, MOVED_PIN, 0.0, M4_TRACK), 2),
        ("strap_moved", *shifted(text, MOVED_STRAP_PIN, STRAP_SHIFT, 0.0), 2),
        ("size_wider", *wider(text, 1), 1),
    ]
    manifest = []
    for name, faulty, finding, count in cases:
        if faulty == text:
            print(f"{name}: the copy is the same as the abstract")
            return 1
        path = out / f"{name}.lef"
        path.write_text(faulty)
        total = f"pin_compat: FAIL, {count} finding{'' if count == 1 else 's'}"
        manifest.append({"case": name, "check": "pin_compat", "arguments": ["--reference", args.lef, str(path)],
                         "expected": [finding, total]})
        print(f"{name}: {path}: {finding}")
    (out / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
