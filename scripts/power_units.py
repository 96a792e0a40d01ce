#!/usr/bin/env python3
import argparse
import collections
import re
import sys

UNITS = [
    ("u_index", "index buffer"),
    ("g_lane", "decode lanes"),
    ("g_act", "activation buffers"),
    ("u_decompress", "decompressor"),
    ("u_compress", "compressor"),
    ("u_stream", "stream controller"),
    ("u_skip", "skip unit"),
    ("u_issue", "issue unit"),
    ("u_cmd", "command unit"),
    ("u_fill_fifo", "fill FIFO"),
    ("u_drain_fifo", "drain FIFO"),
]
PORT_UNITS = [
    ("pe_op", "issue unit"),
    ("pe_wb", "compressor"),
    ("noc_fill", "fill FIFO"),
    ("noc_drain", "drain FIFO"),
    ("scan_out", "top level"),
]
MEMORY_MW = {"fakeram_256x64": 2.0, "fakeram7_256x32": 1.2, "fakeram7_64x21": 0.5}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


def unit_of(name):
    name = name.lstrip("\\")
    if re.match(r"(clkbuf|clkload|clknet)", name):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if re.search(r"\.u_gate\.u_icg$", name) and re.search(r"\.u_(bank|base|delta|prefix|line_lo|line_hi)\.", name):
        return "memory clock gates"
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if re.match(r"(_\d+_|rebuffer|remap|split|wire|max_length)", name):
        return None
    return "top level"


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    sinks = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        for pin, value in PIN.findall(body):
            for net in value.strip().strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUTS:
                    drivers.setdefault(name, []).append(net)
                else:
                    sinks[net].append(name)
    return drivers, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    power = {}
    cells = {}
    with open(args.instances) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{args.instances}: unexpected header {header}")
        column = {name: index for index, name in enumerate(header)}
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.instances}: cannot read line {line!r}")
            power[fields[0]] = [float(fields[column[key]]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            cells[fields[0]] = fields[1]

    # Cells with a made-up name count to the unit of the nearest named cell that they drive.
    # Buffers that serve no unit of their own (hold, port and clock buffers) pass a unit on
    # without giving one.
    drivers, sinks = read_netlist(args.netlist)
    units = {name: unit_of(name) for name in power}
    passing = {"hold buffers", "port buffers", "clock tree", "memory clock gates"}
    source = {name: (None if unit in passing else unit) for name, unit in units.items()}

    # An output port counts to the unit that drives it.
    for name, unit in units.items():
        if unit == "port buffers":
            for net in drivers.get(name, []):
                for prefix, port_unit in PORT_UNITS:
                    if net.lstrip("\\").startswith(prefix):
                        source[name] = port_unit
    pending = [name for name, unit in source.items() if unit is None]
    while pending:
        left = []
        for name in pending:
            found = None
            for net in drivers.get(name, []):
                for sink in sinks.get(net, []):
                    if source.get(sink):
                        found = source[sink]
                        break
                if found:
                    break
            if found:
                source[name] = found
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    for name, unit in units.items():
        if unit is None:
            units[name] = source[name] or "unassigned"

    memories = []
    logic = collections.defaultdict(lambda: [0.0, 0])
    for name, values in power.items():
        if cells[name] in MEMORY_MW:
            memories.append((name, cells[name], values))
        elif not re.match(r"(FILLER|TAPCELL|DECAP)", cells[name]):
            logic[units[name]][0] += values[3]
            logic[units[name]][1] += 1

    print(f"memories {args.label}".rstrip())
    print(f"{'instance':42} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'specified':>9}   (mW)")
    memory_total = 0.0
    specified_total = 0.0
    for name, cell, values in sorted(memories):
        internal, switching, leakage, total = (value * 1e3 for value in values)
        memory_total += total
        specified_total += MEMORY_MW[cell]
        print(f"{name:42} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:8.3f} {MEMORY_MW[cell]:9.1f}")
    print(f"{'all ' + str(len(memories)) + ' memories':42} {'':9} {'':9} {'':8} {memory_total:8.3f} {specified_total:9.1f}")
    print()
    print(f"logic by unit {args.label}".rstrip())
    print(f"{'unit':24} {'cells':>7} {'mW':>8}")
    logic_total = 0.0
    for unit, (total, count) in sorted(logic.items(), key=lambda item: -item[1][0]):
        logic_total += total * 1e3
        print(f"{unit:24} {count:7d} {total * 1e3:8.3f}")
    print(f"{'all logic':24} {sum(count for _, count in logic.values()):7d} {logic_total:8.3f}")
    if "unassigned" in logic:
        print(f"{logic['unassigned'][1]} cells drive no unit's cell and are listed as unassigned")


if __name__ == "__main__":
    main()
