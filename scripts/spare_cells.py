#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUFFIX = "_ASAP7_75t_L"
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CORNERS = ("SS", "TT")
MIX = [("SDFHx1", 2), ("INVx2", 2), ("NAND2x1", 2), ("NOR2x1", 2), ("AND2x2", 1),
       ("OR2x2", 1), ("AO22x1", 1), ("XOR2x1", 1), ("TIELOx1", 1), ("TIEHIx1", 1)]
TIE_CELLS = {"TIELOx1", "TIEHIx1"}
# The design review put these xp cells at about 5.8 fF and a 10 ps slew (review table, row 37).
REVIEW_LOAD_FF = 5.8
REVIEW_DELAY_PS = {"NOR2xp33": 91.7, "XOR2xp5": 75.5, "NAND2xp5": None}
AGREEMENT = 0.02
LOAD_CELL, LOAD_PIN = "INVx2", "A"
LOCAL_LAYERS = ("M2", "M3")
FLOP, FLOP_CLOCK = "SDFHx1", "CLK"
CLOCKS = [("core_clk", "core_period_ns", "core_flops"), ("noc_clk", "noc_period_ns", "noc_flops")]
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge"}
SLEW_VARIABLES = {"input_net_transition", "input_transition_time", "related_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3}


class Missing(Exception):
    pass


# LIBERTY SYNTAX
TOKEN = re.compile(r'\s*(?:"([^"]*)"|([{}();:,])|([^\s{}();:,"]+))')
VALUE = re.compile(r'[ \t]*("[^"]*"|[^;\n{}]*?)[ \t]*(;|\n|(?=\}))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


class Tokens:
    def __init__(self, text, start, end):
        self.text = text
        self.position = start
        self.end = end

    def next(self):
        match = TOKEN.match(self.text, self.position, self.end)
        if not match or match.end() == self.position:
            return None
        self.position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            return ("text", quoted)
        if punctuation is not None:
            return ("mark", punctuation)
        return ("text", word)

    # A simple attribute may end at the line instead of a semicolon, as area does in the
    # kit's INVBUF libraries.
    def value(self):
        match = VALUE.match(self.text, self.position, self.end)
        if not match:
            return None
        self.position = match.end()
        return match.group(1).strip('"')


def parse_body(tokens, group, where):
    while True:
        token = tokens.next()
        if token is None:
            if group.kind == "library":
                return
            raise Missing(f"{where}: group {group.kind} ({group.name()}) is not closed")
        if token == ("mark", "}"):
            return
        if token[0] != "text":
            raise Missing(f"{where}: unexpected '{token[1]}' in {group.kind} ({group.name()})")
        name = token[1]
        following = tokens.next()
        if following == ("mark", ":"):
            value = tokens.value()
            if value is None:
                raise Missing(f"{where}: cannot read the value of {name} in {group.kind} ({group.name()})")
            group.attributes[name] = value
        elif following == ("mark", "("):
            args, words = [], []
            token = tokens.next()
            while token is not None and token != ("mark", ")"):
                if token == ("mark", ","):
                    args.append(" ".join(words))
                    words = []
                else:
                    words.append(token[1])
                token = tokens.next()
            if words:
                args.append(" ".join(words))
            saved = tokens.position
            token = tokens.next()
            if token == ("mark", "{"):
                child = Group(name, args)
                parse_body(tokens, child, where)
                group.groups.append(child)
            else:
                if token != ("mark", ";"):
                    tokens.position = saved
                group.complex.setdefault(name, []).append(args)
        else:
            raise Missing(f"{where}: cannot read statement '{name}' in {group.kind} ({group.name()})")


def numbers(args, where):
    try:
        return [float(item) for arg in args for item in arg.replace(",", " ").split()]
    except ValueError:
        raise Missing(f"{where}: unparsed number in {args}") from None


def scale(text, base, where):
    if text is None:
        raise Missing(f"{where}: no unit for {base}")
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([fpnumk]?)" + base + r"\s*", text)
    if not match:
        raise Missing(f"{where}: cannot read unit '{text}' as a multiple of {base}")
    return float(match.group(1)) * PREFIXES[match.group(2)]


# LIBRARIES
class Library:
    def __init__(self, path, wanted):
        self.path = path
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.text = re.sub(r"\\\r?\n", " ", text)
        where = path.name

        start = re.search(r"\blibrary\s*\(([^)]*)\)\s*\{", self.text)
        if not start:
            raise Missing(f"{where}: no library group")
        cells = {}
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', self.text):
            if match.group(1) in cells and match.group(1) in wanted:
                raise Missing(f"{where}: cell {match.group(1)} is defined twice")
            cells.setdefault(match.group(1), match)
        first_cell = min((match.start() for match in cells.values()), default=len(self.text))
        self.header = Group("library", [start.group(1).strip()])
        parse_body(Tokens(self.text, start.end(), first_cell), self.header, where)

        attributes = self.header.attributes
        self.time = scale(attributes.get("time_unit"), "s", f"{where} time_unit")
        self.voltage = scale(attributes.get("voltage_unit"), "V", f"{where} voltage_unit")
        self.leakage = scale(attributes.get("leakage_power_unit"), "W", f"{where} leakage_power_unit")
        load_unit = self.header.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit[0]) != 2:
            raise Missing(f"{where}: no capacitive_load_unit")
        self.capacitance = float(load_unit[0][0]) * scale("1" + load_unit[0][1].lower(), "f", where)
        # Internal power tables carry no unit of their own: energy is capacitance times voltage squared.
        self.energy = self.capacitance * self.voltage ** 2
        if "distance_unit" in attributes and scale(attributes["distance_unit"], "m", where) != 1e-6:
            raise Missing(f"{where}: distance_unit {attributes['distance_unit']}, wire figures assume um")
        if "nom_voltage" not in attributes:
            raise Missing(f"{where}: no nom_voltage")
        self.nominal_voltage = numbers([attributes["nom_voltage"]], where)[0] * self.voltage
        self.nominal_temperature = attributes.get("nom_temperature", "?")
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in self.header.find(kind):
                self.templates[template.name()] = template

        self.cells = {}
        for name in wanted:
            if name in cells:
                tokens = Tokens(self.text, cells[name].end(), len(self.text))
                cell = Group("cell", [name])
                parse_body(tokens, cell, f"{where} {name}")
                self.cells[name] = cell
        self.text = None


def library_files(directory):
    files = {}
    for corner in CORNERS:
        for family in FAMILIES:
            found = sorted(directory.glob(f"asap7sc7p5t_{family}_LVT_{corner}_nldm_*.lib*"))
            found = [path for path in found if path.name.endswith((".lib", ".lib.gz"))]
            if len(found) != 1:
                raise Missing(f"{directory}: {len(found)} files for {family} LVT {corner}, expected one")
            files[corner, family] = found[0]
    return files


def load_corner(files, corner, wanted):
    libraries, cells = [], {}
    for family in FAMILIES:
        library = Library(files[corner, family], wanted)
        libraries.append(library)
        for name, cell in library.cells.items():
            if name in cells:
                raise Missing(f"{name} is in both {cells[name][0].path.name} and {library.path.name}")
            cells[name] = (library, cell)
    for name in wanted:
        if name not in cells:
            raise Missing(f"no cell {name} in the {corner} libraries")
    return libraries, cells


# TABLES
def table(library, group, where):
    if group.name() == "scalar":
        values = numbers(group.complex.get("values", [[]])[0], where)
        if len(values) != 1:
            raise Missing(f"{where}: scalar table with {len(values)} values")
        return {"axes": [], "values": values}
    template = library.templates.get(group.name())
    if template is None:
        raise Missing(f"{where}: no template {group.name()}")
    axes = []
    for i in (1, 2, 3):
        variable = template.attributes.get(f"variable_{i}")
        if variable is None:
            break
        index = group.complex.get(f"index_{i}") or template.complex.get(f"index_{i}")
        if not index:
            raise Missing(f"{where}: no index_{i}")
        if variable in SLEW_VARIABLES:
            role = "slew"
        elif variable in LOAD_VARIABLES:
            role = "load"
        else:
            raise Missing(f"{where}: table axis {variable} is not a slew or a load")
        axes.append((role, numbers(index[0], where)))
    values = numbers(group.complex.get("values", [[]])[0], where)
    size = 1
    for _, points in axes:
        size *= len(points)
    if not axes or len(values) != size:
        raise Missing(f"{where}: {len(values)} values for axes of {[len(points) for _, points in axes]}")
    return {"axes": axes, "values": values}


def segment(points, x):
    if len(points) == 1:
        return 0, 0.0, False
    i = 0
    while i < len(points) - 2 and x > points[i + 1]:
        i += 1
    weight = (x - points[i]) / (points[i + 1] - points[i])
    return i, weight, x < points[0] or x > points[-1]


def lookup(lut, inputs, where, notes):
    if not lut["axes"]:
        return lut["values"][0]
    spots = []
    for role, points in lut["axes"]:
        i, weight, outside = segment(points, inputs[role])
        if outside:
            notes[where.split()[0], role, inputs[role], points[0], points[-1]] += 1
        spots.append((i, weight, len(points)))
    total = 0.0
    for corner in itertools.product((0, 1), repeat=len(spots)):
        factor, offset = 1.0, 0
        for (i, weight, count), step in zip(spots, corner):
            if count == 1 and step:
                factor = 0.0
                break
            factor *= weight if step else 1.0 - weight
            offset = offset * count + min(i + step, count - 1)
        if factor:
            total += factor * lut["values"][offset]
    return total


# BOOLEAN EXPRESSIONS
def truth(expression, values, where):
    if not re.fullmatch(r"[\w\s!*&+|()]*", expression):
        raise Missing(f"{where}: cannot evaluate '{expression}'")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if names - set(values):
        raise Missing(f"{where}: '{expression}' uses {sorted(names - set(values))}")
    python = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", expression)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    return bool(eval(python, {"__builtins__": {}}, {"v": values}))


# RC SETTINGS
def layer_capacitance(path, layers):
    capacitance = {}
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] != ["set_layer_rc"]:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-layer" in options and "-capacitance" in options:
            capacitance[options["-layer"]] = float(options["-capacitance"])
    for layer in layers:
        if layer not in capacitance:
            raise Missing(f"{path}: no set_layer_rc capacitance for {layer}")
    return capacitance


