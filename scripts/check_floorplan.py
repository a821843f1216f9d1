#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan, scan and spare cell targets."""

import argparse
import collections
import os
import re
import sys

MAX_BANK_DISTANCE = 100.0      # um, bank pin to the crossbar register that serves it
UTILIZATION_TOLERANCE = 0.02   # absolute, for row and site snapping
ASPECT_TOLERANCE = 0.02        # relative
CLOCK_PIN_TOLERANCE = 0.05     # share of the edge length around its middle
CHAIN_COUNT = 24
CHAIN_BALANCE = 2              # flops, longest chain over shortest
TRACE_DEPTH = 8                # logic levels searched between a bank pin and a register

BANK_MASTERS = ("fakeram_256x64", "fakeregfile_32x46")
RELIABILITY_MASTER = "fakeram_256x64"
CLOCK_PINS = {"clk": "west", "axi_clk": "north", "tap_tck": "south"}
PLAIN_FLOP_PATTERN = re.compile(r"^DFF(H|L)QN?x\d")
SCAN_FLOP_PATTERN = re.compile(r"^SDF(H|L)x\d")
REGISTER_PATTERN = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SPARE_PATTERN = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")

# DEF orientation, its OpenROAD name, and whether the pins on the master's left edge face east
ORIENTATIONS = {"N": ("R0", False), "FN": ("MY", True), "S": ("R180", True), "FS": ("MX", False)}


# READERS

def read_settings(path):
    """Plain `set name value` lines of the flow settings, with braces as Tcl lists."""
    text = open(path).read()
    text = re.sub(r";\s*#[^\n]*", "", text)
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            words = value[1:-1].split()
            settings[name] = words
        else:
            settings[name] = value
    return settings


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.is_block = False
        self.pins = {}             # name -> (direction, use, (x, y) of the first shape or None)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.is_block = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ["INPUT", "SIGNAL", None]
            elif pin is not None and words[0] == "DIRECTION":
                master.pins[pin][0] = words[1]
            elif pin is not None and words[0] == "USE":
                master.pins[pin][1] = words[1]
            elif pin is not None and words[0] == "RECT" and master.pins[pin][2] is None:
                x0, y0, x1, y1 = map(float, words[1:5])
                master.pins[pin][2] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}       # name -> [master, status, x, y, orientation]
        self.pins = {}             # name -> dict(direction, layer, x, y)
        self.blockages = []        # (kind, density, box)
        self.nets = {}             # name -> list of (instance or PIN, pin)
        self.routed_layers = set()


