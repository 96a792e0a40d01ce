#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup_rising", "hold_rising")
TABLE = re.compile(r"(?:rise|fall)_constraint\s*\([^)]*\)\s*{\s*values\s*\(\s*\"[-0-9.eE, ]*\d")


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unbalanced braces")


def pin_arcs(text, pin):
    """{(related pin, timing type): number of constraint tables} of the pin's timing groups."""
    heads = list(re.finditer(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', text))
    if len(heads) != 1:
        raise ValueError(f"{len(heads)} pin groups named {pin}")
    start = heads[0].start()
    body = text[start:group_end(text, start)]
    arcs = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", body):
        group = body[timing.start():group_end(body, timing.start())]
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', group)
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", group)
        if related and kind:
            key = (related.group(1), kind.group(1))
            arcs[key] = arcs.get(key, 0) + len(TABLE.findall(group))
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Check that shift timing models carry setup and hold arcs of a "
                                                 "port against each of the given clocks.")
    parser.add_argument("--pin", default="scan_en")
    parser.add_argument("--clock", action="append", required=True, help="clock port the arcs must be related to")
    parser.add_argument("models", nargs="+", help="Liberty timing models")
    args = parser.parse_args()

    findings = []
    for model in args.models:
        name = Path(model).name
        try:
            arcs = pin_arcs(Path(model).read_text(), args.pin)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            findings.append(f"FAIL {args.pin} in {name}: cannot read the model: {error}")
            continue
        for clock in args.clock:
            for check in CHECKS:
                tables = arcs.get((clock, check), None)
                if tables is None:
                    findings.append(f"FAIL {args.pin} {check} against {clock}: missing in {name}")
                elif tables == 0:
                    findings.append(f"FAIL {args.pin} {check} against {clock}: no constraint table in {name}")
                else:
                    print(f"PASS {args.pin} {check} against {clock}: {tables} tables in {name}")

    for finding in findings:
        print(finding)
    if findings:
        print(f"scan_en_arcs: FAIL, {len(findings)} finding{'' if len(findings) == 1 else 's'}")
        return 1
    print(f"scan_en_arcs: PASS, setup and hold of {args.pin} against {' and '.join(args.clock)} "
          f"in {len(args.models)} model{'' if len(args.models) == 1 else 's'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
