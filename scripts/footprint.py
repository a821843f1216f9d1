#!/usr/bin/env python3
"""Write the block's footprint (die outline and every pin shape with its layer and edge) from a final DEF."""

import argparse
import os
import re
import sys

EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation: the map of a shape offset (x, y) into the die
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class FootprintError(Exception):
    pass


# EDGES

def pin_edge(die, shapes, use):
    """The one die edge that the pin's shapes touch, or none. Supply pins lie on no edge."""
    if use in SUPPLY_USES:
        return "none"
    touched = set()
    for _, (x0, y0, x1, y1) in shapes:
        gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        touched.update(edge for edge in EDGES if gaps[edge] == 0)
    return touched.pop() if len(touched) == 1 else "none"


# DEF

def def_statements(lines):
    statement = []
    for line in lines:
        if line.startswith("END PINS"):
            if statement:
                raise FootprintError(f"unfinished pin statement: {' '.join(statement)[:120]}")
            return
        statement += line.split()
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    raise FootprintError("no END PINS")


def parse_def_pin(words, units):
    """One PINS statement as (name, direction, use, shapes), shapes in database units."""
    if words[0] != "-" or words[-1] != ";":
        raise FootprintError(f"unparsed pin statement: {' '.join(words)[:120]}")
    name = words[1]
    direction = "INPUT"
    use = "SIGNAL"
    ports = []
    index = 2

    def point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise FootprintError(f"pin {name}: expected a point at '{' '.join(words[at:at + 4])}'")
        return int(words[at + 1]), int(words[at + 2])

    while index < len(words) - 1:
        if words[index] != "+":
            raise FootprintError(f"pin {name}: unparsed '{words[index]}'")
        keyword = words[index + 1]
        if keyword == "NET":
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "DIRECTION":
            direction = words[index + 2]
            index += 3
        elif keyword == "USE":
            use = words[index + 2]
            index += 3
        elif keyword == "PORT":
            ports.append({"layers": [], "place": None})
            index += 2
        elif keyword == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            layer = words[index + 2]
            index += 3
            if words[index] == "MASK":
                index += 2
            corner_a = point(index)
            corner_b = point(index + 4)
            ports[-1]["layers"].append((layer, corner_a + corner_b))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"layers": [], "place": None})
            x, y = point(index + 2)
            orientation = words[index + 6]
            if orientation not in ORIENT:
                raise FootprintError(f"pin {name}: orientation {orientation}")
            ports[-1]["place"] = (x, y, orientation)
            index += 7
        else:
            raise FootprintError(f"pin {name}: unhandled '+ {keyword}'")

    shapes = []
    for port in ports:
        if port["place"] is None or not port["layers"]:
            raise FootprintError(f"pin {name}: a port without placement or shape")
        x, y, orientation = port["place"]
        for layer, (ax, ay, bx, by) in port["layers"]:
            ax, ay = ORIENT[orientation](ax, ay)
            bx, by = ORIENT[orientation](bx, by)
            shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    if not shapes:
        raise FootprintError(f"pin {name} is not placed")
    return name, direction.lower(), use, shapes


def read_def(path):
    units = None
    die = None
    pins = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if len(points) != 2:
                    raise FootprintError(f"{path}: the die is not a rectangle: {line.strip()}")
                die = tuple(int(value) for point in points for value in point)
            elif words[0] == "PINS":
                pins = [parse_def_pin(words, units) for words in def_statements(lines)]
                break
    if units is None or die is None:
        raise FootprintError(f"{path}: no UNITS or DIEAREA before the PINS section")
    if not pins:
        raise FootprintError(f"{path}: no pins")
    return units, die, pins


# FOOTPRINT FILE

def microns(value, units):
    digits = len(str(units)) - 1
    return f"{value / units:.{digits}f}"


def write_footprint(path, origin, units, die, pins):
    rows = []
    for name, direction, use, shapes in pins:
        edge = pin_edge(die, shapes, use)
        for layer, box in shapes:
            along = box[1] if edge in ("west", "east") else box[0]
            rank = EDGES.index(edge) if edge in EDGES else len(EDGES)
            rows.append((rank, along, name, box, direction, layer, edge))
    rows.sort()

    columns = "{:<4} {:<18} {:<9} {:<5} {:<5} {:>9} {:>9} {:>9} {:>9}\n"
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/footprint.py from the final DEF of {origin}. Do not edit.\n")
        out.write("# The floorplan takes the die and the signal pins from here, and make check holds the abstract to it.\n")
        out.write("# Boxes are in um, lower left then upper right. Supply pins are the M9 straps of the grid and lie on no edge.\n\n")
        out.write(f"units {units}\n")
        out.write("die " + " ".join(microns(value, units) for value in die) + "\n\n")
        out.write("# " + columns.format("", "port", "direction", "layer", "edge", "x0", "y0", "x1", "y1")[2:])
        for _, _, name, box, direction, layer, edge in rows:
            out.write(columns.format("pin", name, direction, layer, edge, *(microns(value, units) for value in box)))


def to_units(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise FootprintError(f"{where}: '{text}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise FootprintError(f"{where}: {text} is off the database grid of 1/{units} um")
    return int(round(value))


def read_footprint(path):
    """Units, die in database units, and port -> {direction, edge, shapes [(layer, box)]}."""
    units = None
    die = None
    pins = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "units" and len(words) == 2 and words[1].isdigit():
            units = int(words[1])
        elif words[0] == "die" and len(words) == 5 and units:
            die = tuple(to_units(value, units, where) for value in words[1:])
        elif words[0] == "pin" and len(words) == 9 and units:
            name, direction, layer, edge = words[1:5]
            if edge not in EDGES + ("none",):
                raise FootprintError(f"{where}: edge '{edge}'")
            box = tuple(to_units(value, units, where) for value in words[5:])
            pin = pins.setdefault(name, {"direction": direction, "edge": edge, "shapes": []})
            if (pin["direction"], pin["edge"]) != (direction, edge):
                raise FootprintError(f"{where}: {name} has another direction or edge than on its first line")
            pin["shapes"].append((layer, box))
        else:
            raise FootprintError(f"{where}: unparsed line: {line.strip()}")
    if die is None or not pins:
        raise FootprintError(f"{path}: no die or no pins")
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the release that fixes the footprint")
    parser.add_argument("--origin", required=True, help="what the DEF is, for the file's first line, e.g. "
                                                        "'release 1.0 (commit ba6219c)'")
    parser.add_argument("--out", default="flow/footprint.txt")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.def_file):
            raise FootprintError(f"missing input {args.def_file}")
        units, die, pins = read_def(args.def_file)
        write_footprint(args.out, args.origin, units, die, pins)
        read_footprint(args.out)
    except (FootprintError, OSError) as error:
        print(f"footprint: {error}", file=sys.stderr)
        return 1

    supply = [name for name, _, use, _ in pins if use in SUPPLY_USES]
    edges = [pin_edge(die, shapes, use) for _, _, use, shapes in pins if use not in SUPPLY_USES]
    counts = ", ".join(f"{edge} {edges.count(edge)}" for edge in EDGES + ("none",) if edges.count(edge))
    print(f"Footprint: die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, "
          f"{len(edges)} signal pins ({counts}), supply {', '.join(supply)}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
