#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) (\d+) ;\n(.*?)^END \1\n", re.M | re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
SPARE = re.compile(r"^spare_(\d{2,})_")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SET_LINE = re.compile(r"^set (\w+) (.*)$")

SLVT_SHARE = 40.0               # percent of the logic cells after the swap
WIDER_SITES = 60                # west edge of the core, inside the die margin, at the least
ASPECT_MARGIN = 0.001           # below the level's aspect_min
GROWTH = 1.05                   # of the core width and height
BROKEN_CHAIN = 5
SPLICED_CHAIN = 2
SPARE_REACH = 25.0              # um, Manhattan, from a register to a cluster's center
SPARE_MARGIN = 2.0              # um beyond the reach, for the cell widths that a DEF lacks
FIFTH = 0.2                     # of the die height, release 2.2's keep-out
CROSSED_GAP = 1.74              # um between a macro and the north core edge, inside its halo


class Def:

    def __init__(self, text):
        self.pieces = []        # plain text, or the name of a section as a one-element tuple
        self.sections = {}
        position = 0
        for match in SECTION.finditer(text):
            self.pieces += [text[position:match.start()], (match.group(1),)]
            statements = [part for part in re.split(r"(?m)^(?=\s*- )", match.group(3)) if part.strip()]
            if len(statements) != int(match.group(2)):
                raise ValueError(f"{match.group(1)} says {match.group(2)}, found {len(statements)}")
            self.sections[match.group(1)] = statements
            position = match.end()
        self.pieces.append(text[position:])
        self.index = {name: {statement.split()[1]: number for number, statement in enumerate(statements)}
                      for name, statements in self.sections.items() if name in ("COMPONENTS", "PINS", "NETS")}

    def copy(self):
        other = Def.__new__(Def)
        other.pieces = list(self.pieces)
        other.sections = {name: list(statements) for name, statements in self.sections.items()}
        other.index = self.index
        return other

    @property
    def head(self):
        return self.pieces[0]

    @head.setter
    def head(self, text):
        self.pieces[0] = text

    def get(self, section, name):
        return self.sections[section][self.index[section][name]]

    def put(self, section, name, statement):
        self.sections[section][self.index[section][name]] = statement

    def text(self):
        parts = []
        for piece in self.pieces:
            if isinstance(piece, tuple):
                statements = self.sections[piece[0]]
                parts.append(f"{piece[0]} {len(statements)} ;\n{''.join(statements)}END {piece[0]}\n")
            else:
                parts.append(piece)
        return "".join(parts)


# LEVEL TARGETS
def read_targets(path):
    """The level's `set NAME VALUE` lines, each value a string without its braces or quotes."""
    found = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = SET_LINE.match(line)
        if not match:
            raise ValueError(f"{path} line {number} is not a set line: {line}")
        value = match.group(2).strip()
        if len(value) >= 2 and value[0] + value[-1] in ('""', "{}"):
            value = value[1:-1]
        elif len(value.split()) != 1 or value[0] in '"{':
            raise ValueError(f"{path} line {number} has a value that is not one word: {line}")
        found[match.group(1)] = value
    return found


def number(targets, name):
    try:
        return float(targets[name])
    except (KeyError, ValueError):
        raise ValueError(f"the targets give no number for {name}") from None


def keepout_rule(targets):
    """('share', fraction of the die height) or ('side', um), whichever the targets set."""
    rules = [(name, number(targets, f"keepout_{name}")) for name in ("share", "side") if targets.get(f"keepout_{name}")]
    if len(rules) != 1:
        raise ValueError(f"{len(rules)} of keepout_share and keepout_side are set, wanted one")
    return rules[0]


