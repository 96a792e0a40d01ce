#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE = 0.0005
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
PROPERTIES = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"}
PIN_ATTRIBUTES = {"DIRECTION", "USE", "SHAPE"}


class Fault(Exception):
    pass


def read_lef(path):
    """The one macro as its size, properties, pins {name: (attributes, ports, shapes)} and OBS shapes."""
    macro = {"name": None, "size": None, "properties": {}, "pins": {}, "obs": []}
    state, pin, layer = "outside", None, None

    def numbers(values, number, line):
        if not all(NUMBER.match(value) for value in values):
            raise Fault(f"line {number} holds no coordinates: {line}")
        return tuple(float(value) for value in values)

    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword, ended = words[0], line.endswith(";")
        # Lines outside the macro are skipped: LEF coordinates are microns whatever the UNITS say.
        if state == "outside":
            if keyword == "MACRO" and (macro["name"] or len(words) != 2):
                raise Fault(f"line {number} starts a second macro or names none: {line}")
            if keyword == "MACRO":
                macro["name"], state = words[1], "macro"
        elif state == "macro" and keyword == "SIZE" and ended and len(words) == 4 and words[2] == "BY":
            macro["size"] = numbers([words[1], words[3]], number, line)
        elif state == "macro" and keyword in PROPERTIES and ended:
            macro["properties"][keyword] = " ".join(words[1:])
        elif state == "macro" and keyword == "PIN" and len(words) == 2 and words[1] not in macro["pins"]:
            pin, state = words[1], "pin"
            macro["pins"][pin] = ({}, 0, [])
        elif state == "macro" and keyword == "OBS" and len(words) == 1:
            state, layer = "obs", None
        elif state == "macro" and words == ["END", macro["name"]]:
            state = "outside"
        elif state == "pin" and keyword in PIN_ATTRIBUTES and ended and len(words) == 2:
            macro["pins"][pin][0][keyword] = words[1]
        elif state == "pin" and words == ["PORT"]:
            attributes, ports, shapes = macro["pins"][pin]
            macro["pins"][pin] = (attributes, ports + 1, shapes)
            state, layer = "port", None
        elif state == "pin" and words == ["END", pin]:
            state = "macro"
        elif state in ("port", "obs") and keyword == "LAYER" and ended and len(words) == 2:
            layer = words[1]
        elif state in ("port", "obs") and keyword == "RECT" and ended and len(words) == 5 and layer:
            shapes = macro["pins"][pin][2] if state == "port" else macro["obs"]
            shapes.append((layer, numbers(words[1:], number, line)))
        elif state in ("port", "obs") and words == ["END"]:
            state = "pin" if state == "port" else "macro"
        else:
            raise Fault(f"line {number} is not read: {line}")
    if state != "outside":
        raise Fault(f"the file ends inside {state.upper()}, before END {macro['name']}")
    if not macro["name"] or not macro["size"] or not macro["pins"]:
        raise Fault(f"no macro with a SIZE and pins (macro {macro['name'] or 'none'}, {len(macro['pins'])} pins)")
    return macro


def text(box):
    return " ".join(f"{value:.3f}" if value == round(value, 3) else str(value) for value in box)


def close(first, second):
    return all(round(abs(a - b), 6) <= TOLERANCE for a, b in zip(first, second))


def compare_shapes(item, shapes, reference):
    """Each shape matched to one reference shape on its layer; the unmatched on either side are findings."""
    unmatched = list(reference)
    findings = []
    for layer, box in shapes:
        match = next((i for i, (other, base) in enumerate(unmatched) if other == layer and close(box, base)), None)
        if match is None:
            findings.append(f"FAIL {item}: {layer} rect {text(box)} not in the reference")
        else:
            unmatched.pop(match)
    findings += [f"FAIL {item}: {layer} rect {text(box)} of the reference missing" for layer, box in unmatched]
    return findings


def compare(macro, reference):
    findings = []

    # MACRO
    if macro["name"] != reference["name"]:
        findings.append(f"FAIL macro: {macro['name']}, reference {reference['name']}")
    if not close(macro["size"], reference["size"]):
        findings.append("FAIL size: {:.3f} by {:.3f}, reference {:.3f} by {:.3f}".format(*macro["size"], *reference["size"]))
    for keyword in sorted(set(macro["properties"]) | set(reference["properties"])):
        ours, theirs = macro["properties"].get(keyword), reference["properties"].get(keyword)
        if ours != theirs:
            findings.append(f"FAIL macro {keyword}: {ours or 'none'}, reference {theirs or 'none'}")

    # PINS
    for name in sorted(set(macro["pins"]) - set(reference["pins"])):
        findings.append(f"FAIL pin {name}: not in the reference")
    for name in sorted(set(reference["pins"]) - set(macro["pins"])):
        findings.append(f"FAIL pin {name}: in the reference, missing")
    for name in sorted(set(macro["pins"]) & set(reference["pins"])):
        (attributes, ports, shapes), (base_attributes, base_ports, base_shapes) = macro["pins"][name], reference["pins"][name]
        for keyword in sorted(set(attributes) | set(base_attributes)):
            if attributes.get(keyword) != base_attributes.get(keyword):
                findings.append(f"FAIL pin {name}: {keyword} {attributes.get(keyword, 'none')}, "
                                f"reference {base_attributes.get(keyword, 'none')}")
        if ports != base_ports:
            findings.append(f"FAIL pin {name}: {ports} ports, reference {base_ports}")
        findings += compare_shapes(f"pin {name}", shapes, base_shapes)

    # OBSTRUCTIONS AND KEEP-OUT
    findings += compare_shapes("OBS", macro["obs"], reference["obs"])
    return findings


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract's pins, size and obstructions with a reference.")
    parser.add_argument("--reference", required=True, help="the abstract of the release to stay compatible with")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
    except (OSError, UnicodeDecodeError, Fault) as error:
        findings = [f"FAIL reference: cannot read {args.reference}: {error}"]
    else:
        try:
            macro = read_lef(args.lef)
            findings = compare(macro, reference)
        except (OSError, UnicodeDecodeError, Fault) as error:
            findings = [f"FAIL lef: cannot read {args.lef}: {error}"]

    for finding in findings:
        print(finding)
    if findings:
        print(f"pin_compat: FAIL, {len(findings)} finding{'' if len(findings) == 1 else 's'}")
        return 1
    shapes = len(macro["obs"]) + sum(len(shapes) for _, _, shapes in macro["pins"].values())
    print(f"pin_compat: PASS, {len(macro['pins'])} pins, {shapes} shapes equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