# DELAY
def pin_capacitance(library, cell, pin_name):
    for pin in cell.find("pin"):
        if pin.name() == pin_name and "capacitance" in pin.attributes:
            return numbers([pin.attributes["capacitance"]], cell.name())[0] * library.capacitance
    raise Missing(f"{cell.name()}: no capacitance on pin {pin_name}")


def worst_arc(library, cell, slew, load, notes):
    inputs = {"slew": slew / library.time, "load": load / library.capacitance}
    worst = None
    transition = None
    for pin in cell.find("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type", "combinational") not in DELAY_TYPES:
                continue
            related = timing.attributes.get("related_pin", "?")
            when = f" when {timing.attributes['when']}" if "when" in timing.attributes else ""
            for edge in ("rise", "fall"):
                delay_group = timing.find(f"cell_{edge}")
                slew_group = timing.find(f"{edge}_transition")
                if not delay_group or not slew_group:
                    continue
                where = f"{cell.name()} {related}->{pin.name()} {edge}{when}"
                delay = lookup(table(library, delay_group[0], where), inputs, where, notes) * library.time
                output_slew = lookup(table(library, slew_group[0], where), inputs, where, notes) * library.time
                if worst is None or delay > worst[0]:
                    worst = (delay, output_slew, f"{related}->{pin.name()} {edge}{when}")
                transition = max(transition or 0.0, output_slew)
    if worst is None:
        raise Missing(f"{cell.name()}: no delay arc with cell_rise or cell_fall tables")
    return worst[0], worst[1], worst[2], transition


