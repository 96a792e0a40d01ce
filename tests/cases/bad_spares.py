#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from make_bad_inputs import REGISTER, REPEATER, SPARE, Def, Nets, move_pin, spare_cluster_removed, spare_input_open

SPARE_FLOP = re.compile(r"^spare_\d{2,}_SDFHx1_\d+_core_clk$")


# The first net of the clock's ungated tree that reaches a register other than a spare.
def clock_leaf(nets, port):
    pending = [nets.net_of[("PIN", port)]]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.pins[net]:
            master = nets.masters.get(instance, "")
            if pin == "CLK" and REGISTER.match(master) and not SPARE.match(instance):
                return net
            if pin == "A" and REPEATER.match(master):
                pending.append(nets.net_of[(instance, "Y")])
    raise ValueError(f"no register on the tree of {port}")


def spare_clock_crossed(final, used=()):
    layout = final.copy()
    nets = Nets(layout)
    flop = min(name for name in nets.masters if SPARE_FLOP.match(name) and name not in used)
    leaf = clock_leaf(nets, "noc_clk")
    print(f"{flop} CLK moves onto {leaf}")
    move_pin(layout, flop, "CLK", nets.net_of[(flop, "CLK")], leaf)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Copies of the final DEF, each with one fault in the spare cells.")
    parser.add_argument("--final", required=True, help="final DEF, with the spare flops on their clock trees")
    parser.add_argument("--targets", required=True, help="the level's outline targets, passed on to the floorplan check")
    parser.add_argument("--out", required=True, help="folder for the bad DEFs and cases.json")
    parser.add_argument("--used-spares", help="spares in use in the final DEF, one name a line, passed on to the check")
    args = parser.parse_args()

    used = []
    options = []
    if args.used_spares:
        used = [line.strip() for line in Path(args.used_spares).read_text().splitlines() if line.strip()]
        if not used:
            parser.error(f"{args.used_spares} names no spare")
        options = ["--used-spares", args.used_spares]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    final = Def(Path(args.final).read_text())

    taken = set(used)
    cases = [
        ("final_spare_cluster_removed", lambda layout: spare_cluster_removed(layout, taken), ["FAIL spares/coverage"]),
        ("final_spare_input_open", lambda layout: spare_input_open(layout, taken), ["FAIL spares/ties"]),
        ("final_spare_clock_crossed", lambda layout: spare_clock_crossed(layout, taken), ["FAIL spares/clocks"]),
    ]
    manifest = []
    for name, perturb, expected in cases:
        path = out / f"{name}.def"
        path.write_text(f"# Written by tests/cases/bad_spares.py ({name}) from {args.final}\n{perturb(final).text()}")
        arguments = ["--def", str(path), "--targets", args.targets, "--stage", "final"] + options
        manifest.append({"case": name, "check": "floorplan", "arguments": arguments, "expected": expected})
        print(f"{name}: {path}")

    # The final DEF itself, with the first spare in use left off the list, so that its output must be open
    if used:
        name = "final_used_spare_unlisted"
        path = out / f"{name}.txt"
        path.write_text("".join(f"{spare}\n" for spare in used[1:]))
        arguments = ["--def", args.final, "--targets", args.targets, "--stage", "final", "--used-spares", str(path)]
        expected = ["FAIL spares/outputs"]
        manifest.append({"case": name, "check": "floorplan", "arguments": arguments, "expected": expected})
        print(f"{name}: {args.final} with {path}, without {used[0]}")

    (out / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
