#!/usr/bin/env python3
"""Power of the sign-off window by unit and by memory, from sign-off's per-instance power."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
UNIT_NAME = re.compile(r"^(u_[a-z_]+|g_lane|g_act)")


def unit_of(name):
    match = UNIT_NAME.match(name)
    if not match:
        return None
    unit = match.group(1)
    if unit in ("g_lane", "g_act"):
        return unit + "[]"
    return unit


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = (fields[1], float(fields[total]))
    return power


def read_netlist(path):
    """Each instance's cell and nets, and each net's loads, from a flat structural netlist."""
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        cells[name] = cell
        for pin_name, net in pin.findall(body):
            net = net.strip().lstrip("\\")
            if pin_name in OUTPUT_PINS or cell.startswith("fakeram") and pin_name.startswith("rd_out"):
                drivers.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    return cells, drivers, loads


def attribute(name, cells, drivers, loads, memo):
    """A cell without a unit in its name counts to the nearest named instance in its fan-out."""
    if name in memo:
        return memo[name]
    memo[name] = "ports"
    frontier = [name]
    seen = {name}
    for _ in range(64):
        found = collections.Counter()
        following = []
        for current in frontier:
            for net in drivers.get(current, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = unit_of(load)
                    if unit:
                        found[unit] += 1
                    else:
                        following.append(load)
        if found:
            memo[name] = found.most_common(1)[0][0]
            return memo[name]
        if not following:
            return memo[name]
        frontier = following
    return memo[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that sign-off read")
    parser.add_argument("--selects", help="a bench log with the macro select counts of the window")
    parser.add_argument("--hold-prefix", default="hold")
    args = parser.parse_args()

    power = read_power(args.power)
    cells, drivers, loads = read_netlist(args.netlist)
    missing = [name for name in power if name not in cells and not power[name][0].startswith(("FILL", "TAP", "DECAP"))
               and power[name][1] > 0]
    if missing:
        sys.exit(f"{len(missing)} powered instances are not in the netlist, first {missing[0]}")

    selects = {}
    if args.selects:
        for line in open(args.selects):
            match = re.match(r"macro selects cbuf\.(\S+) from \S+ to \S+ ns: (\d+) of (\d+) cycles", line)
            if match:
                selects[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        if len(selects) != 18:
            sys.exit(f"{args.selects} has select counts of {len(selects)} memories, not 18")

    columns = ["sequential", "combinational", "hold", "clock gates"]
    units = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
    counts = collections.Counter()
    tree = 0.0
    tree_cells = 0
    macros = {}
    memo = {}
    for name, (cell, watts) in power.items():
        milliwatts = 1000 * watts
        if cell.startswith("fakeram"):
            macros[name] = milliwatts
            continue
        if watts == 0 and cell.startswith(("FILL", "TAP", "DECAP")):
            continue
        if name.startswith("clkbuf_") or name.startswith("clkload"):
            tree += milliwatts
            tree_cells += 1
            continue
        if name.startswith("spare_"):
            units["spares"]["sequential" if SEQUENTIAL.match(cell) else "combinational"] += milliwatts
            continue
        if cell.startswith("ICG"):
            column = "clock gates"
        elif SEQUENTIAL.match(cell):
            column = "sequential"
        elif name.startswith(args.hold_prefix) and re.match(r"\d", name[len(args.hold_prefix):]):
            column = "hold"
            counts["hold"] += 1
        else:
            column = "combinational"
        unit = unit_of(name) or attribute(name, cells, drivers, loads, memo)
        units[unit][column] += milliwatts

    print("window power by unit at TT, mW (cells without a unit in their name count to the nearest")
    print("named instance in their fan-out; ports are port buffers and logic that reaches only ports)")
    print()
    print(f"{'unit':<16}" + "".join(f"{column:>15}" for column in columns) + f"{'total':>12}")
    totals = dict.fromkeys(columns, 0.0)
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        row = units[unit]
        for column in columns:
            totals[column] += row[column]
        print(f"{unit:<16}" + "".join(f"{row[column]:>15.3f}" for column in columns) + f"{sum(row.values()):>12.3f}")
    print(f"{'all units':<16}" + "".join(f"{totals[column]:>15.3f}" for column in columns)
          + f"{sum(totals.values()):>12.3f}")
    print(f"{'clock tree':<16}{tree:>15.3f}  ({tree_cells} buffers)")
    logic = sum(totals.values()) + tree
    print(f"{'logic':<16}{logic:>15.3f}  ({counts['hold']} hold buffers)")
    print()
    print(f"{'memory':<36}{'mW':>9}{'selects':>10}{'cycles':>8}")
    for name in sorted(macros, key=lambda key: -macros[key]):
        short = name.replace(".u_macro", "")
        count = selects.get(short, ("", ""))
        print(f"{short:<36}{macros[name]:>9.3f}{count[0]:>10}{count[1]:>8}")
    print(f"{'memories':<36}{sum(macros.values()):>9.3f}")
    print(f"{'total':<36}{sum(macros.values()) + logic:>9.3f}")


if __name__ == "__main__":
    main()
