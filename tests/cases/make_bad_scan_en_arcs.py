#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unbalanced braces")


def without_arcs(text, pin, related=None, kind=None):
    """The model with the pin's timing groups removed, all of them or those of one clock and type."""
    head = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*{{', text)
    if not head:
        raise ValueError(f"no pin {pin}")
    end = group_end(text, head.start())
    body = text[head.start():end]
    kept = []
    position = 0
    removed = 0
    for timing in re.finditer(r"\n[ \t]*timing\s*\(\s*\)\s*{", body):
        stop = group_end(body, timing.start())
        group = body[timing.start():stop]
        if (related is None or re.search(rf'related_pin\s*:\s*"?{re.escape(related)}"?\s*;', group)) \
                and (kind is None or re.search(rf"timing_type\s*:\s*\"?{kind}\"?\s*;", group)):
            kept.append(body[position:timing.start()])
            position = stop
            removed += 1
    kept.append(body[position:])
    if not removed:
        raise ValueError(f"{pin} has no timing group to remove")
    return text[:head.start()] + "".join(kept) + text[end:], removed


def main():
    parser = argparse.ArgumentParser(description="Copies of a shift timing model without some scan_en arcs, for the "
                                                 "scan_en arc check to fail on.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", default="scan_en")
    parser.add_argument("--out", required=True, help="folder for the copies and cases.json")
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = [
        ("no_scan_en_arcs", {}, [f"FAIL {args.pin} setup_rising against core_clk",
                                 f"FAIL {args.pin} hold_rising against noc_clk", "scan_en_arcs: FAIL, 4 findings"]),
        ("no_noc_hold", {"related": "noc_clk", "kind": "hold_rising"},
         [f"FAIL {args.pin} hold_rising against noc_clk", "scan_en_arcs: FAIL, 1 finding"]),
    ]
    manifest = []
    for name, selection, expected in cases:
        try:
            faulty, removed = without_arcs(text, args.pin, **selection)
        except ValueError as error:
            print(f"{name}: {error} in {args.lib}")
            return 1
        path = out / f"{name}.lib"
        path.write_text(faulty)
        manifest.append({"case": name, "check": "scan_en_arcs", "arguments": [str(path)], "expected": expected})
        print(f"{name}: {path}: {removed} timing groups of {args.pin} removed")
    (out / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
