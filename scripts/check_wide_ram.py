#!/usr/bin/env python3
import argparse
import re
import sys

from cell_counts import Unreadable, read

EXPECTED = {"fakeram_256x64": 10, "fakeram7_256x32": 4, "fakeram7_64x21": 4}
WITHDRAWN = re.compile(r"256x128")
MEMORY = re.compile(r"^(fakeram|fakeregfile)")


def check(path):
    cells = read(path)
    print(f"{path}: {cells.kind} of {cells.top}, {sum(cells.counts.values())} leaf instances of {len(cells.counts)} cell types")

    failures = []
    for name in sorted({name for name in list(cells.counts) + cells.defined if WITHDRAWN.search(name)}):
        failures.append(f"withdrawn macro {name} ({cells.counts.get(name, 0)} instances)")

    memories = {name: count for name, count in cells.counts.items() if MEMORY.match(name)}
    for name, count in sorted(memories.items()):
        print(f"  {name}: {count}")
    for name, wanted in EXPECTED.items():
        if memories.get(name, 0) != wanted:
            failures.append(f"{name}: {memories.get(name, 0)} instances, expected {wanted}")
    for name in sorted(set(memories) - set(EXPECTED)):
        if not WITHDRAWN.search(name):
            failures.append(f"unexpected memory macro {name} ({memories[name]} instances)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="No 256x128 macro, and the planned 18 macros, in netlists or DEFs.")
    parser.add_argument("files", nargs="+", help="synthesized or final netlist (.v) or DEF")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            failures = check(path)
        except Unreadable as error:
            failures = [f"unreadable: {error}"]
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"{path}: {'FAIL' if failures else 'PASS'}")
        failed |= bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
