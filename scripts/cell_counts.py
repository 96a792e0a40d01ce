import re
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "tri",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "specify",
    "endspecify", "timeunit", "timeprecision", "genvar", "generate", "endgenerate",
}


class Unreadable(Exception):
    pass


class Cells:
    def __init__(self, kind, top, counts, defined=()):
        self.kind = kind        # "netlist" or "DEF"
        self.top = top
        self.counts = counts    # leaf cell name: instances in the flattened design
        self.defined = list(defined)


# VERILOG NETLIST
def verilog_cells(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        counts = Counter()
        # The header up to the first semicolon holds the ports.
        for statement in body.split(";")[1:]:
            if not statement.strip() or statement.split()[0] in KEYWORDS:
                continue
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if not match:
                raise Unreadable(f"unparsed statement in module {name}: {' '.join(statement.split())[:80]}")
            counts[match.group(1).lstrip("\\")] += 1
        modules[name.lstrip("\\")] = counts
    if not modules:
        raise Unreadable("no module found")
    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"expected one top module, found {len(tops)}: {' '.join(tops) or 'none'}")
    return Cells("netlist", tops[0], flatten(modules, tops[0], set()), sorted(modules))


def flatten(modules, name, seen):
    if name in seen:
        raise Unreadable(f"module {name} instantiates itself")
    total = Counter()
    for cell, count in modules[name].items():
        if cell in modules:
            for leaf, leaf_count in flatten(modules, cell, seen | {name}).items():
                total[leaf] += count * leaf_count
        else:
            total[cell] += count
    return total


# DEF
def def_cells(text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not design or not section:
        raise Unreadable("no DESIGN or COMPONENTS section")
    counts = Counter()
    for statement in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if match:
            counts[match.group(2)] += 1
        elif statement.strip():
            raise Unreadable(f"unparsed component line: {statement.strip()[:80]}")
    if sum(counts.values()) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS says {section.group(1)}, found {sum(counts.values())}")
    return Cells("DEF", design.group(1), counts)


def read(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(str(error)) from error
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M):
        return def_cells(text)
    return verilog_cells(text)
