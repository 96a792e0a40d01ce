#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import struct
import sys
import zlib
from pathlib import Path

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
IDENTIFIER = frozenset(b"ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789_$")
KINDS = {".lef": "lef", ".lib": "lib", ".v": "v", ".sdc": "sdc", ".spef": "spef", ".gds": "gds"}
COMMENTS = {"lef": (b"#",), "sdc": (b"#",), "v": (b"//", b"/*"), "lib": (b"/*",)}
HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME, SNAME = 0x00, 0x01, 0x04, 0x05, 0x06, 0x12  # GDS record types


class Refused(Exception):
    pass


# FILES
def kind_of(path):
    suffixes = Path(path).suffixes
    if suffixes and suffixes[-1] == ".gz":
        suffixes = suffixes[:-1]
    kind = KINDS.get(suffixes[-1] if suffixes else "")
    if kind is None:
        raise Refused(f"{path}: the kind of view is not known from its name")
    return kind


def read_view(path):
    data = Path(path).read_bytes()
    return gzip.decompress(data) if str(path).endswith(".gz") else data


def write_view(path, chunks):
    temporary = f"{path}.partial"
    try:
        with open(temporary, "wb") as raw:
            if str(path).endswith(".gz"):
                # An empty name and a zero time keep the gzip header the same from run to run.
                with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=9, mtime=0) as stream:
                    for chunk in chunks:
                        stream.write(chunk)
            else:
                for chunk in chunks:
                    raw.write(chunk)
        os.replace(temporary, path)
    finally:
        if os.path.exists(temporary):
            os.remove(temporary)


# NAMES IN TEXT
def whole_words(data, name):
    """Offsets at which the name stands as a whole identifier."""
    word, found, start = name.encode(), [], 0
    while (start := data.find(word, start)) >= 0:
        end = start + len(word)
        if (start == 0 or data[start - 1] not in IDENTIFIER) and (end == len(data) or data[end] not in IDENTIFIER):
            found.append(start)
        start = end
    return found


def line_of(data, offset):
    return data.count(b"\n", 0, offset) + 1


def substitute(pattern, data, new, what="", expected=None):
    """Puts new in place of group 1 of every match, and counts the matches against expected."""
    matches = list(re.finditer(pattern, data, re.M))
    if expected is not None and len(matches) != expected:
        raise Refused(f"{len(matches)} {what}, expected {expected}")
    pieces, last = [], 0
    for match in matches:
        pieces += [data[last:match.start(1)], new.encode()]
        last = match.end(1)
    return b"".join(pieces) + data[last:], len(matches)


# TEXT VIEWS
def macro_block(data, name):
    """The MACRO line and its END, the last END of that name before the next macro, since a pin may share the name."""
    quoted = re.escape(name.encode())
    macros = list(re.finditer(rb"^[ \t]*MACRO[ \t]+(" + quoted + rb")[ \t]*$", data, re.M))
    if len(macros) != 1:
        raise Refused(f"{len(macros)} MACRO {name} lines, expected 1")
    following = re.compile(rb"^[ \t]*(?:MACRO[ \t]|END[ \t]+LIBRARY\b)", re.M).search(data, macros[0].end())
    ends = list(re.compile(rb"^[ \t]*END[ \t]+(" + quoted + rb")[ \t]*$", re.M).finditer(
        data, macros[0].end(), following.start() if following else len(data)))
    if not ends:
        raise Refused(f"MACRO {name} has no END {name}")
    return macros[0], ends[-1]


def rename_lef(data, old, new):
    macro, end = macro_block(data, old)

    # Only the block's own macro changes, so kit macros in the same file keep their names.
    name = re.escape(old.encode())
    inside, foreign = substitute(rb"^[ \t]*FOREIGN[ \t]+(" + name + rb")(?=[ \t;])", data[macro.end(1):end.start(1)], new)
    data = data[:macro.start(1)] + new.encode() + inside + new.encode() + data[end.end(1):]
    return data, f"MACRO, {foreign} FOREIGN and END"


def carries(library, cell):
    """Whether the library's name is the cell's or starts with it."""
    return library == cell or library.startswith(f"{cell}_")


