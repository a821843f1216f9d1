#!/usr/bin/env python3
"""Hold the outline and every pin of the hand-off abstract to the committed footprint."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from footprint import FootprintError, microns, pin_edge, read_footprint, to_units  # noqa: E402

SHOWN = 20                     # faults listed before the rest are counted


# LEF

def read_lef(path, units):
    """Outline and port -> {direction, use, shapes [(layer, box)]} of the one macro, in database units."""
    size = None
    pins = {}
    pin = None
    layer = None
    macros = 0
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "ORIGIN" and pin is None:
            if any(to_units(value, units, where) for value in words[1:3]):
                raise FootprintError(f"{where}: origin {words[1]} {words[2]} is not at the die corner")
        elif words[0] == "SIZE" and pin is None and len(words) >= 4 and words[2] == "BY":
            size = (0, 0, to_units(words[1], units, where), to_units(words[3], units, where))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": "input", "use": "SIGNAL", "shapes": []})
            layer = None
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] != "PORT":
            pin = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise FootprintError(f"{where}: unparsed shape: {line.strip()}")
            pin["shapes"].append((layer, tuple(to_units(value, units, where) for value in values)))
        elif words[0] in ("POLYGON", "VIA"):
            raise FootprintError(f"{where}: {words[0]} pin shapes are not compared")
    if macros != 1 or size is None:
        raise FootprintError(f"{path}: expected one macro with a size, found {macros}")
    if not pins:
        raise FootprintError(f"{path}: no pins")
    return size, pins


# CHECK

def describe(pin, units):
    shapes = ", ".join(f"{layer} ({microns(box[0], units)}, {microns(box[1], units)})-"
                       f"({microns(box[2], units)}, {microns(box[3], units)})" for layer, box in pin["shapes"][:2])
    if len(pin["shapes"]) > 2:
        shapes += f" and {len(pin['shapes']) - 2} more shapes"
    edge = "no edge" if pin["edge"] == "none" else f"the {pin['edge']} edge"
    return f"{pin['direction']} on {edge}, {shapes}"


def compare(footprint_pins, lef_size, lef_pins, units):
    faults = []
    for name in sorted(set(footprint_pins) - set(lef_pins)):
        faults.append(f"missing: {name} is in the footprint and not in the abstract")
    for name in sorted(set(lef_pins) - set(footprint_pins)):
        faults.append(f"extra: {name} is in the abstract and not in the footprint")
    for name in sorted(set(footprint_pins) & set(lef_pins)):
        held = footprint_pins[name]
        built = lef_pins[name]
        built["edge"] = pin_edge(lef_size, built["shapes"], built["use"])
        held["shapes"].sort()
        built["shapes"].sort()
        changed = [field for field in ("direction", "edge") if held[field] != built[field]]
        if len(held["shapes"]) != len(built["shapes"]):
            changed.append("shape count")
        elif [layer for layer, _ in held["shapes"]] != [layer for layer, _ in built["shapes"]]:
            changed.append("layer")
        elif held["shapes"] != built["shapes"]:
            changed.append("position")
        if changed:
            faults.append(f"changed {' and '.join(changed)}: {name} is {describe(held, units)} in the footprint, "
                          f"{describe(built, units)} in the abstract")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_file", help="hand-off abstract")
    parser.add_argument("--footprint", default="flow/footprint.txt")
    args = parser.parse_args()

    try:
        for path in (args.lef_file, args.footprint):
            if not os.path.isfile(path):
                raise FootprintError(f"missing input {path}")
        units, die, footprint_pins = read_footprint(args.footprint)
        lef_size, lef_pins = read_lef(args.lef_file, units)
    except (FootprintError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  footprint              cannot be read: {error}")
        return 1

    failed = False
    held_size = (die[2] - die[0], die[3] - die[1])
    built_size = (lef_size[2], lef_size[3])
    outline = f"{microns(built_size[0], units)} x {microns(built_size[1], units)} um"
    if built_size == held_size:
        print(f"PASS  outline                {outline}, as in the footprint")
    else:
        failed = True
        print(f"FAIL  outline                {outline} in the abstract, "
              f"{microns(held_size[0], units)} x {microns(held_size[1], units)} um in the footprint")

    # The abstract's origin is the die's lower left corner, so the footprint's shapes move with it.
    for pin in footprint_pins.values():
        pin["shapes"] = [(layer, (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]))
                         for layer, box in pin["shapes"]]
    faults = compare(footprint_pins, lef_size, lef_pins, units)
    shapes = sum(len(pin["shapes"]) for pin in footprint_pins.values())
    if faults:
        failed = True
        print(f"FAIL  pins                   {len(faults)} of {len(footprint_pins)} pins differ from the footprint")
        for fault in faults[:SHOWN]:
            print(f"      {fault}")
        if len(faults) > SHOWN:
            print(f"      and {len(faults) - SHOWN} more")
    else:
        print(f"PASS  pins                   {len(footprint_pins)} pins ({shapes} shapes) at their footprint "
              f"name, direction, layer, edge and position")

    if failed:
        print(f"footprint check failed: {args.lef_file} against {args.footprint}")
        return 1
    print(f"footprint check passed: {args.lef_file} against {args.footprint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
