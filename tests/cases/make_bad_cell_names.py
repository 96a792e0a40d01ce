#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

RENAME = Path(__file__).resolve().parents[2] / "scripts" / "rename_cell.py"


def main():
    parser = argparse.ArgumentParser(description="Copies of a renamed hand-off set, each with one view left under the "
                                                 "old cell name, for the cell name check to fail on.")
    parser.add_argument("--name", required=True, help="the cell name that the hand-off set carries")
    parser.add_argument("--old", required=True, help="the name that a bad copy is given back")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, action="append", help="each timing model; the first is made bad")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--out", required=True, help="folder for the copies and cases.json")
    args = parser.parse_args()

    views = [args.lef, *args.lib, args.netlist, args.gds, *args.sdc]
    cases = [
        ("lef_old_name", args.lef, f"MACRO {args.old}, expected {args.name}"),
        ("lib_old_name", args.lib[0], f"cell {args.old}, expected {args.name}"),
        ("netlist_old_name", args.netlist, f"top module {args.old}, expected {args.name}"),
        ("gds_old_name", args.gds, f"top structure {args.old}, expected {args.name}"),
    ]
    manifest = []
    for name, view, finding in cases:
        folder = Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / Path(view).name

        # The view goes back under the old name with the flow's own renaming script.
        result = subprocess.run([sys.executable, str(RENAME), "--from", args.name, "--to", args.old, view, str(copy)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode:
            print(f"{name}: the copy could not be made: {result.stdout.strip()}")
            return 1
        arguments = ["--name", args.name, "--old", args.old] + [str(copy) if path == view else path for path in views]
        manifest.append({"case": name, "check": "cell_name", "arguments": arguments,
                         "expected": [f"FAIL  {copy.name}: {finding}", f"cell_name: FAIL, 1 of {len(views)} files"]})
        print(f"{name}: {copy}: {finding}")
    (Path(args.out) / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
