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


def spare_clock_crossed(final):
    layout = final.copy()
    nets = Nets(layout)
    flop = min(name for name in nets.masters if SPARE_FLOP.match(name))
    leaf = clock_leaf(nets, "noc_clk")
    print(f"{flop} CLK moves onto {leaf}")
    move_pin(layout, flop, "CLK", nets.net_of[(flop, "CLK")], leaf)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Copies of the final DEF, each with one fault in the spare cells.")
    parser.add_argument("--final", required=True, help="final DEF, with the spare flops on their clock trees")
    parser.add_argument("--targets", required=True, help="the level's outline targets, passed on to the floorplan check")
    parser.add_argument("--out", required=True, help="folder for the bad DEFs and cases.json")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    final = Def(Path(args.final).read_text())

    cases = [
        ("final_spare_cluster_removed", spare_cluster_removed, ["FAIL spares/coverage"]),
        ("final_spare_input_open", spare_input_open, ["FAIL spares/ties"]),
        ("final_spare_clock_crossed", spare_clock_crossed, ["FAIL spares/clocks"]),
    ]
    manifest = []
    for name, perturb, expected in cases:
        path = out / f"{name}.def"
        path.write_text(f"# Written by tests/cases/bad_spares.py ({name}) from {args.final}\n{perturb(final).text()}")
        arguments = ["--def", str(path), "--targets", args.targets, "--stage", "final"]
        manifest.append({"case": name, "check": "floorplan", "arguments": arguments, "expected": expected})
        print(f"{name}: {path}")

    (out / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