def statements(lines):
    """Yield the statements of a DEF section, each joined up to its semicolon."""
    buffer = []
    for line in lines:
        if line.startswith("END "):
            return
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = Design()
    lines = iter(open(path))
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
            design.die = [number / design.units for number in numbers[:4]]
        elif words[0] == "ROW":
            x, y = float(words[3]) / design.units, float(words[4]) / design.units
            count_x = int(words[7])
            step_x = float(words[11]) / design.units
            design.rows.append((x, y, x + count_x * step_x))
        elif words[0] == "COMPONENTS":
            for statement in statements(lines):
                match = re.match(r"- (\S+) (\S+)", statement)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if not match:
                    continue
                if place:
                    status, x, y, orientation = place.groups()
                    design.components[match.group(1)] = [match.group(2), status, float(x) / design.units,
                                                         float(y) / design.units, orientation]
                else:
                    design.components[match.group(1)] = [match.group(2), "UNPLACED", None, None, None]
        elif words[0] == "PINS":
            for statement in statements(lines):
                match = re.match(r"- (\S+)", statement)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                layer = re.search(r"\+ LAYER (\S+)", statement)
                direction = re.search(r"\+ DIRECTION (\S+)", statement)
                use = re.search(r"\+ USE (\S+)", statement)
                if not match or (use and use.group(1) in ("POWER", "GROUND")):
                    continue
                design.pins[match.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "layer": layer.group(1) if layer else None,
                    "x": float(place.group(2)) / design.units if place else None,
                    "y": float(place.group(3)) / design.units if place else None,
                }
        elif words[0] == "BLOCKAGES":
            for statement in statements(lines):
                if "PLACEMENT" not in statement:
                    continue
                density = re.search(r"\+ PARTIAL (\d+\.?\d*)", statement)
                box = [float(value) / design.units
                       for value in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)[0] +
                       re.findall(r"\( (-?\d+) (-?\d+) \)", statement)[1]]
                design.blockages.append(("partial" if density else "hard",
                                         float(density.group(1)) if density else 100.0, box))
        elif words[0] == "NETS":
            for statement in statements(lines):
                match = re.match(r"- (\S+)", statement)
                if not match:
                    continue
                head = statement.split("+")[0]
                design.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                    design.routed_layers.add(layer)
    return design


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def core_box(design):
    if not design.rows:
        raise SystemExit("the DEF has no rows, so its core is unknown")
    x0 = min(row[0] for row in design.rows)
    x1 = max(row[2] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    y1 = max(row[1] for row in design.rows) + 0.270
    return x0, y0, x1, y1


def netlist_area(path, masters):
    area = 0.0
    cells = 0
    pattern = re.compile(r"^\s*(\w+)\s+\\?[^\s(]+\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in masters:
            master = masters[match.group(1)]
            area += master.width * master.height
            cells += 1
    if cells == 0:
        raise SystemExit(f"no library cell found in {path}")
    return area


def check_size(report, design, masters, settings, netlist):
    x0, y0, x1, y1 = core_box(design)
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    target_aspect = float(settings["core_aspect"])
    report.result("aspect", abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
                  f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1 against {target_aspect}:1, long side east-west")

    target = float(settings["core_utilization"])
    area = netlist_area(netlist, masters)
    start = area / (width * height)
    report.result("utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                  f"{start:.3f} of the core at the start (synthesized cells and macros) against {target}")
    placed = sum(masters[master].width * masters[master].height
                 for master, status, *_ in design.components.values()
                 if master in masters and not master.startswith("TAPCELL"))
    print(f"      {'':<22} {placed / (width * height):.3f} of the core after placement")


def side_of(design, pin):
    x0, y0, x1, y1 = design.die
    distances = {"west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"]),
                 "south": abs(pin["y"] - y0), "north": abs(y1 - pin["y"])}
    return min(distances, key=distances.get)


def check_pins(report, design, settings):
    rules = list(zip(settings["pin_sides"][0::2], settings["pin_sides"][1::2]))
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    wrong = []
    for name, pin in sorted(design.pins.items()):
        expected = next((side for prefix, side in rules if name.startswith(prefix)), None)
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = side_of(design, pin)
        if expected is None:
            wrong.append(f"{name} has no side in the settings")
        elif side != expected:
            wrong.append(f"{name} on the {side} edge, not {expected}")
        elif pin["layer"] != layers[side]:
            wrong.append(f"{name} on {pin['layer']}, not {layers[side]}")
    x0, y0, x1, y1 = design.die
    for name, side in CLOCK_PINS.items():
        pin = design.pins.get(name)
        if pin is None or pin["x"] is None:
            wrong.append(f"clock {name} missing")
            continue
        if side in ("west", "east"):
            offset = abs(pin["y"] - (y0 + y1) / 2) / (y1 - y0)
        else:
            offset = abs(pin["x"] - (x0 + x1) / 2) / (x1 - x0)
        if offset > CLOCK_PIN_TOLERANCE:
            wrong.append(f"clock {name} {offset:.0%} off the middle of its edge")
    report.result("pin sides", not wrong and design.pins,
                  f"{len(design.pins)} signal pins" if not wrong else "; ".join(wrong[:8]))


def macro_box(component, masters):
    master = masters[component[0]]
    return component[2], component[3], component[2] + master.width, component[3] + master.height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(report, design, masters, settings):
    macros = {name: component for name, component in design.components.items()
              if component[0] in masters and masters[component[0]].is_block}
    x0, y0, x1, y1 = core_box(design)
    problems = []
    for name, component in sorted(macros.items()):
        if component[1] not in ("FIXED", "FIRM", "PLACED") or component[2] is None:
            problems.append(f"{name} not placed")
            continue
        if component[4] not in ORIENTATIONS:
            problems.append(f"{name} turned to {component[4]}, which puts its M4 pins upright")
        box = macro_box(component, masters)
        if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3:
            problems.append(f"{name} outside the core")
    names = sorted(name for name in macros if macros[name][2] is not None)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(macro_box(macros[first], masters), macro_box(macros[second], masters)):
                problems.append(f"{first} overlaps {second}")
    report.result("macro placement", not problems and macros,
                  f"{len(macros)} macros inside the core, none overlapping" if not problems else "; ".join(problems[:8]))

    # Mirrored pairs: each reliability bank faces another across one pin channel of the set width.
    channel = float(settings["channel_width"])
    banks = {name: component for name, component in macros.items()
             if component[0] == RELIABILITY_MASTER and component[4] in ORIENTATIONS}
    unpaired = []
    for name, component in banks.items():
        box = macro_box(component, masters)
        faces_east = ORIENTATIONS[component[4]][1]
        edge = box[2] if faces_east else box[0]
        partner = None
        for other, other_component in banks.items():
            other_box = macro_box(other_component, masters)
            other_edge = other_box[0] if faces_east else other_box[2]
            if (other != name and ORIENTATIONS[other_component[4]][1] != faces_east
                    and abs(abs(other_edge - edge) - channel) < 0.5 and abs(other_box[1] - box[1]) < 0.01):
                partner = other
        if partner is None:
            unpaired.append(f"{name} ({ORIENTATIONS[component[4]][0]})")
    report.result("macro orientation", len(banks) == 12 and not unpaired,
                  f"{len(banks)} reliability banks in mirrored pairs across {channel} um channels"
                  if not unpaired else "no mirrored partner: " + ", ".join(sorted(unpaired)))
    return macros


def check_keepouts(report, design, masters, settings, macros):
    halo = float(settings["macro_halo"])
    boxes = []
    for component in macros.values():
        box = macro_box(component, masters)
        boxes.append((box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3))
    intruders = []
    for name, component in design.components.items():
        master = masters.get(component[0])
        if master is None or master.is_block or component[2] is None:
            continue
        box = (component[2], component[3], component[2] + master.width, component[3] + master.height)
        if any(overlaps(box, keepout) for keepout in boxes):
            intruders.append(name)
    # The detailed placer treats a partial blockage as closed, so none may stand in the core.
    blocked = [blockage for blockage in design.blockages]
    report.result("keep-outs", not intruders and not blocked,
                  f"no cell within {halo} um of a macro, no placement blockage"
                  if not intruders and not blocked
                  else f"{len(intruders)} cells inside macro halos (first {intruders[:3]}), "
                       f"{len(blocked)} placement blockages")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise SystemExit(f"unknown layer {name} in the settings")
    return int(match.group(1))


def check_layers(report, design, settings):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(name) for name in settings[key])
        if low < 1 or high > 7 or low > high:
            problems.append(f"{key} {settings[key]} leaves M1 to M7")
    above = sorted(layer for layer in design.routed_layers if layer_number(layer) > 7)
    if above:
        problems.append(f"signal wires on {', '.join(above)}")
    report.result("routing layers", not problems,
                  f"signals {'-'.join(settings['signal_layers'])}, clocks {'-'.join(settings['clock_layers'])}"
                  if not problems else "; ".join(problems))


def connectivity(design, masters):
    """Net of each instance pin, and the driver and loads of each net."""
    pin_net = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                port = design.pins.get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
                continue
            component = design.components.get(instance)
            master = masters.get(component[0]) if component else None
            if master is None or pin not in master.pins:
                continue
            pin_net[(instance, pin)] = net
            if master.pins[pin][0] == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return pin_net, drivers, loads


def is_register(design, instance):
    return bool(REGISTER_PATTERN.match(design.components[instance][0]))


def serving_registers(design, masters, wiring, instance, pin, direction):
    """Registers reached from a bank pin through logic, backwards from inputs and forwards from outputs."""
    pin_net, drivers, loads = wiring
    found = set()
    frontier = [pin_net.get((instance, pin))]
    seen = set()
    for _ in range(TRACE_DEPTH):
        following = []
        for net in frontier:
            if net is None or net in seen:
                continue
            seen.add(net)
            ends = [drivers[net]] if direction == "INPUT" and net in drivers else loads.get(net, [])
            for cell, cell_pin in ends:
                if cell == "PIN" or cell == instance:
                    continue
                if is_register(design, cell):
                    found.add(cell)
                    continue
                master = masters.get(design.components[cell][0])
                if master is None or master.is_block:
                    continue
                wanted = "INPUT" if direction == "INPUT" else "OUTPUT"
                for other, (other_direction, use, _) in master.pins.items():
                    if other_direction == wanted and use == "SIGNAL":
                        following.append(pin_net.get((cell, other)))
        frontier = following
    return found


def pin_position(component, master, pin):
    _, _, x, y, orientation = component
    px, py = master.pins[pin][2]
    if orientation in ("FN", "S"):
        px = master.width - px
    if orientation in ("FS", "S"):
        py = master.height - py
    return x + px, y + py


def check_bank_distance(report, design, masters, macros, pattern):
    wiring = connectivity(design, masters)
    registers = re.compile(pattern)
    worst = (0.0, None, None)
    served = 0
    unserved = 0
    far_pins = 0
    far_registers = collections.defaultdict(set)    # register -> banks whose pins it is too far from
    for name, component in sorted(macros.items()):
        if component[0] not in BANK_MASTERS:
            continue
        master = masters[component[0]]
        for pin, (direction, use, shape) in master.pins.items():
            if use != "SIGNAL" or shape is None or "clk" in pin:
                continue
            found = [cell for cell in serving_registers(design, masters, wiring, name, pin, direction)
                     if registers.search(cell.replace("\\", ""))]
            if not found:
                unserved += 1
                continue
            served += 1
            px, py = pin_position(component, master, pin)
            far = False
            for cell in found:
                cell_component = design.components[cell]
                cell_master = masters[cell_component[0]]
                cx = cell_component[2] + cell_master.width / 2
                cy = cell_component[3] + cell_master.height / 2
                distance = abs(px - cx) + abs(py - cy)
                if distance > MAX_BANK_DISTANCE:
                    far = True
                    far_registers[cell.replace("\\", "")].add(name)
                if distance > worst[0]:
                    worst = (distance, f"{name}/{pin}", cell)
            far_pins += far
    if served == 0:
        report.result("bank pin distance", False, f"no register matching '{pattern}' serves any bank pin")
        return
    detail = (f"worst {worst[0]:.1f} um (limit {MAX_BANK_DISTANCE:.0f}) from {worst[1]} to {worst[2]}; "
              f"{served} pins served, {unserved} reach no matching register")
    if far_pins:
        ranked = sorted(far_registers.items(), key=lambda item: -len(item[1]))
        detail += (f"; {far_pins} pins too far, from {len(far_registers)} registers such as "
                   + ", ".join(f"{register} ({len(banks)} banks)" for register, banks in ranked[:4]))
    report.result("bank pin distance", far_pins == 0, detail)


def source_port(wiring, net):
    """The port behind a net, through buffers and inverters, or None."""
    pin_net, drivers, _ = wiring
    for _ in range(256):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        net = pin_net.get((driver[0], "A"))
    return None


def check_scan(report, design, masters, settings):
    excluded = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in settings["scan_exclude"]]
    tap_clock = settings["scan_unclocked_by"]
    wiring = connectivity(design, masters)
    pin_net = wiring[0]
    plain = []
    scan = 0
    off_enable = []
    for name, component in design.components.items():
        if is_spare(name):
            continue
        if SCAN_FLOP_PATTERN.match(component[0]):
            scan += 1
            if source_port(wiring, pin_net.get((name, "SE"))) != "scan_en":
                off_enable.append(name)
        elif PLAIN_FLOP_PATTERN.match(component[0]):
            plain_name = name.replace("\\", "")
            if any(pattern.match(plain_name) for pattern in excluded):
                continue
            if source_port(wiring, pin_net.get((name, "CLK"))) == tap_clock:
                continue
            plain.append(plain_name)
    passed = scan > 0 and not off_enable and not plain
    report.result("scan flops", passed,
                  f"{scan} scan flops with scan_en on SE, {len(plain)} plain flops outside the TAP and "
                  f"reset synchronizers" + (f" (first {plain[:3]})" if plain else "")
                  + (f", {len(off_enable)} SE pins not driven from scan_en" if off_enable else ""))