def rename_lib(data, old, new):
    name = re.escape(old.encode())
    data, _ = substitute(rb'^[ \t]*cell[ \t]*\([ \t]*"?(' + name + rb')"?[ \t]*\)', data, new, f"cell groups named {old}", 1)

    # The library takes the new prefix too, because a timer that holds release 2.2's models
    # beside these would otherwise see two libraries of one name.
    libraries = list(re.finditer(rb'^[ \t]*library[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)', data, re.M))
    if len(libraries) != 1:
        raise Refused(f"{len(libraries)} library groups, expected 1")
    library = libraries[0].group(1).decode()
    if carries(library, new) or not carries(library, old):
        return data, f"cell, library {library} kept"
    renamed = new + library[len(old):]
    data = data[:libraries[0].start(1)] + renamed.encode() + data[libraries[0].end(1):]
    return data, f"cell and library {library} to {renamed}"


def rename_verilog(data, old, new):
    name = re.escape(old.encode())
    data, _ = substitute(rb"^[ \t]*module[ \t]+(" + name + rb")(?=[\s(;#])", data, new, f"module {old} declarations", 1)
    data, labels = substitute(rb"^[ \t]*endmodule[ \t]*:[ \t]*(" + name + rb")(?![\w$])", data, new)
    instance = re.search(rb"^[ \t]*" + name + rb"[ \t]+(?:#|\\|[A-Za-z_])", data, re.M)
    if instance:
        raise Refused(f"{old} is instantiated on line {line_of(data, instance.start())}, so the netlist is not flat")
    return data, "module" + (" and endmodule label" if labels else "")


def rename_sdc(data, old, new):
    designs = re.findall(rb'^[ \t]*current_design[ \t]+[{"]?([^\s}"]+)', data, re.M)
    others = sorted({design.decode() for design in designs} - {old})
    if others:
        raise Refused(f"current_design names {' '.join(others)}, not {old}")
    data, count = substitute(rb'^[ \t]*current_design[ \t]+[{"]?(' + re.escape(old.encode()) + rb')(?=[\s}"]|\Z)', data, new)
    return data, f"{count} current_design" if count else "copied, no line names the design"


def rename_spef(data, old, new):
    designs = list(re.finditer(rb'^\*DESIGN[ \t]+"?([^"\s]*)"?', data, re.M))
    if len(designs) != 1 or designs[0].group(1) != old.encode():
        named = " ".join(match.group(1).decode() for match in designs) or "none"
        raise Refused(f"*DESIGN names {named}, expected {old} once")
    return data[:designs[0].start(1)] + new.encode() + data[designs[0].end(1):], "*DESIGN"


def is_comment(line, leaders):
    line = line.strip()
    if line.startswith(b"/*"):
        return line.endswith(b"*/") and b"*/" not in line[2:-2]
    return line.startswith(leaders)


def with_note(data, kind, note):
    """The note's line, the rest of the input, and where the note went."""
    if note is None:
        return b"", data, ""
    text = note.encode()
    leaders = COMMENTS.get(kind)
    if leaders is None:
        raise Refused(f"a {kind} view takes no note")
    if b"\n" in text or not is_comment(text, leaders):
        raise Refused(f"the note must be one comment line of the {kind} view")
    first, _, rest = data.partition(b"\n")
    if is_comment(first.rstrip(b"\r"), leaders):
        return text + b"\n", rest, ", note in place of line 1"
    return text + b"\n", data, ", note above line 1"


TEXT_RENAMERS = {"lef": rename_lef, "lib": rename_lib, "v": rename_verilog, "sdc": rename_sdc, "spef": rename_spef}


def rename_text(data, kind, old, new, note):
    head, body, placement = with_note(data, kind, note)
    if new == old:
        if not whole_words(body, old):
            raise Refused(f"{old} does not stand in the input")
        return [head, body], "name kept" + placement
    taken = whole_words(body, new)
    if taken:
        raise Refused(f"{new} already stands in the input, line {line_of(data, len(data) - len(body) + taken[0])}")
    body, done = TEXT_RENAMERS[kind](body, old, new)
    return [head, body], done + placement


