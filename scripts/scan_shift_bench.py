#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

from cell_counts import Unreadable, read

# Tap, fill and decap cells have no Liberty entry and no pins.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
PIN = re.compile(r"^\s+pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
ATTRIBUTE = r"^\s*{}\s*:\s*\"?([^\";]*)\"?\s*;"


class Unsupported(Exception):
    pass


# LIBERTY EXPRESSIONS
def tokens(text):
    for token in re.findall(r"\w+|[!'*&+|^()]|\S", text):
        yield token


class Expression:
    """Liberty Boolean function to a Verilog expression, with ! and ' above ^ above * above +."""

    def __init__(self, text):
        self.text = text
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def verilog(self):
        result = self.sum()
        if self.peek() is not None:
            raise Unsupported(f"cannot read function '{self.text}'")
        return result

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.unary()
        elif token == "(":
            result = self.sum()
            if self.take() != ")":
                raise Unsupported(f"unbalanced parentheses in '{self.text}'")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            result = token
        else:
            raise Unsupported(f"cannot read function '{self.text}'")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text):
    return Expression(text).verilog()


# LIBERTY CELLS
def attribute(name, text):
    match = re.search(ATTRIBUTE.format(name), text, flags=re.M)
    return match.group(1).strip() if match else None


def group(kind, text):
    match = re.search(r"^\s*" + kind + r"\s*\(([^)]*)\)\s*\{", text, flags=re.M)
    if not match:
        return None, None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return [name.strip(' "') for name in match.group(1).split(",")], text[match.end():position]
    raise Unsupported(f"unterminated {kind} group")


def statetable_latch(text, inputs):
    """The enable and data of a level-sensitive statetable with one output and no state input."""
    names, body = group("statetable", text)
    columns = names[0].split()
    table = re.search(r"table\s*:\s*\"(.*?)\"", body.replace("\\\n", " "), flags=re.S)
    if not table or len(names) != 2:
        raise Unsupported("statetable without a table or with more than one output")
    enable, data = [], []
    for row in table.group(1).split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(columns) or fields[1] != ["-"]:
            raise Unsupported(f"statetable row '{row.strip()}'")
        terms = []
        for column, value in zip(columns, fields[0]):
            if column not in inputs or value not in ("L", "H", "-"):
                raise Unsupported(f"statetable row '{row.strip()}'")
            if value != "-":
                terms.append(column if value == "H" else "~" + column)
        condition = "(" + " & ".join(terms) + ")" if terms else "1'b1"
        if fields[2] == ["H"]:
            enable.append(condition)
            data.append(condition)
        elif fields[2] == ["L"]:
            enable.append(condition)
        elif fields[2] != ["N"]:
            raise Unsupported(f"statetable row '{row.strip()}'")
    return names[1], " | ".join(enable) or "1'b0", " | ".join(data) or "1'b0"


def model(name, text):
    pins = {}
    matches = list(PIN.finditer(text))
    for number, match in enumerate(matches):
        end = matches[number + 1].start() if number + 1 < len(matches) else len(text)
        section = text[match.end():end]
        pins[match.group(1)] = (attribute("direction", section),
                                attribute("function", section) or attribute("state_function", section))
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    state, body = group("ff", text)
    if state:
        clocked_on = attribute("clocked_on", body)
        next_state = attribute("next_state", body)
        clear = attribute("clear", body)
        preset = attribute("preset", body)
        lines += [f"  reg {state[0]};", f"  wire clock = {verilog(clocked_on)};"]
        events = ["posedge clock"]
        if clear:
            lines.append(f"  wire clear = {verilog(clear)};")
            events.append("posedge clear")
        if preset:
            lines.append(f"  wire preset = {verilog(preset)};")
            events.append("posedge preset")
        lines.append(f"  always @({' or '.join(events)})")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(attribute("clear_preset_var1", body))
            if both is None:
                raise Unsupported(f"{name}: clear and preset together leave the state unknown")
            lines.append(f"    if (clear && preset) {state[0]} <= {both};")
            lines.append(f"    else if (clear) {state[0]} <= 1'b0;")
        elif clear:
            lines.append(f"    if (clear) {state[0]} <= 1'b0;")
        if preset:
            lines.append(f"    {'else if' if clear else 'if'} (preset) {state[0]} <= 1'b1;")
        lines.append(f"    {'else ' if clear or preset else ''}{state[0]} <= {verilog(next_state)};")
    elif group("latch", text)[0]:
        state, body = group("latch", text)
        lines += [f"  reg {state[0]};",
                  f"  always_latch if ({verilog(attribute('enable', body))}) "
                  f"{state[0]} = {verilog(attribute('data_in', body))};"]
        if attribute("clear", body) or attribute("preset", body):
            raise Unsupported(f"{name}: latch with clear or preset")
    elif group("statetable", text)[0]:
        node, enable, data = statetable_latch(text, inputs)
        lines += [f"  reg {node};", f"  always_latch if ({enable}) {node} = {data};"]

    functions = " ".join(function or "" for _, function in pins.values())
    if state and len(state) > 1 and re.search(rf"\b{state[1]}\b", functions):
        lines.insert(2, f"  wire {state[1]} = ~{state[0]};")
    for pin in outputs:
        function = pins[pin][1]
        if not function:
            raise Unsupported(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def liberty_models(paths, wanted):
    models = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = list(CELL.finditer(text))
        for number, match in enumerate(starts):
            name = match.group(1)
            if name in wanted and name not in models:
                end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
                models[name] = model(name, text[match.end():end])
    return models


# CHAINS
def chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise Unreadable(f"{path}: no chain table")
    table = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Unreadable(f"{path}: unparsed line '{line}'")
        table.append((int(fields[0]), fields[1], int(fields[2])))
    if [chain for chain, _, _ in table] != list(range(len(table))) or not table:
        raise Unreadable(f"{path}: chains are not numbered 0 upwards")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="scan_chains.txt of the stitching step; without it, the cell models alone")
    parser.add_argument("--out", required=True, help="folder for the cell models and the chain table")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    try:
        cells = read(arguments.netlist)
        table = chains(arguments.chains) if arguments.chains else []
    except Unreadable as error:
        sys.exit(f"scan_shift_bench: {error}")
    wanted = {cell for cell in cells.counts if not MACRO.match(cell)}

    try:
        models = liberty_models(arguments.liberty, wanted)
    except (Unsupported, OSError) as error:
        sys.exit(f"scan_shift_bench: {error}")
    for cell in sorted(wanted - set(models)):
        if not PHYSICAL.match(cell):
            sys.exit(f"scan_shift_bench: no Liberty model of {cell}")
        models[cell] = f"module {cell} ();\nendmodule"

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.sv").write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models[cell] for cell in sorted(models)) + "\n")
    if arguments.chains:
        with open(out / "chains.txt", "w") as file:
            for chain, clock, length in table:
                file.write(f"{chain} {length} {clock}\n")
    print(f"{len(models)} cell models and {len(table)} chains written to {out}")


if __name__ == "__main__":
    main()
