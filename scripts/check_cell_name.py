#!/usr/bin/env python3
import argparse
import re
import sys
import zlib
from collections import Counter
from pathlib import Path

from rename_cell import SNAME, STRNAME, Refused, carries, gds_index, gds_names, kind_of, macro_block, read_view

KIND_NAMES = {"lef": "LEF", "lib": "Liberty", "v": "netlist", "gds": "GDS", "sdc": "SDC", "spef": "SPEF"}


def listed(names):
    return " ".join(names) or "none"


def check_lef(data, name, old):
    macros = [word.decode() for word in re.findall(rb"^[ \t]*MACRO[ \t]+(\S+)", data, re.M)]
    if macros.count(name) != 1 or old in macros:
        return False, f"MACRO {listed(macros)}, expected {name}"
    macro, end = macro_block(data, name)
    foreign = [word.decode() for word in re.findall(rb"^[ \t]*FOREIGN[ \t]+([^\s;]+)", data[macro.end():end.start()], re.M)]
    if any(word != name for word in foreign):
        return False, f"FOREIGN {listed(foreign)} in MACRO {name}, expected {name}"
    if not foreign:
        return False, f"MACRO {name} has no FOREIGN"
    return True, f"MACRO, FOREIGN and END {name}"


def check_lib(data, name, old):
    cells = [word.decode() for word in re.findall(rb'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)', data, re.M)]
    if cells.count(name) != 1 or old in cells:
        return False, f"cell {listed(cells)}, expected {name}"
    libraries = [word.decode() for word in re.findall(rb'^[ \t]*library[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)', data, re.M)]
    if len(libraries) != 1:
        return False, f"{len(libraries)} library groups, expected 1"
    if carries(libraries[0], old) and not carries(libraries[0], name):
        return False, f"library {libraries[0]} still carries {old}"
    return True, f"cell {name} in library {libraries[0]}"


def check_verilog(data, name, old):
    modules = [word.decode() for word in re.findall(rb"^[ \t]*module[ \t]+([A-Za-z_][\w$]*)", data, re.M)]
    instantiated = {module for module in set(modules) | {old}
                    if re.search(rb"^[ \t]*" + re.escape(module.encode()) + rb"[ \t]+(?:#|\\|[A-Za-z_])", data, re.M)}
    tops = sorted(set(modules) - instantiated)
    if tops != [name] or modules.count(name) != 1:
        return False, f"top module {listed(tops)}, expected {name}"
    if old in modules or old in instantiated:
        return False, f"top module {name}, but {old} is still " + ("declared" if old in modules else "instantiated")
    return True, f"top module {name} of {len(modules)}"


def check_gds(data, name, old):
    structures, referenced = gds_names(data, gds_index(data, {STRNAME, SNAME}))
    tops = sorted(set(structures) - referenced)
    if tops != [name] or structures.count(name) != 1:
        return False, f"top structure {listed(tops)}, expected {name}"
    if old in structures or old in referenced:
        return False, f"top structure {name}, but {old} is still a structure or reference"
    return True, f"top structure {name} of {len(structures)}"


def check_sdc(data, name, old):
    designs = [word.decode() for word in re.findall(rb'^[ \t]*current_design[ \t]+[{"]?([^\s}"]+)', data, re.M)]
    if any(design != name for design in designs):
        return False, f"current_design {listed(designs)}, expected {name}"
    return True, f"current_design {name}" if designs else "names no design"


def check_spef(data, name, old):
    designs = [word.decode() for word in re.findall(rb'^\*DESIGN[ \t]+"?([^"\s]*)"?', data, re.M)]
    if designs != [name]:
        return False, f"*DESIGN {listed(designs)}, expected {name}"
    return True, f"*DESIGN {name}"


CHECKS = {"lef": check_lef, "lib": check_lib, "v": check_verilog, "gds": check_gds, "sdc": check_sdc, "spef": check_spef}


def verdict(path, name, old):
    """The file's kind, whether it passed, and what it names."""
    try:
        kind = kind_of(path)
        return kind, *CHECKS[kind](read_view(path), name, old)
    except (Refused, OSError, EOFError, zlib.error) as error:
        return None, False, f"cannot check: {error}"


def main():
    parser = argparse.ArgumentParser(description="Check that every hand-off view names the block by its new cell name "
                                                 "and none by the old one.")
    parser.add_argument("--name", required=True, help="the cell name that every view must carry")
    parser.add_argument("--old", required=True, help="the name that no view may keep")
    parser.add_argument("files", nargs="*", help="LEF, Liberty, netlist (.v or .v.gz), GDS (.gds or .gds.gz), SDC, SPEF")
    args = parser.parse_args()

    if not args.files or args.name == args.old:
        print("cell_name: FAIL, no files, or the new name equals the old one")
        return 1
    failed, kinds = 0, Counter()
    for path in args.files:
        kind, passed, text = verdict(path, args.name, args.old)
        print(f"{'PASS' if passed else 'FAIL'}  {Path(path).name}: {text}")
        if passed:
            kinds[KIND_NAMES[kind]] += 1
        else:
            failed += 1
    files = f"{len(args.files)} file{'' if len(args.files) == 1 else 's'}"
    if failed:
        print(f"cell_name: FAIL, {failed} of {files}")
        return 1
    counts = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    verb = "names" if len(args.files) == 1 else "name"
    print(f"cell_name: PASS, {files} {verb} {args.name} as the block and none {args.old} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