# DESIGN FACTS
# The largest placement blockage, since each spare cluster's flop slot has one of its own.
def keepout(layout):
    found = []
    for statement in layout.sections["BLOCKAGES"]:
        match = re.search(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            left, bottom, right, top = [int(value) for value in match.groups()]
            found.append(((right - left) * (top - bottom), [left, bottom, right, top]))
    if not found:
        raise ValueError("no placement blockage")
    return max(found)[1]


def rows(layout):
    found = [(name, site, int(x), int(y), orient, int(count), int(step))
             for name, site, x, y, orient, count, step in ROW.findall(layout.head)]
    if not found:
        raise ValueError("no ROW statements")
    return found


def core(layout):
    found = rows(layout)
    height = min(abs(b[3] - a[3]) for a, b in zip(found, found[1:]) if b[3] != a[3])
    return (min(row[2] for row in found), min(row[3] for row in found),
            max(row[2] + row[5] * row[6] for row in found), max(row[3] for row in found) + height, height)


def masters(layout):
    return {statement.split()[1]: statement.split()[2] for statement in layout.sections["COMPONENTS"]}


def die_area(layout):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", layout.head, flags=re.M)
    if not die:
        raise ValueError("DIEAREA is not a rectangle from the origin")
    return die


def micron(layout):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", layout.head, flags=re.M).group(1))


def macro_sizes(lefs):
    """{macro: (width, height)} in um from the macros' LEF files."""
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ValueError("no macro SIZE in the LEF files")
    return sizes


class Nets:

    def __init__(self, layout):
        self.net_of = {}
        self.pins = {}
        for statement in layout.sections["NETS"]:
            name = statement.split()[1]
            self.pins[name] = CONNECTION.findall(statement.split(" + ")[0])
            for pin in self.pins[name]:
                self.net_of[pin] = name
        self.masters = masters(layout)

    # The SI pins that a net reaches through buffers and inverters.
    def scan_loads(self, net):
        found = []
        for instance, pin in self.pins[net]:
            if pin == "SI":
                found.append(instance)
            elif pin == "A" and REPEATER.match(self.masters.get(instance, "")):
                found += self.scan_loads(self.net_of[(instance, "Y")])
        return found

    def only(self, found, what):
        if len(found) != 1:
            raise ValueError(f"{what} reaches {len(found)} SI pins")
        return found[0]

    def first(self, chain):
        return self.only(self.scan_loads(f"scan_in[{chain}]"), f"scan_in[{chain}]")

    def after(self, register):
        outputs = [self.net_of[(register, pin)] for pin in ("Q", "QN") if (register, pin) in self.net_of]
        return self.only([load for net in outputs for load in self.scan_loads(net)], register)


def drop_pin(layout, instance, pin, net):
    statement = layout.get("NETS", net)
    pattern = re.compile(r"\s*\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")
    if not pattern.search(statement):
        raise ValueError(f"{instance} {pin} is not on net {net}")
    layout.put("NETS", net, pattern.sub("", statement, count=1))


def move_pin(layout, instance, pin, source, target):
    drop_pin(layout, instance, pin, source)
    statement = layout.get("NETS", target)
    head = f"- {target} "
    layout.put("NETS", target, statement.replace(head, f"{head}( {instance} {pin} ) ", 1))


def add_wire(layout, net, layer, start, end):
    statement = layout.get("NETS", net).rstrip()
    if not statement.endswith(";"):
        raise ValueError(f"net {net} does not end in a semicolon")
    wire = f"+ ROUTED {layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"
    layout.put("NETS", net, f"{statement[:-1].rstrip()}\n      {wire} ;\n")


def pin_place(statement):
    match = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", statement)
    if not match:
        raise ValueError(f"pin not placed: {statement.split()[1]}")
    return int(match.group(1)), int(match.group(2))


# MEMORY CASES
def wide_ram_netlist(netlist):
    text, count = re.subn(r"^(\s*)fakeram_256x64(\s)", r"\1fakeram_256x128\2", netlist, count=1, flags=re.M)
    if not count:
        raise ValueError("no fakeram_256x64 in the netlist")
    return text


def wide_ram_def(placed):
    layout = placed.copy()
    name = next(statement.split()[1] for statement in layout.sections["COMPONENTS"] if statement.split()[2] == "fakeram_256x64")
    layout.put("COMPONENTS", name, layout.get("COMPONENTS", name).replace(" fakeram_256x64 ", " fakeram_256x128 ", 1))
    return layout


# VT CASE
def slvt_heavy(placed):
    layout = placed.copy()
    logic = [statement for statement in layout.sections["COMPONENTS"]
             if re.search(r"_ASAP7_75t_(L|SL|R) ", statement) and not PHYSICAL.match(statement.split()[2])]
    slvt = sum(1 for statement in logic if "_ASAP7_75t_SL " in statement)
    needed = math.ceil(SLVT_SHARE / 100 * len(logic)) - slvt
    for statement in logic:
        if needed <= 0:
            break
        name = statement.split()[1]
        if statement.split()[2].endswith("_ASAP7_75t_L"):
            layout.put("COMPONENTS", name, statement.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ", 1))
            needed -= 1
    return layout


# PIN CASES
def pin_south(floorplan):
    layout = floorplan.copy()
    signal = [statement for statement in layout.sections["PINS"] if "+ USE SIGNAL" in statement]
    edge = min(pin_place(statement)[1] for statement in signal)
    south = sorted((pin_place(statement)[0], statement) for statement in signal if pin_place(statement)[1] == edge)
    xs = [x for x, _ in south]

    # free spot on the pitch of the south pins
    pitch = math.gcd(*[b - a for a, b in zip(xs, xs[1:])])
    gap, left = max((b - a, a) for a, b in zip(xs, xs[1:]))
    x = left + gap // 2 // pitch * pitch
    template = south[0][1]
    port = re.sub(r"\+ FIXED \( -?\d+ ", f"+ FIXED ( {x} ", template[template.index("+ PORT"):])
    statement = layout.get("PINS", "pe_op_valid")
    layout.put("PINS", "pe_op_valid", statement[:statement.index("+ PORT")] + port)
    return layout


def pin_m8(floorplan):
    layout = floorplan.copy()
    statement = layout.get("PINS", "noc_drain_ready")
    layout.put("PINS", "noc_drain_ready", re.sub(r"\+ LAYER M\d+ ", "+ LAYER M8 ", statement, count=1))
    return layout


def lane_order(floorplan):
    layout = floorplan.copy()
    first, second = "pe_op_data[0]", "pe_op_data[17]"
    places = [re.search(r"\+ FIXED \(.*?\) \S+", layout.get("PINS", name)).group(0) for name in (first, second)]
    layout.put("PINS", first, layout.get("PINS", first).replace(places[0], places[1]))
    layout.put("PINS", second, layout.get("PINS", second).replace(places[1], places[0]))
    return layout


# MACRO CASE
def macro_r180(floorplan):
    layout = floorplan.copy()
    name = next(statement.split()[1] for statement in layout.sections["COMPONENTS"]
                if statement.split()[2].startswith("fakeram") and re.search(r"\) N ;", statement))
    layout.put("COMPONENTS", name, re.sub(r"\) N ;", ") S ;", layout.get("COMPONENTS", name)))
    return layout


# KEEP-OUT CASES
def blockages_removed(floorplan, pattern):
    layout = floorplan.copy()
    kept = [statement for statement in layout.sections["BLOCKAGES"] if not re.search(pattern, statement)]
    if len(kept) == len(layout.sections["BLOCKAGES"]):
        raise ValueError(f"no blockage matches {pattern}")
    layout.sections["BLOCKAGES"] = kept
    return layout


def keepout_placement_open(floorplan):
    return blockages_removed(floorplan, r"- PLACEMENT ")


def keepout_routing_open(floorplan):
    return blockages_removed(floorplan, r"- LAYER M[1-4] ")


def keepout_redrawn(floorplan, box):
    """Every blockage of the keep-out square drawn over the box instead."""
    layout = floorplan.copy()
    left, bottom, right, top = keepout(layout)
    pattern = re.compile(rf"RECT \( {left} {bottom} \) \( {right} {top} \)")
    shrunk = 0
    kept = []
    for statement in layout.sections["BLOCKAGES"]:
        if pattern.search(statement):
            statement = pattern.sub(f"RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )", statement)
            shrunk += 1
        kept.append(statement)
    if shrunk < 5:
        raise ValueError(f"only {shrunk} keep-out blockages found")
    layout.sections["BLOCKAGES"] = kept
    return layout


# The blockages stop one row short of the square on its west and south sides.
def keepout_row_short(floorplan):
    left, bottom, right, top = keepout(floorplan)
    height = core(floorplan)[4]
    return keepout_redrawn(floorplan, (left + height, bottom + height, right, top))


# The blockages cover the square of the other rule: a fifth of the die height where the level
# fixes the side, as release 2.2 drew it, and the share of the core height, the ring margin left
# out, where the level gives a share. Either square is smaller than the level's own.
def keepout_wrong_square(floorplan, targets):
    left, bottom, right, top = keepout(floorplan)
    die_height = int(die_area(floorplan).group(2))
    _, south, _, north, _ = core(floorplan)
    rule, value = keepout_rule(targets)
    side = round(FIFTH * die_height) if rule == "side" else round(value * (north - south))
    if side >= right - left:
        raise ValueError(f"the wrong square's side {side} is not smaller than the keep-out's {right - left}")
    unit = micron(floorplan)
    print(f"keepout_wrong_square: side {side / unit:.3f} um, not {(right - left) / unit:.3f} um")
    return keepout_redrawn(floorplan, (right - side, top - side, right, top))


def cell_in_keepout(placed):
    layout = placed.copy()
    left, bottom, _, _ = keepout(layout)
    found = rows(layout)
    x, y = left + 10 * found[0][6], bottom + 2 * core(layout)[4]
    orient = next(row[4] for row in found if row[3] == y)
    name = next(statement.split()[1] for statement in layout.sections["COMPONENTS"]
                if statement.split()[2].startswith("BUFx2_") and "+ PLACED" in statement)
    statement = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) \S+", f"+ PLACED ( {x} {y} ) {orient}", layout.get("COMPONENTS", name))
    layout.put("COMPONENTS", name, statement)
    return layout


# MACRO HALO CASE
# The macro nearest the north core edge with its halo inside the core moves up, to stand
# CROSSED_GAP below the edge.
def macro_halo_crossed(floorplan, sizes, halo):
    layout = floorplan.copy()
    unit = micron(layout)
    north = core(layout)[3]
    if not 0 < CROSSED_GAP < halo:
        raise ValueError(f"a gap of {CROSSED_GAP} um is not inside a halo of {halo} um")
    found = []
    for statement in layout.sections["COMPONENTS"]:
        name, master = statement.split()[1:3]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if master in sizes and match:
            turned = match.group(3) in ("E", "W", "FE", "FW")
            height = round(sizes[master][0 if turned else 1] * unit)
            gap = north - int(match.group(2)) - height
            if gap >= round(halo * unit):
                found.append((gap, int(match.group(1)), name, height, match.group(0)))
    if not found:
        raise ValueError("no macro stands a halo or more below the north core edge")
    gap, x, name, height, place = min(found)
    y = north - height - round(CROSSED_GAP * unit)
    moved = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", place)
    layout.put("COMPONENTS", name, layout.get("COMPONENTS", name).replace(place, moved))
    print(f"macro_halo_crossed: {name} from {gap / unit:.3f} to {CROSSED_GAP:.3f} um below the north core edge")
    return layout


# OUTLINE CASES
# The keep-out is measured from the north-east corner, so only the west edge moves, by enough
# sites to take the aspect below the level's least. Where the west margin is too narrow for
# that, the die's west edge moves out with the core's, so the margin there falls to zero.
def core_wider(floorplan, aspect_min):
    layout = floorplan.copy()
    west, south, east, north, _ = core(layout)
    step = rows(layout)[0][6]
    needed = math.floor((north - south) / (aspect_min - ASPECT_MARGIN) / step) + 1 - (east - west) // step
    sites = max(WIDER_SITES, needed)
    moved = 0

    def widen(match):
        nonlocal moved
        name, site, x, y, orient, count, step = match.groups()
        if int(x) != west:
            return match.group(0)
        moved += 1
        return f"ROW {name} {site} {int(x) - sites * int(step)} {y} {orient} DO {int(count) + sites} BY 1 STEP {step} 0 ;"

    layout.head = ROW.sub(widen, layout.head)
    if not moved:
        raise ValueError("no row starts at the core's west edge")
    if west - sites * step < 0:
        die = die_area(layout)
        wider = f"DIEAREA ( {west - sites * step} 0 ) ( {die.group(1)} {die.group(2)} ) ;"
        layout.head = layout.head.replace(die.group(0), wider)
    print(f"core_wider: {sites} sites, aspect {(north - south) / (east - west + sites * step):.4f}")
    return layout


# The keep-out follows the north-east corner out of its blockages, so its checks fail as well.
def core_larger(floorplan):
    layout = floorplan.copy()
    west, south, east, north, height = core(layout)
    site = rows(layout)[0][6]
    width = round((east - west) * GROWTH / site) * site
    top = south + round((north - south) * GROWTH / height) * height
    site_name = rows(layout)[0][1]
    row = f"ROW ROW_larger {site_name} {west} {top - height} N DO {width // site} BY 1 STEP {site} 0 ;\n"
    die = die_area(layout)
    grown = f"DIEAREA ( 0 0 ) ( {int(die.group(1)) + west + width - east} {int(die.group(2)) + top - north} ) ;"
    layout.head = layout.head.replace(die.group(0), grown)
    last = list(ROW.finditer(layout.head))[-1]
    layout.head = layout.head[:last.end() + 1] + row + layout.head[last.end() + 1:]
    return layout


# The northmost row that ends short of the east core edge moves east by half a site. The core's
# outline stays, since other rows still reach its west edge.
def row_off_grid(floorplan):
    layout = floorplan.copy()
    east = core(layout)[2]
    found = [row for row in rows(layout) if row[2] + row[5] * row[6] < east]
    if not found:
        raise ValueError("no row ends short of the east core edge")
    name, site, x, y, orient, count, step = max(found, key=lambda row: (row[3], row[2]))
    old = f"ROW {name} {site} {x} {y} {orient} DO {count} BY 1 STEP {step} 0 ;"
    if layout.head.count(old) != 1:
        raise ValueError(f"row {name} is not found once")
    moved = f"ROW {name} {site} {x + step // 2} {y} {orient} DO {count} BY 1 STEP {step} 0 ;"
    layout.head = layout.head.replace(old, moved)
    return layout


# TARGETS CASES
# A value computed in Tcl, which the targets file must not hold.
def targets_unparsed(text):
    return text + "set aspect_max [expr {1.6}]\n"


def targets_two_keepouts(text, targets):
    rule, _ = keepout_rule(targets)
    other = "keepout_side 41.04" if rule == "share" else "keepout_share 0.2"
    return text + f"set {other}\n"


# SCAN CASES
def chain_broken(placed):
    layout = placed.copy()
    nets = Nets(layout)
    register = nets.after(nets.first(BROKEN_CHAIN))
    move_pin(layout, register, "SI", nets.net_of[(register, "SI")], "pe_wb_data[0]")
    return layout


# The first register of NoC chain 0 leaves it and goes ahead of the first register of a core chain.
def chain_noc_register(placed):
    layout = placed.copy()
    nets = Nets(layout)
    spliced = nets.first(0)
    following = nets.after(spliced)
    core_first = nets.first(SPLICED_CHAIN)
    chain_in = nets.net_of[(spliced, "SI")]
    spliced_out = nets.net_of[(following, "SI")]
    core_in = nets.net_of[(core_first, "SI")]
    move_pin(layout, following, "SI", spliced_out, chain_in)
    move_pin(layout, spliced, "SI", chain_in, core_in)
    move_pin(layout, core_first, "SI", core_in, spliced_out)
    return layout


# ROUTING CASES
# No routed DEF exists yet, so the placed DEF with one wire added is checked at the route stage.
def wire_in_keepout(placed):
    layout = placed.copy()
    left, bottom, _, _ = keepout(layout)
    add_wire(layout, "scan_en", "M2", (left + 1000, bottom + 1000), (left + 3000, "*"))
    return layout


def signal_on_m8(placed):
    layout = placed.copy()
    west, south, east, north, _ = core(layout)
    middle = ((west + east) // 2, (south + north) // 2)
    add_wire(layout, "noc_drain_ready", "M8", middle, (middle[0] + 4000, "*"))
    return layout


# SPARE CASES
def placements(layout):
    found = {}
    for statement in layout.sections["COMPONENTS"]:
        match = PLACE.search(statement)
        if match:
            found[statement.split()[1]] = (int(match.group(1)), int(match.group(2)))
    return found


# The cluster whose removal leaves a register farthest from every other cluster, among those
# that hold no spare in use. Cell widths are not in a DEF, so distances run between origins,
# and that register must lie a margin beyond the reach.
def stranding_cluster(layout, used=()):
    places = placements(layout)
    unit = micron(layout)
    cells = {}
    for name, place in places.items():
        match = SPARE.match(name)
        if match:
            cells.setdefault(match.group(1), []).append(place)
    centers = {number: ((min(x for x, _ in found) + max(x for x, _ in found)) / 2, found[0][1])
               for number, found in cells.items()}
    if len(centers) < 2:
        raise ValueError(f"{len(centers)} spare clusters")
    taken = {SPARE.match(name).group(1) for name in used if SPARE.match(name)}

    stranded = []
    for name, master in masters(layout).items():
        if not REGISTER.match(master) or SPARE.match(name) or name not in places:
            continue
        x, y = places[name]
        nearest, second = sorted((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centers.items())[:2]
        if nearest[1] not in taken:
            stranded.append((second[0] / unit, nearest[1], name))
    if not stranded:
        raise ValueError("no register has a nearest cluster free of spares in use")
    distance, number, register = max(stranded)
    if distance < SPARE_REACH + SPARE_MARGIN:
        raise ValueError(f"no cluster leaves a register beyond {SPARE_REACH + SPARE_MARGIN} um of the others")
    print(f"cluster {number} removed: {register} is then {distance:.1f} um from the nearest other cluster")
    return number


def spare_cluster_removed(source, used=()):
    layout = source.copy()
    prefix = f"spare_{stranding_cluster(layout, used)}_"
    connection = re.compile(r"\s*\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)")
    layout.sections["COMPONENTS"] = [statement for statement in layout.sections["COMPONENTS"]
                                     if not statement.split()[1].startswith(prefix)]
    layout.sections["NETS"] = [statement for statement in layout.sections["NETS"]
                               if statement.split()[1] not in (prefix + "lo", prefix + "hi")]

    # the flops' clock pins and any supply connections of the cluster's cells
    for section in ("NETS", "SPECIALNETS"):
        layout.sections[section] = [connection.sub("", statement) if prefix in statement else statement
                                    for statement in layout.sections[section]]
    return layout


def spare_input_open(source, used=()):
    layout = source.copy()
    clusters = {SPARE.match(name).group(1) for name in masters(layout) if SPARE.match(name)}
    number = min(cluster for cluster in clusters if f"spare_{cluster}_NAND2x1_0" not in used)
    drop_pin(layout, f"spare_{number}_NAND2x1_0", "B", f"spare_{number}_hi")
    return layout


def main():
    parser = argparse.ArgumentParser(description="Copies of the design's outputs, each with one fault, for the checks to fail on.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, before the scan chains")
    parser.add_argument("--placed", required=True, help="placed DEF, with the scan chains")
    parser.add_argument("--targets", required=True, help="the level's outline targets, passed on to the floorplan check")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of the macros, for their sizes")
    parser.add_argument("--out", required=True, help="folder for the bad inputs and cases.json")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).read_text()
    floorplan = Def(Path(args.floorplan).read_text())
    placed = Def(Path(args.placed).read_text())
    targets = read_targets(args.targets)
    aspect_min = number(targets, "aspect_min")
    halo = number(targets, "macro_halo")
    keepout_rule(targets)
    sizes = macro_sizes(args.lef)

    floorplan_stage = ["--stage", "floorplan", "--before-stitching"]
    cases = [
        ("wide_ram_netlist", "wide_ram", netlist, wide_ram_netlist, [], ["FAIL withdrawn macro fakeram_256x128"]),
        ("wide_ram_def", "wide_ram", placed, wide_ram_def, [], ["FAIL withdrawn macro fakeram_256x128"]),
        ("slvt_heavy", "vt_share", placed, slvt_heavy, [], ["FAIL SLVT share"]),
        ("pin_south", "floorplan", floorplan, pin_south, floorplan_stage, ["FAIL pins/sides"]),
        ("pin_m8", "floorplan", floorplan, pin_m8, floorplan_stage, ["FAIL pins/layers"]),
        ("lane_order", "floorplan", floorplan, lane_order, floorplan_stage, ["FAIL pins/lane_order"]),
        ("macro_r180", "floorplan", floorplan, macro_r180, floorplan_stage, ["FAIL macros/orientation"]),
        ("keepout_placement_open", "floorplan", floorplan, keepout_placement_open, floorplan_stage,
         ["FAIL keepout/placement_blockage"]),
        ("keepout_routing_open", "floorplan", floorplan, keepout_routing_open, floorplan_stage,
         [f"FAIL keepout/routing_blockage/M{level}" for level in range(1, 5)]),
        ("keepout_row_short", "floorplan", floorplan, keepout_row_short, floorplan_stage,
         ["FAIL keepout/placement_blockage"] + [f"FAIL keepout/routing_blockage/M{level}" for level in range(1, 5)]),
        ("keepout_wrong_square", "floorplan", floorplan, lambda layout: keepout_wrong_square(layout, targets),
         floorplan_stage,
         ["FAIL keepout/placement_blockage"] + [f"FAIL keepout/routing_blockage/M{level}" for level in range(1, 5)]),
        ("macro_halo_crossed", "floorplan", floorplan, lambda layout: macro_halo_crossed(layout, sizes, halo),
         floorplan_stage, ["FAIL macros/halo"]),
        ("core_wider", "floorplan", floorplan, lambda layout: core_wider(layout, aspect_min), floorplan_stage,
         ["FAIL aspect", "FAIL outline/margin"]),
        ("core_larger", "floorplan", floorplan, core_larger, floorplan_stage,
         ["FAIL utilization", "FAIL outline/die_area"]),
        ("row_off_grid", "floorplan", floorplan, row_off_grid, floorplan_stage, ["FAIL outline/grid"]),
        # the floorplan DEF itself, checked against a faulty copy of the targets
        ("targets_unparsed", "floorplan", floorplan, None, floorplan_stage, ["FAIL targets"]),
        ("targets_two_keepouts", "floorplan", floorplan, None, floorplan_stage, ["FAIL targets"]),
        # the floorplan DEF itself, checked as if the chains were due
        ("unstitched", "floorplan", floorplan, None, ["--stage", "place"], ["FAIL scan/stitched"]),
        ("cell_in_keepout", "floorplan", placed, cell_in_keepout, ["--stage", "place"], ["FAIL keepout/instances"]),
        ("chain_broken", "floorplan", placed, chain_broken, ["--stage", "place"],
         [f"FAIL scan/chain{BROKEN_CHAIN}", "FAIL scan/coverage"]),
        ("chain_noc_register", "floorplan", placed, chain_noc_register, ["--stage", "place"],
         [f"FAIL scan/chain{SPLICED_CHAIN}"]),
        ("wire_in_keepout", "floorplan", placed, wire_in_keepout, ["--stage", "route"], ["FAIL keepout/wires"]),
        ("signal_on_m8", "floorplan", placed, signal_on_m8, ["--stage", "route"], ["FAIL routing/layers"]),
        ("spare_cluster_removed", "floorplan", placed, spare_cluster_removed, ["--stage", "place"],
         ["FAIL spares/coverage"]),
        ("spare_input_open", "floorplan", placed, spare_input_open, ["--stage", "place"], ["FAIL spares/ties"]),
    ]

    targets_text = Path(args.targets).read_text()
    targets_files = {"targets_unparsed": targets_unparsed(targets_text),
                     "targets_two_keepouts": targets_two_keepouts(targets_text, targets)}
    manifest = []
    for name, check, source, perturb, options, expected in cases:
        targets_path = args.targets
        if name in targets_files:
            targets_path = out / f"{name}.tcl"
            targets_path.write_text(f"# Written by tests/cases/make_bad_inputs.py ({name}) from {args.targets}\n"
                                    f"{targets_files[name]}")
        if perturb is None:
            path = Path(args.floorplan)
        elif source is netlist:
            path = out / f"{name}.v"
            text = perturb(source)
            path.write_text(f"// Written by tests/cases/make_bad_inputs.py ({name}) from {args.netlist}\n{text}")
        else:
            path = out / f"{name}.def"
            origin = args.floorplan if source is floorplan else args.placed
            path.write_text(f"# Written by tests/cases/make_bad_inputs.py ({name}) from {origin}\n{perturb(source).text()}")
        arguments = ["--def", str(path), "--targets", str(targets_path)] + options if check == "floorplan" else [str(path)]
        manifest.append({"case": name, "check": check, "arguments": arguments, "expected": expected})
        print(f"{name}: {path}" + ("" if targets_path == args.targets else f" with {targets_path}"))

    (out / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
