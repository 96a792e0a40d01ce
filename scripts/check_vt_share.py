#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from cell_counts import Unreadable, read

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
# Tap, fill and decap cells are left out of the count, since fill added late would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def check(path, limit):
    cells = read(path)
    flavours = Counter()
    physical = macros = 0
    unknown = []
    for name, count in cells.counts.items():
        match = KIT_CELL.match(name)
        if MACRO.match(name):
            macros += count
        elif not match:
            unknown.append(name)
        elif PHYSICAL.match(match.group(1)):
            physical += count
        else:
            flavours[FLAVOURS[match.group(2)]] += count

    total = sum(flavours.values())
    print(f"{path}: {cells.kind} of {cells.top}, {total} standard cells "
          f"({physical} tap, fill and decap cells and {macros} macros not counted)")
    for flavour in FLAVOURS.values():
        share = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"  {flavour}: {flavours[flavour]} ({share:.1f}%)")

    failures = [f"cell type {name} is neither an ASAP7 cell nor a memory macro" for name in sorted(unknown)]
    if not total:
        failures.append("no standard cells found")
    elif 100.0 * flavours["SLVT"] / total > limit:
        failures.append(f"SLVT share {100.0 * flavours['SLVT'] / total:.1f}% is above {limit:g}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of netlists or DEFs.")
    parser.add_argument("files", nargs="+", help="synthesized or final netlist (.v) or DEF")
    parser.add_argument("--max-pct", type=float, default=32.0, help="largest SLVT share in percent (default 32)")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            failures = check(path, args.max_pct)
        except Unreadable as error:
            failures = [f"unreadable: {error}"]
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"{path}: {'FAIL' if failures else 'PASS'}")
        failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
