#!/usr/bin/env python3
"""Pin order of the routed block, each port held to the side that the interface and the settings give."""

import argparse
import csv
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CLOCK_PINS, CLOCK_PIN_TOLERANCE, read_settings  # noqa: E402

EDGES = ("west", "east", "north", "south")
EDGE_TOUCH = 0.001             # um, a pin shape counts as on an edge within this distance

# DEF orientation: the map of a shape offset (x, y) into the die
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


# DEF

def read_pins(path):
    """Die box and the PINS section, which comes before the large NETS section, so reading stops there."""
    units = None
    die = None
    pins = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "PINS":
                statement = ""
                for pin_line in lines:
                    if pin_line.startswith("END PINS"):
                        break
                    statement += " " + pin_line.strip()
                    if statement.rstrip().endswith(";"):
                        pins.append(statement.strip())
                        statement = ""
                break
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA before the PINS section")
    if not pins:
        raise PinError(f"{path}: no PINS section")
    return [value / units for value in die], [parse_pin(statement, units, path) for statement in pins]


def parse_pin(statement, units, path):
    name = re.match(r"- (\S+)", statement)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not name or not direction:
        raise PinError(f"{path}: unparsed pin statement: {statement[:120]}")
    pin = {"name": name.group(1), "direction": direction.group(1).lower(),
           "use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
    if pin["use"] in ("POWER", "GROUND"):
        return pin
    if len(layers) != 1 or len(place) != 1:
        raise PinError(f"{path}: pin {pin['name']} needs exactly one shape and one placement")
    layer, *corners = layers[0]
    x, y, orientation = place[0]
    if orientation not in ORIENT:
        raise PinError(f"{path}: pin {pin['name']} has orientation {orientation}")
    x0, y0, x1, y1 = (float(value) for value in corners)
    ax, ay = ORIENT[orientation](x0, y0)
    bx, by = ORIENT[orientation](x1, y1)
    x, y = float(x), float(y)
    pin["layer"] = layer
    pin["box"] = [(x + min(ax, bx)) / units, (y + min(ay, by)) / units,
                  (x + max(ax, bx)) / units, (y + max(ay, by)) / units]
    pin["x"] = (pin["box"][0] + pin["box"][2]) / 2
    pin["y"] = (pin["box"][1] + pin["box"][3]) / 2
    return pin


def edge_of(die, box):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    touching = [edge for edge in EDGES if abs(gaps[edge]) <= EDGE_TOUCH]
    return touching[0] if len(touching) == 1 else None


# STATED SIDES

def rst_tables(path):
    """Simple tables of a reST file as (section title, header, rows), rows as lists of cell texts."""
    lines = open(path).read().splitlines()
    rule = re.compile(r"^=+( +=+)+$")
    tables = []
    title = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=\-^~])\1{2,}", underline) and len(underline) >= len(line.strip()):
            title = line.strip()
            index += 2
            continue
        if not rule.match(line):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]
        rules = 1
        body = []
        index += 1
        while index < len(lines) and rules < 3:
            if rule.match(lines[index]):
                rules += 1
            else:
                body.append((rules, lines[index]))
            index += 1

        def cells(text):
            return [text[start:end if column < len(spans) - 1 else None].strip()
                    for column, (start, end) in enumerate(spans)]

        header = next((cells(text) for part, text in body if part == 1), [])
        rows = []
        for part, text in body:
            if part != 2 or not text.strip():
                continue
            row = cells(text)
            if row[0] or not rows:
                rows.append(row)
            else:
                rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], row)]
        tables.append((title, header, rows))
    return tables


def interface_sides(path):
    """Port -> (edge, width or None) from the interface document's clock table and edge sections."""
    sides = {}
    for title, header, rows in rst_tables(path):
        if not header or header[0] != "Port":
            continue
        edge_section = re.match(r"(West|East|North|South) edge\b", title)
        for row in rows:
            if "Edge" in header:
                edge = row[header.index("Edge")].lower()
            elif edge_section:
                edge = edge_section.group(1).lower()
            else:
                continue
            width = row[header.index("Width")] if "Width" in header else ""
            port = row[0].strip("`")
            if edge not in EDGES:
                raise PinError(f"{path}: port {port} has edge '{edge}'")
            if port in sides and sides[port][0] != edge:
                raise PinError(f"{path}: port {port} stated on the {sides[port][0]} and the {edge} edge")
            sides[port] = (edge, int(width) if width.isdigit() else sides.get(port, (None, None))[1])
    if not sides:
        raise PinError(f"{path}: no port tables with an edge found")
    return sides


def settings_side(rules, name):
    return next((side for prefix, side in rules if name.startswith(prefix)), None)


# CHECKS