# GDS
def gds_index(data, wanted):
    """Offset, length and type of each record of the wanted types, from a walk over every record."""
    found, offset, size = [], 0, len(data)
    if size < 4 or data[2] != HEADER:
        raise Refused("the file does not start with a GDS HEADER record")
    while offset < size:
        if offset + 4 > size:
            raise Refused(f"a record is cut short at byte {offset}")
        length, kind = data[offset] << 8 | data[offset + 1], data[offset + 2]
        if length < 4 or length % 2 or offset + length > size:
            raise Refused(f"a record of {length} bytes at byte {offset} does not fit")
        if kind in wanted:
            found.append((offset, length, kind))
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise Refused("the GDS has no ENDLIB record")
    if data[offset:].strip(b"\0"):
        raise Refused(f"bytes other than padding follow ENDLIB at byte {offset}")
    return found


def gds_string(data, offset, length):
    return data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")


def gds_names(data, records):
    """Structure names in order and the set of names that references give."""
    structures = [gds_string(data, offset, length) for offset, length, kind in records if kind == STRNAME]
    referenced = {gds_string(data, offset, length) for offset, length, kind in records if kind == SNAME}
    return structures, referenced


def rename_gds(data, old, new, note):
    if note is not None:
        raise Refused("a gds view takes no note")
    records = gds_index(data, {BGNLIB, BGNSTR, STRNAME, SNAME})
    structures, referenced = gds_names(data, records)
    if structures.count(old) != 1:
        raise Refused(f"{structures.count(old)} structures named {old}, expected 1")
    if new != old and (new in structures or new in referenced):
        raise Refused(f"a structure or reference already names {new}")

    # Time stamps are zeroed, not set to a date, so that one layout gives one file.
    pieces, last, references = [], 0, 0
    for offset, length, kind in records:
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise Refused(f"a BGNLIB or BGNSTR record of {length} bytes at byte {offset}")
            replacement = data[offset:offset + 4] + bytes(24)
        elif new != old and gds_string(data, offset, length) == old:
            payload = new.encode() + b"\0" * (len(new) % 2)
            replacement = struct.pack(">HBB", 4 + len(payload), kind, data[offset + 3]) + payload
            references += kind == SNAME
        else:
            continue
        pieces += [data[last:offset], replacement]
        last = offset + length
    pieces.append(data[last:])
    tops = sorted(new if name == old else name for name in set(structures) - referenced)
    return pieces, f"structure and {references} references, time stamps zeroed, top {' '.join(tops)}"


def main():
    parser = argparse.ArgumentParser(description="Rename the block's cell in one view file, LEF, Liberty, Verilog, "
                                                 "SDC, SPEF or GDS, by kind from its name.")
    parser.add_argument("--from", dest="old", required=True, help="the cell's name in the input")
    parser.add_argument("--to", dest="new", help="the cell's name in the output")
    parser.add_argument("--keep-name", action="store_true", help="write the view under its own name, with the "
                                                                   "note, compression and zeroed GDS time stamps")
    parser.add_argument("--note", help="comment line that takes the place of a comment on the first line, "
                                       "or goes above the first line when that is no comment")
    parser.add_argument("input")
    parser.add_argument("output", help="written gzip-compressed when its name ends in .gz")
    args = parser.parse_args()

    try:
        if args.keep_name:
            if args.new is not None:
                raise Refused("--keep-name takes no --to")
            args.new = args.old
        if not (NAME.match(args.old) and args.new and NAME.match(args.new)) or (args.old == args.new) != args.keep_name:
            raise Refused("the names must be two different plain identifiers, or one with --keep-name")
        kind = kind_of(args.input)
        if kind_of(args.output) != kind:
            raise Refused(f"{args.output} is not a {kind} view")
        if Path(args.output).resolve() == Path(args.input).resolve():
            raise Refused("the output would overwrite the input")
        data = read_view(args.input)
        if kind == "gds":
            pieces, done = rename_gds(data, args.old, args.new, args.note)
        else:
            pieces, done = rename_text(data, kind, args.old, args.new, args.note)
        write_view(args.output, pieces)
    except (Refused, OSError, EOFError, zlib.error) as error:
        print(f"rename_cell: FAIL {args.input}: {error}", file=sys.stderr)
        return 1
    print(f"rename_cell: {args.input} to {args.output}, {args.old} to {args.new}: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