def read_chains(path):
    """Chain number -> list of (order, cell, clock), in order."""
    chains = collections.defaultdict(list)
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise SystemExit(f"{path}: a chain line needs chain, order, cell and clock: {line.strip()}")
        chains[int(words[0])].append((int(words[1]), words[2], words[3]))
    for members in chains.values():
        members.sort()
    return chains


def traced_source(wiring, net, clock=False):
    """The instance pin or port behind a net, through buffers, inverters and (for clocks) clock gates,
    with the number of inversions on the way."""
    pin_net, drivers, _ = wiring
    inversions = 0
    for _ in range(256):
        driver = drivers.get(net)
        if driver is None:
            return None, inversions
        if driver[0] == "PIN":
            return driver[:2], inversions
        master = driver[2]
        if master.startswith(("BUF", "HB")):
            net = pin_net.get((driver[0], "A"))
        elif master.startswith(("INV", "CKINV")):
            net = pin_net.get((driver[0], "A"))
            inversions += 1
        elif clock and master.startswith("ICG"):
            net = pin_net.get((driver[0], "CLK"))
        else:
            return driver[:2], inversions
    return None, inversions


def check_chains(report, design, masters, chains_path, chain_count, balance):
    chains = read_chains(chains_path)
    plain_names = {name.replace("\\", ""): name for name in design.components}
    pin_net, drivers, loads = connectivity(design, masters)
    drivers = {net: (driver[0], driver[1], design.components[driver[0]][0] if driver[0] != "PIN" else "")
               for net, driver in drivers.items()}
    wiring = (pin_net, drivers, loads)

    unknown = [cell for members in chains.values() for _, cell, _ in members if cell not in plain_names]
    counts = {chain: sum(1 for _, cell, _ in members
                         if cell in plain_names and SCAN_FLOP_PATTERN.match(design.components[plain_names[cell]][0]))
              for chain, members in chains.items()}
    listed = {cell for members in chains.values() for _, cell, _ in members}
    left_out = [name.replace("\\", "") for name, component in design.components.items()
                if SCAN_FLOP_PATTERN.match(component[0]) and not is_spare(name)
                and name.replace("\\", "") not in listed]
    spread = max(counts.values()) - min(counts.values()) if counts else 0
    report.result("chain balance", len(chains) == chain_count and spread <= balance and not unknown and not left_out,
                  f"{len(chains)} chains of {min(counts.values(), default=0)} to {max(counts.values(), default=0)} "
                  f"scan flops (at most {balance} apart)"
                  + (f", {len(unknown)} cells not in the DEF (first {unknown[:2]})" if unknown else "")
                  + (f", {len(left_out)} scan flops in no chain (first {left_out[:2]})" if left_out else ""))
    if unknown:
        return

    faults = []
    lockups = 0
    for chain, members in sorted(chains.items()):
        previous = ("PIN", f"scan_in[{chain}]")
        previous_clock = None
        crossed = False
        for position, (_, cell, clock) in enumerate(members):
            instance = plain_names[cell]
            master = design.components[instance][0]
            is_latch = master.startswith("DLL")
            data_pin, output_pin = ("D", "Q") if is_latch else ("SI", "QN")
            source, inversions = traced_source(wiring, pin_net.get((instance, data_pin)))
            if source != previous or inversions % 2:
                faults.append(f"chain {chain}: {cell}/{data_pin} is not fed by {previous[0]}/{previous[1]}"
                              + (" (inverted on the way)" if source == previous else ""))
            traced, _ = traced_source(wiring, pin_net.get((instance, "CLK")), clock=True)
            actual_clock = traced[1] if traced and traced[0] == "PIN" else None
            if actual_clock != clock:
                faults.append(f"chain {chain}: {cell} is listed on {clock} and clocked by {actual_clock}")
            if is_latch:
                lockups += 1
                following = members[position + 1][2] if position + 1 < len(members) else None
                if previous_clock != "clk" or following != "axi_clk":
                    faults.append(f"chain {chain}: lockup {cell} stands between {previous_clock} and {following}")
                crossed = True
            elif clock == "axi_clk" and previous_clock == "clk":
                faults.append(f"chain {chain}: no lockup latch between the clk and axi_clk flops at {cell}")
            elif clock == "clk" and crossed:
                faults.append(f"chain {chain}: clk flop {cell} after the axi_clk flops")
            if clock == "axi_clk":
                crossed = True
            previous = (instance, output_pin)
            previous_clock = "lockup" if is_latch else clock
        last_cell = members[-1][1] if members else ""
        if re.search(r"_sync\.first_stage", last_cell):
            faults.append(f"chain {chain}: ends on the synchronizer stage {last_cell}")
        port_net = next((net for net, terminals in design.nets.items() if ("PIN", f"scan_out[{chain}]") in terminals), None)
        source, inversions = traced_source(wiring, port_net) if port_net else (None, 0)
        if source != previous or inversions % 2:
            faults.append(f"chain {chain}: scan_out[{chain}] is not driven by the last cell {last_cell}")
    report.result("chain order", not faults,
                  f"{sum(len(members) for members in chains.values())} cells in order, {lockups} lockup latches"
                  + (f", {len(faults)} faults, first: {'; '.join(faults[:3])}" if faults else ""))