# LEAKAGE
def leakage(library, cell):
    if "cell_leakage_power" in cell.attributes:
        return numbers([cell.attributes["cell_leakage_power"]], cell.name())[0] * library.leakage, "cell_leakage_power"
    # The kit has no cell_leakage_power, and its library default of zero is no figure. The
    # leakage_power groups without a when condition hold the state average, one per supply pin.
    plain = [group for group in cell.find("leakage_power") if "when" not in group.attributes]
    supplies = {pg.name() for pg in cell.find("pg_pin") if pg.attributes.get("pg_type") == "primary_power"}
    covered = {group.attributes.get("related_pg_pin") for group in plain if "value" in group.attributes}
    if not plain or not supplies or supplies - covered:
        raise Missing(f"{library.path.name} {cell.name()}: no cell_leakage_power and no leakage_power "
                      f"without a when condition for {', '.join(sorted(supplies - covered)) or 'its supply'}")
    total = sum(numbers([group.attributes["value"]], cell.name())[0] for group in plain)
    return total * library.leakage, "leakage_power"


# CLOCK PIN ENERGY
def flop_state(cell, ties):
    flops = cell.find("ff")
    if len(flops) != 1 or len(flops[0].args) != 2:
        raise Missing(f"{cell.name()}: expected one ff group")
    state, inverse = flops[0].args
    next_state = flops[0].attributes.get("next_state")
    if not next_state:
        raise Missing(f"{cell.name()}: ff without next_state")
    settled = truth(next_state, ties, cell.name())
    values = dict(ties)
    for pin in cell.find("pin"):
        if pin.attributes.get("direction") == "output":
            function = pin.attributes.get("function")
            if not function:
                raise Missing(f"{cell.name()}: output {pin.name()} has no function")
            values[pin.name()] = truth(function, {state: settled, inverse: not settled}, cell.name())
    return values


