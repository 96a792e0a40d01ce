#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitching step")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True, help="netlist with one flop of the chain bypassed")
    arguments = parser.parse_args()

    last = None
    for line in Path(arguments.chains).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 5 and fields[0] == str(arguments.chain):
            last = fields[4].replace("\\", "")
    if last is None:
        sys.exit(f"break_scan_chain: chain {arguments.chain} is not in {arguments.chains}")

    text = Path(arguments.netlist).read_text()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = dict(CONNECTION.findall(match.group(3)))
        instances[name] = (match, pins)
        for pin in ("QN", "Y"):
            if pin in pins:
                driver[pins[pin]] = name
    if last not in instances or "SI" not in instances[last][1]:
        sys.exit(f"break_scan_chain: no scan flop {last} in {arguments.netlist}")

    # Walk back through repeaters to the flop before the last one.
    net = instances[last][1]["SI"]
    while net in driver and REPEATER.match(instances[driver[net]][0].group(1)):
        net = instances[driver[net]][1]["A"]
    if net not in driver or "SI" not in instances[driver[net]][1]:
        sys.exit(f"break_scan_chain: {last} follows no scan flop")
    previous = driver[net]

    # The last flop takes the scan input of the one before, which drops out of the chain.
    match = instances[last][0]
    statement = re.sub(r"\.SI\(\s*[^()]*?\s*\)", lambda _: f".SI({instances[previous][1]['SI']} )",
                       match.group(0))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:match.start()] + statement + text[match.end():])
    print(f"chain {arguments.chain}: {last} now shifts from the input of {previous}")


if __name__ == "__main__":
    main()