# SPARE CELLS

def is_spare(name):
    return name.startswith("spare_")


def spare_plan(settings, design):
    """Columns and lines of the spare grid, and the members of a group as (role, index, cell) in row order."""
    x0, y0, x1, y1 = core_box(design)
    pitch = float(settings["spare_pitch"])
    words = settings["spare_group"]
    if len(words) % 3:
        raise SystemExit("spare_group of the settings is not a list of role, cell and count")
    members = [("tie", 0, settings["spare_tie"])]
    for role, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        members += [(role, index, cell) for index in range(int(count))]
    return round((x1 - x0) / pitch), round((y1 - y0) / pitch), members


def spare_groups(design):
    """Group -> {(role, index): instance}, and the spare names that fit no group."""
    groups = collections.defaultdict(dict)
    strays = []
    for name in design.components:
        match = SPARE_PATTERN.match(name)
        if match:
            groups[int(match.group(1))][(match.group(2), int(match.group(3)))] = name
        elif is_spare(name):
            strays.append(name)
    return groups, strays


def spare_faults(design, settings):
    """What keeps the spares from matching the settings: missing, changed or extra cells and groups."""
    columns, lines, members = spare_plan(settings, design)
    groups, strays = spare_groups(design)
    wanted = {(role, index): cell for role, index, cell in members}
    faults = [f"{name} fits no group" for name in strays]
    for group in range(columns * lines):
        found = groups.get(group, {})
        if not found:
            faults.append(f"group {group} missing")
            continue
        for key, cell in wanted.items():
            name = found.get(key)
            if name is None:
                faults.append(f"group {group} has no {key[0]}_{key[1]}")
            elif design.components[name][0] != cell:
                faults.append(f"{name} is {design.components[name][0]}, not {cell}")
        faults += [f"{name} is not in the group of the settings" for key, name in found.items() if key not in wanted]
    faults += [f"group {group} is beyond the {columns} x {lines} grid" for group in groups if group >= columns * lines]
    return faults