def steady(cell, when, tied_state):
    outputs = outputs_of(cell)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)) | set(tied_state))
    found = False
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if not truth(when, values, cell.name()):
            continue
        found = True
        settled = flop_state(cell, {name: value for name, value in values.items() if name not in outputs})
        if any(settled[name] != values[name] for name in outputs):
            return False
    return found


def outputs_of(cell):
    return [pin.name() for pin in cell.find("pin") if pin.attributes.get("direction") == "output"]


def clock_energy(library, cell, slew, ties, notes):
    clock = [pin for pin in cell.find("pin") if pin.name() == FLOP_CLOCK]
    if not clock:
        raise Missing(f"{cell.name()}: no pin {FLOP_CLOCK}")
    tied_state = flop_state(cell, ties)
    inputs = {"slew": slew / library.time, "load": 0.0}
    tied, spread = {}, {}
    for power in clock[0].find("internal_power"):
        when = power.attributes.get("when", "1")
        supply = power.attributes.get("related_pg_pin", "-")
        where = f"{cell.name()} {FLOP_CLOCK} internal_power {supply} when {when}"
        energy = 0.0
        for edge in ("rise", "fall"):
            group = power.find(f"{edge}_power")
            if not group:
                raise Missing(f"{where}: no {edge}_power")
            energy += lookup(table(library, group[0], where), inputs, where, notes) * library.energy
        if truth(when, tied_state, where):
            tied.setdefault(supply, []).append(energy)
        if steady(cell, when, tied_state):
            spread.setdefault(supply, []).append(energy)
    for supply, energies in tied.items():
        if len(energies) != 1:
            raise Missing(f"{cell.name()}: {len(energies)} {FLOP_CLOCK} power groups on {supply} match the tied state")
    if "VDD" not in tied:
        raise Missing(f"{cell.name()}: no {FLOP_CLOCK} power group on VDD matches the tied state")
    return tied_state, {supply: energies[0] for supply, energies in tied.items()}, spread


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Delay, leakage and clock power of the spare-cell cluster.")
    parser.add_argument("--lib-dir", type=Path, default=ROOT / "build/kit/asap7/lib/NLDM")
    parser.add_argument("--rc", type=Path, default=ROOT / "build/kit/asap7/setRC.tcl")
    parser.add_argument("--slew-ps", type=float, default=30.0)
    parser.add_argument("--length-um", type=float, default=25.0)
    parser.add_argument("--core-flops", type=int, default=0)
    parser.add_argument("--noc-flops", type=int, default=0)
    parser.add_argument("--core-period-ns", type=float, required=True, help="the level's core clock period")
    parser.add_argument("--noc-period-ns", type=float, required=True, help="the level's NoC clock period")
    parser.add_argument("--flop-ties", default="D=0,SE=0,SI=0",
                        help="levels of the spare flop's data, scan-enable and scan inputs")
    parser.add_argument("--tsv", type=Path)
    args = parser.parse_args()
    try:
        lines, rows = report(args)
    except (Missing, OSError) as error:
        print(f"spare_cells: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write("section\tcell\tquantity\tvalue\tunit\n")
            for row in rows:
                file.write("\t".join(str(item) for item in row) + "\n")
    return 0


def report(args):
    if args.slew_ps <= 0 or args.length_um < 0 or args.core_flops < 0 or args.noc_flops < 0:
        raise Missing("slew must be positive, and length and flop counts not negative")
    ties = {}
    for item in args.flop_ties.split(","):
        name, _, level = item.partition("=")
        if level not in ("0", "1"):
            raise Missing(f"--flop-ties: cannot read '{item}'")
        ties[name.strip()] = level == "1"
    mix = [name for name, _ in MIX]
    files = library_files(args.lib_dir)
    slow_libraries, slow = load_corner(files, "SS", [name + SUFFIX for name in mix + list(REVIEW_DELAY_PS)])
    typical_libraries, typical = load_corner(files, "TT", [name + SUFFIX for name in mix])
    units = {(library.capacitance, library.time) for library in slow_libraries + typical_libraries}
    if len(units) != 1:
        raise Missing("the libraries differ in capacitance or time unit, so the RC settings are ambiguous")
    cap_unit = slow_libraries[0].capacitance
    lines, rows, notes = [], [], collections.Counter()

    # Wire and load
    layers = layer_capacitance(args.rc, LOCAL_LAYERS)
    per_um = sum(layers[layer] for layer in LOCAL_LAYERS) / len(LOCAL_LAYERS) * cap_unit
    wire = per_um * args.length_um
    load_library, load_cell = slow[LOAD_CELL + SUFFIX]
    pin = pin_capacitance(load_library, load_cell, LOAD_PIN)
    load = wire + pin
    slew = args.slew_ps * 1e-12
    corner_text = ", ".join(f"{corner} {libraries[0].nominal_voltage:.2f} V {libraries[0].nominal_temperature} C"
                            for corner, libraries in (("SS", slow_libraries), ("TT", typical_libraries)))
    lines += [
        "SPARE CELLS, ASAP7 LVT",
        f"libraries   {args.lib_dir} ({corner_text})",
        f"wire        {args.length_um:g} um x {per_um * 1e15:.5f} fF/um (mean of "
        + ", ".join(f"{layer} {layers[layer]:g}" for layer in LOCAL_LAYERS)
        + f" from {args.rc.name}, per um in the Liberty capacitance unit) = {wire * 1e15:.3f} fF",
        f"load pin    {LOAD_CELL} {LOAD_PIN} {pin * 1e15:.4f} fF (SS)",
        f"total load  {load * 1e15:.3f} fF, input slew {args.slew_ps:g} ps",
        "",
    ]
    rows += [("load", "", "wire_cap_per_um", f"{per_um * 1e15:.6f}", "fF/um"),
             ("load", "", "wire_cap", f"{wire * 1e15:.4f}", "fF"),
             ("load", LOAD_CELL, f"{LOAD_PIN}_cap_SS", f"{pin * 1e15:.5f}", "fF"),
             ("load", "", "total_load", f"{load * 1e15:.4f}", "fF"),
             ("load", "", "input_slew", f"{args.slew_ps:g}", "ps")]

    # Delay at SS
    lines += ["DELAY AT SS", f"{'cell':<10}{'count':>6}  {'worst arc':<34}{'delay ps':>9}{'slew ps':>9}{'max slew ps':>13}"]
    for name, count in MIX:
        if name in TIE_CELLS:
            continue
        library, cell = slow[name + SUFFIX]
        delay, out_slew, arc, transition = worst_arc(library, cell, slew, load, notes)
        lines.append(f"{name:<10}{count:>6}  {arc:<34}{delay * 1e12:>9.2f}{out_slew * 1e12:>9.2f}{transition * 1e12:>13.2f}")
        rows += [("delay_SS", name, "worst_delay", f"{delay * 1e12:.3f}", "ps"),
                 ("delay_SS", name, "worst_arc", arc, ""),
                 ("delay_SS", name, "slew_of_worst_arc", f"{out_slew * 1e12:.3f}", "ps"),
                 ("delay_SS", name, "max_output_slew", f"{transition * 1e12:.3f}", "ps")]
    lines.append("")

    # Cross-check
    lines += ["CROSS-CHECK AT SS",
              f"{'cell':<10}{'load fF':>8}{'delay ps':>10}  {'at ' + format(REVIEW_LOAD_FF, 'g') + ' fF':>10}"
              f"{'review ps':>12}  verdict"]
    for name, review in REVIEW_DELAY_PS.items():
        library, cell = slow[name + SUFFIX]
        delay, _, arc, _ = worst_arc(library, cell, slew, load, notes)
        same_load, _, _, _ = worst_arc(library, cell, slew, REVIEW_LOAD_FF * 1e-15, notes)
        if review is None:
            verdict, review_text = "no review figure", "-"
        else:
            gap = same_load * 1e12 - review
            verdict = (f"{'agrees' if abs(gap) <= AGREEMENT * review else 'differs'} at {REVIEW_LOAD_FF:g} fF "
                       f"({gap:+.1f} ps); at {load * 1e15:.2f} fF {delay * 1e12 - review:+.1f} ps")
            review_text = f"{review:.1f}"
        lines.append(f"{name:<10}{load * 1e15:>8.3f}{delay * 1e12:>10.2f}  {same_load * 1e12:>10.2f}"
                     f"{review_text:>12}  {verdict}   [{arc}]")
        rows += [("crosscheck_SS", name, "worst_delay", f"{delay * 1e12:.3f}", "ps"),
                 ("crosscheck_SS", name, f"worst_delay_at_{REVIEW_LOAD_FF:g}fF", f"{same_load * 1e12:.3f}", "ps")]
    lines.append("")

    # Leakage
    lines += ["LEAKAGE nW",
              f"{'cell':<10}{'count':>6}{'TT':>10}{'SS':>10}{'TT all':>10}{'SS all':>10}"]
    totals = {"TT": 0.0, "SS": 0.0}
    sources = set()
    for name, count in MIX:
        figures = {}
        for corner, cells in (("TT", typical), ("SS", slow)):
            library, cell = cells[name + SUFFIX]
            figures[corner], source = leakage(library, cell)
            sources.add(source)
            totals[corner] += count * figures[corner]
            rows.append((f"leakage_{corner}", name, "leakage", f"{figures[corner] * 1e9:.5f}", "nW"))
        lines.append(f"{name:<10}{count:>6}{figures['TT'] * 1e9:>10.4f}{figures['SS'] * 1e9:>10.4f}"
                     f"{count * figures['TT'] * 1e9:>10.4f}{count * figures['SS'] * 1e9:>10.4f}")
    cluster_count = sum(count for _, count in MIX)
    lines.append(f"{'cluster':<10}{cluster_count:>6}{'':>20}{totals['TT'] * 1e9:>10.4f}{totals['SS'] * 1e9:>10.4f}")
    if sources == {"leakage_power"}:
        lines.append("source: leakage_power groups without a when condition (state average); "
                     "the libraries carry no cell_leakage_power")
    else:
        lines.append("source: " + ", ".join(sorted(sources)))
    for corner in ("TT", "SS"):
        rows.append((f"leakage_{corner}", "cluster", "leakage", f"{totals[corner] * 1e9:.5f}", "nW"))
    lines.append("")

    # Clock pin of the flop at TT
    library, cell = typical[FLOP + SUFFIX]
    tied_state, energies, spread = clock_energy(library, cell, slew, ties, notes)
    clock_pin = pin_capacitance(library, cell, FLOP_CLOCK)
    voltage = library.nominal_voltage
    pin_energy = clock_pin * voltage ** 2
    state_text = " ".join(f"{name}={int(value)}" for name, value in tied_state.items())
    lines += [f"{FLOP} CLOCK PIN AT TT ({voltage:.2f} V, {args.slew_ps:g} ps)",
              f"tied state  {state_text} (settled after the first edge, so the output does not change)"]
    for supply in sorted(energies):
        energies_steady = spread.get(supply, [])
        range_text = (f", over all {len(energies_steady)} steady states "
                      f"{min(energies_steady) * 1e15:.4f}..{max(energies_steady) * 1e15:.4f} fJ") if energies_steady else ""
        lines.append(f"internal energy per cycle, rise + fall, {supply} groups: "
                     f"{energies[supply] * 1e15:.4f} fJ{range_text}")
        rows.append(("clock_TT", FLOP, f"clk_internal_energy_{supply}", f"{energies[supply] * 1e15:.5f}", "fJ"))
    # Take the VDD groups alone. Over a cycle the VSS groups book the same charge on its way
    # out of the cell, so adding them, as some power tools do, counts the energy twice.
    internal = energies["VDD"]
    per_cycle = internal + pin_energy
    lines += [f"energy unit {library.energy * 1e15:g} fJ (capacitive_load_unit x voltage_unit^2); "
              "VDD and VSS groups measure the same charge, the VDD figure is used",
              f"pin         {FLOP_CLOCK} {clock_pin * 1e15:.4f} fF, C*V^2 = {pin_energy * 1e15:.4f} fJ",
              f"per cycle   {internal * 1e15:.4f} fJ (VDD groups) + {pin_energy * 1e15:.4f} fJ = {per_cycle * 1e15:.4f} fJ",
              f"{'clock':<10}{'period ns':>10}{'MHz':>9}{'uW/flop':>10}{'flops':>7}{'total uW':>10}"]
    rows += [("clock_TT", FLOP, "clk_pin_cap", f"{clock_pin * 1e15:.5f}", "fF"),
             ("clock_TT", FLOP, "clk_pin_cv2", f"{pin_energy * 1e15:.5f}", "fJ"),
             ("clock_TT", FLOP, "energy_per_cycle", f"{per_cycle * 1e15:.5f}", "fJ")]
    for clock, period, option in CLOCKS:
        period_ns = getattr(args, period)
        flops = getattr(args, option)
        power = per_cycle / (period_ns * 1e-9)
        lines.append(f"{clock:<10}{period_ns:>10.3f}{1e3 / period_ns:>9.1f}{power * 1e6:>10.4f}{flops:>7}"
                     f"{flops * power * 1e6:>10.4f}")
        rows += [("clock_TT", clock, "power_per_flop", f"{power * 1e6:.5f}", "uW"),
                 ("clock_TT", clock, "flops", flops, ""),
                 ("clock_TT", clock, "power_total", f"{flops * power * 1e6:.5f}", "uW")]
    all_power = sum(getattr(args, option) * per_cycle / (getattr(args, period) * 1e-9) for _, period, option in CLOCKS)
    lines.append(f"{'all':<10}{'':>36}{all_power * 1e6:>10.4f}")
    rows.append(("clock_TT", "all", "power_total", f"{all_power * 1e6:.5f}", "uW"))
    lines.append("")

    # Notes
    lines.append("NOTES")
    for (subject, role, value, low, high), count in sorted(notes.items()):
        lines.append(f"{subject}: {role} {value:.4g} outside {low:g}..{high:g} in {count} tables, "
                     "extrapolated linearly")
    if not notes:
        lines.append("every table lookup stayed inside its index range, no extrapolation")
    return lines, rows


if __name__ == "__main__":
    sys.exit(main())
