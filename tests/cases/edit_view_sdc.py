#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def pattern_matches(pattern, name):
    """Whether a get_ports pattern, where only * and ? are wild and brackets are plain, matches name."""
    expression = "".join({"*": ".*", "?": "."}.get(char, re.escape(char)) for char in pattern)
    return re.fullmatch(expression, name) is not None


def main():
    parser = argparse.ArgumentParser(description="Copy of a hand-off SDC with the -max delay of one port moved.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--ps", type=float, required=True, help="added to the port's -max delay")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A delay command may span lines inside the braces of its port list.
    commands = []
    for line in Path(args.sdc).read_text().splitlines():
        if commands and commands[-1].count("{") > commands[-1].count("}"):
            commands[-1] += "\n" + line
        else:
            commands.append(line)

    # The last -max delay of the port counts, so the edited one goes right after it. A delay
    # command without -add_delay replaces the earlier one of the same clock and side.
    found = None
    for index, command in enumerate(commands):
        head = re.match(r"(set_(?:input|output)_delay) -clock (\S+) -max (-?[0-9.]+) \[get_ports (?:\{(.*)\}|(\S+))\]$",
                        command, flags=re.S)
        if head and any(pattern_matches(pattern, args.port) for pattern in (head.group(4) or head.group(5)).split()):
            found = index, head
    if found is None:
        print(f"edit_view_sdc: no -max delay of {args.port} in {args.sdc}")
        return 1
    index, head = found
    value = float(head.group(3)) + args.ps
    commands.insert(index + 1, f"{head.group(1)} -clock {head.group(2)} -max {value:.1f} [get_ports {{{args.port}}}]")
    Path(args.out).write_text("\n".join(commands) + "\n")
    print(f"edit_view_sdc: -max of {args.port} on {head.group(2)} moved from {head.group(3)} to {value:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
