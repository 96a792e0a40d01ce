#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SWAPPED_PINS = ("pe_op_data[3]", "pe_op_data[4]")
MOVED_PIN = "noc_fill_data[5]"
WEST_PIN_DEPTH = 0.084          # um into the die, as the PE pins
WEST_PIN_WIDTH = 0.024
MOVED_PIN_DROP = 2.0            # um below the die's north edge, above the PE pins
REMOVED_PIN = "noc_drain_data[7]"
RECT = re.compile(r"RECT\s+\S+ \S+ \S+ \S+ ;")


def pin_block(text, name):
    match = re.search(rf"(?ms)^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text)
    if not match:
        raise ValueError(f"no pin {name}")
    return match


def first_rect(text, name):
    rect = RECT.search(pin_block(text, name).group(0))
    if not rect:
        raise ValueError(f"pin {name} has no rectangle")
    return rect.group(0)


def swapped(text, first, second):
    """The two pins trade their shapes."""
    blocks = [pin_block(text, name).group(0) for name in (first, second)]
    rects = [first_rect(text, name) for name in (first, second)]
    text = text.replace(blocks[0], blocks[0].replace(rects[0], rects[1]))
    return text.replace(blocks[1], blocks[1].replace(rects[1], rects[0]))


def moved_west(text, name, height):
    """The pin laid onto the west edge near its north end, on its own layer."""
    block = pin_block(text, name).group(0)
    y = height - MOVED_PIN_DROP
    rect = f"RECT  0 {y:.3f} {WEST_PIN_DEPTH:.3f} {y + WEST_PIN_WIDTH:.3f} ;"
    return text.replace(block, block.replace(first_rect(text, name), rect))


def removed(text, name):
    match = pin_block(text, name)
    return text[:match.start()] + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copies of an abstract, each with one pin order fault, for the pin "
                                                 "order check to fail on against the reference.")
    parser.add_argument("--lef", required=True, help="the abstract the copies are made from")
    parser.add_argument("--reference", help="the abstract the check compares the copies with, by default --lef")
    parser.add_argument("--out", required=True, help="folder for the copies and cases.json")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    reference = args.reference or args.lef
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The abstract itself must pass against the reference, so that each copy's fault is its only finding.
    cases = [
        ("pins_swapped", swapped(text, *SWAPPED_PINS), "FAIL order west: 2 of "),
        ("noc_pin_west", moved_west(text, MOVED_PIN, height), f"FAIL pin {MOVED_PIN}: on the west edge, reference south"),
        ("pin_removed", removed(text, REMOVED_PIN), f"FAIL pin {REMOVED_PIN}: in the reference, missing"),
    ]
    manifest = []
    for name, faulty, finding in cases:
        if faulty == text:
            print(f"{name}: the copy is the same as the abstract")
            return 1
        path = out / f"{name}.lef"
        path.write_text(f"# Written by tests/cases/make_bad_pin_order.py ({name}) from {args.lef}\n{faulty}")
        manifest.append({"case": name, "check": "pin_order", "arguments": ["--reference", reference, str(path)],
                         "expected": [finding, "pin_order: FAIL, 1 finding"]})
        print(f"{name}: {path}: {finding}")
    (out / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
