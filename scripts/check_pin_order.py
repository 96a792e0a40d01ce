#!/usr/bin/env python3
import argparse
import sys

from check_pin_compat import TOLERANCE, Fault, read_lef

EDGES = ("west", "south", "east", "north")
SUPPLY = ("POWER", "GROUND")


def near(a, b):
    return round(abs(a - b), 6) <= TOLERANCE


def edge_of(shapes, width, height):
    """The die edge that the pin's shapes touch, or where they lie if that is not one edge."""
    touched = set()
    for _, (x0, y0, x1, y1) in shapes:
        sides = {edge for edge, hit in (("west", near(x0, 0)), ("south", near(y0, 0)),
                                        ("east", near(x1, width)), ("north", near(y1, height))) if hit}
        touched |= sides or {"inside"}
    return "/".join(sorted(touched)) or "no shape"


def signal_pins(macro):
    """{name: (direction, layers, edge, position along the edge)} of the pins that carry no supply."""
    width, height = macro["size"]
    pins = {}
    for name, (attributes, _, shapes) in macro["pins"].items():
        if attributes.get("USE") in SUPPLY:
            continue
        edge = edge_of(shapes, width, height)
        axis = 1 if edge in ("west", "east") else 0
        centres = [(box[axis] + box[axis + 2]) / 2 for _, box in shapes]
        position = sum(centres) / len(centres) if centres else 0.0
        layers = ", ".join(sorted({layer for layer, _ in shapes})) or "none"
        pins[name] = (attributes.get("DIRECTION", "none"), layers, edge, position)
    return pins


def supply_names(macro):
    return sorted(name for name, (attributes, _, _) in macro["pins"].items() if attributes.get("USE") in SUPPLY)


def compare(macro, reference):
    findings = []
    ours, theirs = signal_pins(macro), signal_pins(reference)

    # PINS
    for name in sorted(set(ours) - set(theirs)):
        findings.append(f"FAIL pin {name}: not in the reference")
    for name in sorted(set(theirs) - set(ours)):
        findings.append(f"FAIL pin {name}: in the reference, missing")
    common = sorted(set(ours) & set(theirs))
    for name in common:
        for index, label in ((0, "direction"), (1, "layer")):
            if ours[name][index] != theirs[name][index]:
                findings.append(f"FAIL pin {name}: {label} {ours[name][index]}, reference {theirs[name][index]}")
        if ours[name][2] != theirs[name][2]:
            findings.append(f"FAIL pin {name}: on the {ours[name][2]} edge, reference {theirs[name][2]}")
        elif ours[name][2] not in EDGES:
            findings.append(f"FAIL pin {name}: on no single die edge ({ours[name][2]})")
    if supply_names(macro) != supply_names(reference):
        findings.append(f"FAIL supply pins: {', '.join(supply_names(macro)) or 'none'}, "
                        f"reference {', '.join(supply_names(reference)) or 'none'}")

    # ORDER
    # Pins that changed edge are reported above, so each edge compares the pins that stay on it.
    counts = {}
    for edge in EDGES:
        names = [name for name in common if ours[name][2] == theirs[name][2] == edge]
        counts[edge] = len(names)
        order = sorted(names, key=lambda name: ours[name][3])
        wanted = sorted(names, key=lambda name: theirs[name][3])
        axis = "y" if edge in ("west", "east") else "x"
        shared = [f"{a} and {b}" for a, b in zip(order, order[1:]) if near(ours[a][3], ours[b][3])]
        if shared:
            findings.append(f"FAIL order {edge}: {len(shared)} pairs of pins at the same {axis}, first {shared[0]}")
        misplaced = [place for place, (name, other) in enumerate(zip(order, wanted)) if name != other]
        if misplaced:
            first = misplaced[0]
            findings.append(f"FAIL order {edge}: {len(misplaced)} of {len(names)} pins out of the reference's order "
                            f"by {axis}, first at place {first + 1}: {order[first]} where the reference has {wanted[first]}")
    return findings, counts


def main():
    parser = argparse.ArgumentParser(description="Compare the signal pins of an abstract with a reference: names, "
                                                 "directions, layers, edges and order along each edge.")
    parser.add_argument("--reference", required=True, help="the abstract of the release whose pin order is kept")
    parser.add_argument("lef")
    args = parser.parse_args()

    counts = {}
    try:
        reference = read_lef(args.reference)
    except (OSError, UnicodeDecodeError, Fault) as error:
        findings = [f"FAIL reference: cannot read {args.reference}: {error}"]
    else:
        try:
            macro = read_lef(args.lef)
            findings, counts = compare(macro, reference)
        except (OSError, UnicodeDecodeError, Fault) as error:
            findings = [f"FAIL lef: cannot read {args.lef}: {error}"]
        else:
            print(f"macro {macro['name']} {macro['size'][0]:.3f} by {macro['size'][1]:.3f}, "
                  f"reference {reference['name']} {reference['size'][0]:.3f} by {reference['size'][1]:.3f}")
            print(f"supply pins {', '.join(supply_names(reference)) or 'none'} left out of the positions and order: "
                  f"their straps follow the level's own grid")

    for finding in findings:
        print(finding)
    if findings:
        print(f"pin_order: FAIL, {len(findings)} finding{'' if len(findings) == 1 else 's'}")
        return 1
    edges = ", ".join(f"{edge} {count}" for edge, count in counts.items() if count)
    print(f"pin_order: PASS, {sum(counts.values())} signal pins on the edges and in the order of {args.reference} "
          f"({edges}), with their directions and layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