def check(die, pins, doc_sides, settings):
    rules = list(zip(settings["pin_sides"][0::2], settings["pin_sides"][1::2]))
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    faults = []
    unstated = []
    widths = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
        pin["edge"] = edge_of(die, pin["box"])
        if pin["edge"] is None:
            faults.append(f"{name} at ({pin['x']:.3f}, {pin['y']:.3f}) touches no single die edge")
            continue
        stated = {"interface document": doc_sides.get(base, (None,))[0], "flow settings": settings_side(rules, name)}
        for source, edge in stated.items():
            if edge and edge != pin["edge"]:
                faults.append(f"{name} on the {pin['edge']} edge, but {edge} in the {source}")
        if not any(stated.values()):
            unstated.append(name)
        if pin["layer"] != layers[pin["edge"]]:
            faults.append(f"{name} on {pin['layer']}, the {pin['edge']} edge takes {layers[pin['edge']]}")

    for base, width in sorted(widths.items()):
        stated = doc_sides.get(base, (None, None))[1]
        if stated is not None and stated != width:
            faults.append(f"{base} has {width} pins, the interface gives a width of {stated}")
    for base in sorted(set(doc_sides) - set(widths)):
        faults.append(f"{base} is in the interface document and not in the DEF")

    # Clock ports near the middle of their edges
    by_name = {pin["name"]: pin for pin in pins}
    for name, edge in CLOCK_PINS.items():
        pin = by_name.get(name)
        if pin is None or pin.get("edge") != edge:
            faults.append(f"clock {name} is not on the {edge} edge")
            continue
        if edge in ("west", "east"):
            offset = abs(pin["y"] - (die[1] + die[3]) / 2) / (die[3] - die[1])
        else:
            offset = abs(pin["x"] - (die[0] + die[2]) / 2) / (die[2] - die[0])
        if offset > CLOCK_PIN_TOLERANCE:
            faults.append(f"clock {name} is {offset:.1%} of its edge off the middle, "
                          f"more than {CLOCK_PIN_TOLERANCE:.0%}")
    return faults, unstated


# OUTPUT

def ordered(pins):
    signal = [pin for pin in pins if pin.get("edge")]
    rows = []
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        on_edge = sorted((pin for pin in signal if pin["edge"] == edge), key=lambda pin: (pin[along], pin["name"]))
        rows += [(edge, order, pin) for order, pin in enumerate(on_edge)]
    return rows


def write_table(path, source, sources, die, rows, power, unstated):
    columns = "{:<6} {:>5}  {:<18} {:<6} {:<5} {:>9} {:>9}"
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/pin_order.py from {source} ({', '.join(sources)} for the sides).\n")
        out.write(f"# Die {die[0]:.3f} {die[1]:.3f} to {die[2]:.3f} {die[3]:.3f} um. Positions are pin shape centres.\n")
        out.write("# West and east edges count from south to north, north and south edges from west to east.\n\n")
        out.write(columns.format("edge", "order", "port", "dir", "layer", "x (um)", "y (um)") + "\n")
        for edge, order, pin in rows:
            out.write(columns.format(edge, order, pin["name"], pin["direction"], pin["layer"],
                                     f"{pin['x']:.3f}", f"{pin['y']:.3f}") + "\n")
        out.write("\n")
        for pin in power:
            out.write(f"# {pin['name']}: {pin['use'].lower()} pin on the top straps over the whole block, on no edge\n")
        out.write("# Ports with no stated side: " + (", ".join(unstated) if unstated else "none") + "\n")


def write_csv(path, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["edge", "order", "port", "direction", "layer", "x_um", "y_um"])
        for edge, order, pin in rows:
            writer.writerow([edge, order, pin["name"], pin["direction"], pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", required=True, help="pin table")
    parser.add_argument("--csv", help="the same table as CSV")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    start = time.time()
    try:
        for path in (args.def_file, args.interface, args.settings):
            if not os.path.isfile(path):
                raise PinError(f"missing input {path}")
        settings = read_settings(args.settings)
        for key in ("pin_sides", "pin_layer_horizontal", "pin_layer_vertical"):
            if key not in settings:
                raise PinError(f"{args.settings}: no {key}")
        doc_sides = interface_sides(args.interface)
        die, pins = read_pins(args.def_file)
        faults, unstated = check(die, pins, doc_sides, settings)
        if faults:
            raise PinError(f"pin rules broken ({len(faults)}):\n  " + "\n  ".join(faults))
    except (PinError, OSError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1

    rows = ordered(pins)
    power = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    write_table(args.out, args.def_file, [args.interface, args.settings], die, rows, power, unstated)
    if args.csv:
        write_csv(args.csv, rows)
    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[0] == edge)}" for edge in EDGES)
    print(f"Pins: {len(rows)} signal ports ({counts}), {len(power)} supply pins on no edge, "
          f"{len(unstated)} with no stated side, written to {args.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