def check_spares(report, design, masters, settings):
    columns, lines, members = spare_plan(settings, design)
    groups, _ = spare_groups(design)
    faults = spare_faults(design, settings)
    cells = sum(len(found) for found in groups.values())
    report.result("spare cells", not faults,
                  f"{len(groups)} groups of {len(members)} cells on a grid of {columns} x {lines}, {cells} cells"
                  + (f", {len(faults)} faults, first: {'; '.join(faults[:3])}" if faults else ""))

    x0, y0, x1, y1 = core_box(design)
    quarters = collections.Counter()
    for found in groups.values():
        places = [design.components[name][2:4] for name in found.values() if design.components[name][2] is not None]
        if places:
            x = sum(place[0] for place in places) / len(places)
            y = sum(place[1] for place in places) / len(places)
            quarters[("south" if y < (y0 + y1) / 2 else "north") + ("west" if x < (x0 + x1) / 2 else "east")] += 1
    names = ("southwest", "southeast", "northwest", "northeast")
    report.result("spare spread", all(quarters[name] for name in names),
                  ", ".join(f"{quarters[name]} groups {name}" for name in names) + " of the core")

    wiring = connectivity(design, masters)
    pin_net = wiring[0]
    faults = []
    for found in groups.values():
        tie = found.get(("tie", 0))
        low = pin_net.get((tie, "L")) if tie else None
        for name in found.values():
            master = masters.get(design.components[name][0])
            if master is None:
                faults.append(f"{name} has no LEF view")
                continue
            for pin, (direction, use, _) in master.pins.items():
                net = pin_net.get((name, pin))
                if use not in ("SIGNAL", "CLOCK") or name == tie:
                    continue
                if pin == "CLK":
                    if source_port(wiring, net) != "clk":
                        faults.append(f"{name}/CLK is not clocked from clk")
                elif direction == "INPUT" and (net is None or net != low):
                    faults.append(f"{name}/{pin} is not on the tie cell of its group")
                elif direction == "OUTPUT" and net is not None:
                    faults.append(f"{name}/{pin} drives {net}")
    report.result("spare wiring", not faults and groups,
                  "inputs on the tie cell of each group, flops clocked from clk, outputs open"
                  if not faults else f"{len(faults)} faults, first: {'; '.join(faults[:3])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist", default="build/synth/ppu_top.v", help="synthesized netlist, for the start")
    parser.add_argument("--registers", help="regular expression for the crossbar registers that serve the banks; "
                                                "by default bank_register_pattern of the settings")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--chains", help="chain description (chain, order, cell, clock); checks the chains against the DEF")
    arguments = parser.parse_args()

    lef = os.path.join(arguments.platform, "lef")
    lef_files = [os.path.join(lef, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeregfile_32x46.lef", "fakeram7_128x64.lef", "fakeram7_256x32.lef")]
    for path in lef_files + [arguments.def_file, arguments.settings, arguments.netlist] + \
            ([arguments.chains] if arguments.chains else []):
        if not os.path.isfile(path):
            raise SystemExit(f"missing input {path}")

    masters = read_lef(lef_files)
    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_file)
    if design.die is None or not design.components:
        raise SystemExit(f"{arguments.def_file} has no die or no components")

    report = Report()
    check_size(report, design, masters, settings, arguments.netlist)
    check_pins(report, design, settings)
    macros = check_macros(report, design, masters, settings)
    check_keepouts(report, design, masters, settings, macros)
    check_layers(report, design, settings)
    pattern = arguments.registers or " ".join(settings.get("bank_register_pattern", []))
    if not pattern:
        raise SystemExit("no pattern for the bank registers: give --registers or bank_register_pattern")
    check_bank_distance(report, design, masters, macros, pattern)
    check_scan(report, design, masters, settings)
    check_spares(report, design, masters, settings)
    if arguments.chains:
        check_chains(report, design, masters, arguments.chains, CHAIN_COUNT, CHAIN_BALANCE)
    if report.failures:
        print(f"{report.failures} floorplan checks failed")
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
