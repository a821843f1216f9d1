#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UNITS = [
    ("u_core.u_sector_in", "u_core.u_sector_in."),
    ("u_core.u_syndrome_build", "u_core.u_syndrome_build."),
    ("u_core.u_check_scan", "u_core.u_check_scan."),
    ("u_core.u_process.g_lane", "u_core.u_process.g_lane["),
    ("u_core.u_process.u_xbar", "u_core.u_process.u_xbar."),
    ("u_core.u_process.u_ranker", "u_core.u_process.u_ranker."),
    ("u_core.u_process.u_flip_trial", "u_core.u_process.u_flip_trial."),
    ("u_core.u_process", "u_core.u_process."),
    ("u_core.u_sector_out", "u_core.u_sector_out."),
    ("u_core.u_sector_ctrl", "u_core.u_sector_ctrl."),
    ("g_rel", "g_rel["),
    ("g_syn", "g_syn["),
    ("u_mem_col", "u_mem_col."),
    ("u_mem_row", "u_mem_row."),
    ("u_mem_log", "u_mem_log."),
    ("u_mbist_seq", "u_mbist_seq."),
    ("u_axi_regs", "u_axi_regs."),
    ("u_tap", "u_tap."),
]
OTHERS = "others"
ROWS = ["u_core.u_sector_in", "u_core.u_syndrome_build", "u_core.u_check_scan", "u_core.u_process",
        "u_core.u_process.g_lane", "u_core.u_process.u_xbar", "u_core.u_process.u_ranker",
        "u_core.u_process.u_flip_trial", "u_core.u_sector_out", "u_core.u_sector_ctrl", "g_rel", "g_syn",
        "u_mem_col", "u_mem_row", "u_mem_log", "u_mbist_seq", "u_axi_regs", "u_tap", OTHERS]
KINDS = [
    ("clock_tree", "clock tree"),
    ("clock_gates", "clock gates"),
    ("register_clock", "reg clock"),
    ("register_data", "reg data"),
    ("logic", "logic"),
    ("macros", "macros"),
    ("leakage", "leakage"),
]

# The table must add up to the sign-off sum within this share.
TOLERANCE = 0.005

# The kit's registers and clock gates take their clock on CLK, and its clock gates are named ICG.
CELL_CLOCK_PIN = "CLK"
CLOCK_GATE = re.compile(r"^ICG")


class BreakdownError(Exception):
    pass


# INPUTS
def need(path):
    if not os.path.isfile(path):
        raise BreakdownError("no %s" % path)
    return path


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    with open(need(path)) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise BreakdownError("%s: the header is not %s" % (path, " ".join(COLUMNS)))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise BreakdownError("%s:%d: not read: %s" % (path, number, line))
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            raise BreakdownError("%s:%d: the parts do not add up to total_w" % (path, number))
        rows[plain(fields[0])] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise BreakdownError("%s: no instance" % path)
    return rows


def read_power(path):
    """Instance, internal, switching, leakage and total power from a table of the timer session."""
    rows = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5:
                    raise ValueError
                rows[plain(fields[0])] = [float(field) for field in fields[1:]]
            except ValueError:
                raise BreakdownError("%s:%d: not read: %s" % (path, number, line.rstrip("\n")))
    return rows


class Layout:
    def __init__(self, path):
        self.master = {}
        self.pins = defaultdict(list)          # instance: (pin, net, direction)
        self.net_loads = defaultdict(list)     # net: (instance, pin)
        self.net_drivers = defaultdict(list)   # net: instance, or None for a port
        with open(need(path)) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cell" and len(fields) == 3:
                    self.master[plain(fields[1])] = fields[2]
                elif fields[0] == "pin" and len(fields) == 5 and fields[4] in ("INPUT", "OUTPUT", "INOUT"):
                    net, instance, pin, direction = fields[1], plain(fields[2]), fields[3], fields[4]
                    self.pins[instance].append((pin, net, direction))
                    if direction == "OUTPUT":
                        self.net_drivers[net].append(instance)
                    else:
                        self.net_loads[net].append((instance, pin))
                elif fields[0] == "port" and len(fields) == 4 and fields[3] in ("INPUT", "OUTPUT", "INOUT"):
                    if fields[3] != "OUTPUT":
                        self.net_drivers[fields[1]].append(None)
                else:
                    raise BreakdownError("%s:%d: not read: %s" % (path, number, line.rstrip("\n")))
        if not self.master:
            raise BreakdownError("%s: no cell" % path)

    def outputs(self, instance):
        return [net for pin, net, direction in self.pins[instance] if direction == "OUTPUT"]

    def inputs(self, instance):
        return [(pin, net) for pin, net, direction in self.pins[instance] if direction != "OUTPUT"]


def macro_clock_pins(folder):
    """Clock pins of each macro view that the sign-off power run read."""
    views = sorted(name for name in os.listdir(folder) if re.fullmatch(r"macro\d+\.lib", name))
    if not views:
        raise BreakdownError("no macro views in %s" % folder)
    pins = {}
    for view in views:
        with open(os.path.join(folder, view)) as handle:
            text = handle.read()
        library = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", text, re.M)
        if not library:
            raise BreakdownError("%s: no library name" % view)
        heads = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text))
        clocks = set()
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            if re.search(r"\bclock\s*:\s*true\s*;", text[head.end():end]):
                clocks.add(head.group(1))
        if not clocks:
            raise BreakdownError("%s: no clock pin" % view)
        pins[library.group(1)] = clocks
    return pins


# UNITS
def unit_of(name):
    if "." not in name:
        return None
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return OTHERS


def shares(counts):
    total = sum(counts.values())
    return {unit: count / total for unit, count in counts.items()}


class Assigner:
    def __init__(self, layout, registers, macro_pins):
        self.layout = layout
        self.registers = registers
        self.macro_pins = macro_pins
        self.kind = {}
        for instance, master in layout.master.items():
            if instance in registers:
                self.kind[instance] = "register"
            elif master in macro_pins:
                self.kind[instance] = "macro"
            elif CLOCK_GATE.match(master):
                self.kind[instance] = "clock_gate"
            elif not layout.pins[instance]:
                self.kind[instance] = "physical"
            else:
                self.kind[instance] = "logic"
        self.find_clock_tree()

    def is_clock_pin(self, instance, pin):
        kind = self.kind[instance]
        if kind in ("register", "clock_gate"):
            return pin == CELL_CLOCK_PIN
        if kind == "macro":
            return pin in self.macro_pins[self.layout.master[instance]]
        return False

    def find_clock_tree(self):
        """Nets that reach a clock pin of a register, macro or clock gate without passing another
        sequential cell, and the cells that drive them."""
        self.clock_nets = set()
        self.clock_cells = set()
        pending = [net for instance, pins in self.layout.pins.items()
                   for pin, net, direction in pins if direction != "OUTPUT" and self.is_clock_pin(instance, pin)]
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for driver in self.layout.net_drivers[net]:
                if driver is None or self.kind[driver] != "logic":
                    continue
                self.clock_cells.add(driver)
                pending.extend(net for _, net in self.layout.inputs(driver))

    def sinks(self, net, memo):
        """Register and macro clock pins under a clock net, by unit, through buffers and clock gates."""
        if net in memo:
            return memo[net]
        memo[net] = Counter()
        found = Counter()
        for instance, pin in self.layout.net_loads[net]:
            kind = self.kind[instance]
            if not self.is_clock_pin(instance, pin) and instance not in self.clock_cells:
                continue
            if kind in ("register", "macro"):
                found[self.sink_unit(instance)] += 1
            else:
                for output in self.layout.outputs(instance):
                    found.update(self.sinks(output, memo))
        memo[net] = found
        return found

    def sink_unit(self, instance):
        unit = unit_of(instance)
        if unit is None:
            unit = self.flat_register_unit.get(instance, OTHERS)
        return unit

    def endpoint_unit(self, instance):
        if self.kind[instance] in ("register", "macro", "clock_gate") and "." in instance:
            return unit_of(instance)
        return None

    def forward(self, start):
        """Units of the sequential cells that the output of start reaches through the fewest data cells."""
        seen = {start}
        nets = self.layout.outputs(start)
        while nets:
            reached = {}
            following = []
            for net in nets:
                for instance, pin in self.layout.net_loads[net]:
                    if instance in seen or instance in self.clock_cells:
                        continue
                    unit = self.endpoint_unit(instance)
                    if unit is not None:
                        reached[instance] = unit
                    elif self.kind[instance] == "logic":
                        seen.add(instance)
                        following.extend(self.layout.outputs(instance))
            if reached:
                return Counter(reached.values())
            nets = following
        return None

    def backward(self, start):
        """Units of the sequential cells that drive start through the fewest data cells."""
        seen = {start}
        nets = [net for _, net in self.layout.inputs(start)]
        while nets:
            reached = {}
            following = []
            for net in nets:
                for instance in self.layout.net_drivers[net]:
                    if instance is None or instance in seen or instance in self.clock_cells:
                        continue
                    unit = self.endpoint_unit(instance)
                    if unit is not None:
                        reached[instance] = unit
                    elif self.kind[instance] == "logic":
                        seen.add(instance)
                        following.extend(net for _, net in self.layout.inputs(instance))
            if reached:
                return Counter(reached.values())
            nets = following
        return None

    def assign(self):
        """Unit shares and the rule that gave them, for every instance."""
        result = {}
        self.flat_register_unit = {}

        # Named cells
        for instance in self.layout.master:
            if "." in instance:
                result[instance] = ({unit_of(instance): 1.0}, "name")

        # Data cells, and the registers without a name
        for instance, kind in self.kind.items():
            if instance in result or instance in self.clock_cells or kind == "physical":
                continue
            counts = self.forward(instance)
            rule = "forward"
            if counts is None:
                counts = self.backward(instance)
                rule = "backward"
            if counts is None:
                result[instance] = ({OTHERS: 1.0}, "unassigned")
                continue
            result[instance] = (shares(counts), rule)
            if kind == "register":
                self.flat_register_unit[instance] = counts.most_common(1)[0][0]

        # Clock tree
        memo = {}
        for instance in self.clock_cells:
            counts = Counter()
            for output in self.layout.outputs(instance):
                counts.update(self.sinks(output, memo))
            if counts:
                result[instance] = (shares(counts), "clock sinks")
            else:
                result[instance] = ({OTHERS: 1.0}, "unassigned")

        for instance, kind in self.kind.items():
            if kind == "physical":
                result[instance] = ({OTHERS: 1.0}, "physical")
        return result


# TABLE
def breakdown(args):
    power_folder = os.path.join(args.signoff, "power")
    signoff = read_instances(os.path.join(power_folder, "instances.tsv"))
    macro_pins = macro_clock_pins(power_folder)
    need(os.path.join(args.dir, "timer.done"))
    layout = Layout(os.path.join(args.dir, "connectivity.tsv"))
    session = read_power(os.path.join(args.dir, "power_signoff.tsv"))
    clock_pins = read_power(os.path.join(args.dir, "power_clock_pins.tsv"))

    # Same instances everywhere
    for name, names in (("the layout", layout.master), ("the timer session", session)):
        missing = sorted(instance for instance in signoff if instance not in names)
        if missing:
            raise BreakdownError("%d instances of the sign-off table are not in %s (first: %s)" %
                                 (len(missing), name, missing[0]))
        extra = sorted(instance for instance in names if instance not in signoff)
        if extra:
            raise BreakdownError("%d instances of %s have no row in the sign-off table (first: %s)" %
                                 (len(extra), name, extra[0]))
    for instance, row in signoff.items():
        if row[0] != layout.master[instance]:
            raise BreakdownError("%s is %s in the table and %s in the layout" %
                                 (instance, row[0], layout.master[instance]))
    if not clock_pins:
        raise BreakdownError("no register in %s" % os.path.join(args.dir, "power_clock_pins.tsv"))
    for instance in clock_pins:
        if instance not in signoff:
            raise BreakdownError("register %s is not in the sign-off table" % instance)

    # The clock pin figures come from the timer session, so it must first give the sign-off table's figures.
    table_sum = sum(row[4] for row in signoff.values())
    if table_sum <= 0:
        raise BreakdownError("the sign-off table sums to %g W" % table_sum)
    session_sum = sum(row[3] for row in session.values())
    session_gap = (session_sum - table_sum) / table_sum
    if abs(session_gap) > TOLERANCE:
        raise BreakdownError("the timer session gives %.3f mW where the sign-off table sums to %.3f mW" %
                             (session_sum * 1e3, table_sum * 1e3))
    register_internal = sum(signoff[instance][1] for instance in clock_pins)
    register_session = sum(session[instance][0] for instance in clock_pins)

    assigner = Assigner(layout, set(clock_pins), macro_pins)
    assignment = assigner.assign()

    # Power by unit and kind
    table = {unit: Counter() for unit in ROWS}
    registers = Counter()
    rules = Counter()
    split = Counter()
    rule_power = Counter()
    negative_data = [0, 0.0, 0.0]
    macro_leakage = 0.0
    cells_out = []
    for instance, (master, internal, switching, leakage, total) in signoff.items():
        kind = assigner.kind[instance]
        parts = Counter()
        if kind == "register":
            # The clock pin's part is the register's internal power in the session with its data pins held
            # still. The rest of its internal power and its output switching are data.
            clock = clock_pins[instance][0]
            parts["register_clock"] = clock
            parts["register_data"] = internal - clock + switching
            if internal < clock:
                negative_data[0] += 1
                negative_data[1] += (internal - clock) * 1e3
                negative_data[2] = max(negative_data[2], (session[instance][0] - internal) * 1e9)
        elif kind == "macro":
            parts["macros"] = internal + switching
            macro_leakage += leakage
        elif kind == "clock_gate":
            parts["clock_gates"] = internal + switching
        elif instance in assigner.clock_cells:
            parts["clock_tree"] = internal + switching
        else:
            parts["logic"] = internal + switching
        parts["leakage"] = leakage

        unit_shares, rule = assignment[instance]
        rules[(rule, "clock" if instance in assigner.clock_cells else kind)] += 1
        rule_power[rule] += total
        if len(unit_shares) > 1:
            split[rule] += 1
        for unit, share in unit_shares.items():
            for column, watts in parts.items():
                table[unit][column] += share * watts
        if kind == "register":
            owner = max(unit_shares, key=unit_shares.get)
            registers[owner] += 1
        if "." not in instance and kind != "physical":
            cells_out.append("%s\t%s\t%s\t%s\t%s" % (instance, master, rule, ",".join(
                "%s:%.4f" % (unit, share) for unit, share in sorted(unit_shares.items())), total))

    # Totals
    grand = sum(sum(row.values()) for row in table.values())
    gap = (grand - table_sum) / table_sum
    if abs(gap) > TOLERANCE:
        raise BreakdownError("the table adds up to %.3f mW where the sign-off table sums to %.3f mW (%+.2f%%)" %
                             (grand * 1e3, table_sum * 1e3, 100 * gap))

    lines = report(args, table, registers, rules, split, rule_power, table_sum, grand, session_gap,
                   register_internal, register_session, negative_data, macro_leakage, assigner)

    with open(os.path.join(args.dir, "breakdown.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.dir, "breakdown.tsv"), "w") as handle:
        handle.write("\t".join(["unit", "registers"] + [key + "_mw" for key, _ in KINDS] + ["total_mw"]) + "\n")
        for unit in ROWS:
            values = [table[unit][key] * 1e3 for key, _ in KINDS]
            handle.write("\t".join([unit, str(registers[unit])] + ["%.6f" % value for value in values] +
                                   ["%.6f" % sum(values)]) + "\n")
    with open(os.path.join(args.dir, "flat_cells.tsv"), "w") as handle:
        handle.write("instance\tcell\trule\tunits\ttotal_w\n")
        handle.write("\n".join(sorted(cells_out)) + "\n")
    print("\n".join(lines))
    return 0


def shown(value):
    # A sum of tiny negative parts would print as -0.000
    return round(value, 3) + 0.0


def report(args, table, registers, rules, split, rule_power, table_sum, grand, session_gap,
           register_internal, register_session, negative_data, macro_leakage, assigner):
    lines = ["Trial-window power of %s by unit and kind, in mW" % os.path.abspath(args.signoff), ""]
    width = max(len(unit) for unit in ROWS)
    heading = ("%-*s %9s" % (width, "unit", "registers") + "".join(" %11s" % label for _, label in KINDS) +
               " %9s" % "total")
    lines += [heading, "-" * len(heading)]
    columns = Counter()
    for unit in ROWS:
        values = [table[unit][key] * 1e3 for key, _ in KINDS]
        for (key, _), value in zip(KINDS, values):
            columns[key] += value
        lines.append("%-*s %9d" % (width, unit, registers[unit]) +
                     "".join(" %11.3f" % shown(value) for value in values) + " %9.3f" % shown(sum(values)))
    lines.append("-" * len(heading))
    lines.append("%-*s %9d" % (width, "total", sum(registers.values())) +
                 "".join(" %11.3f" % shown(columns[key]) for key, _ in KINDS) + " %9.3f" % shown(sum(columns.values())))
    lines.append("")

    # Sums and the sign-off figures
    lines.append("Table total %.3f mW against %.3f mW summed over the sign-off instance table (%+.4f%%)." %
                 (grand * 1e3, table_sum * 1e3, 100 * (grand - table_sum) / table_sum))
    figures = {}
    report_path = os.path.join(args.signoff, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            figures = json.load(handle).get("figures", {})
    if {"power_mw", "clock_power_mw", "sequential_power_mw"} <= set(figures):
        lines.append("The sign-off report gives power_mw %.3f, clock_power_mw %.3f and sequential_power_mw %.3f;"
                     % (figures["power_mw"], figures["clock_power_mw"], figures["sequential_power_mw"]))
        lines.append("here the clock tree and gates make %.3f mW and the registers' own power %.3f mW." %
                     (columns["clock_tree"] + columns["clock_gates"],
                      columns["register_clock"] + columns["register_data"]))
    macros = sum(1 for kind in assigner.kind.values() if kind == "macro")
    lines.append("Leakage %.3f mW, of which the %d macros %.3f mW." % (columns["leakage"], macros, macro_leakage * 1e3))
    latches = sum(1 for instance in assigner.registers if re.match(r"^D[HL]L", assigner.layout.master[instance]))
    lines.append("Registers: %d flip-flops and %d latches." % (len(assigner.registers) - latches, latches))
    lines.append("")

    # Kinds
    buffers = sum(1 for instance in assigner.clock_cells
                  if re.match(r"^(BUF|INV|CKINV|HB)", assigner.layout.master[instance]))
    lines.append("Kinds:")
    lines.append("  clock tree   cells that drive a net of the clock network: %d, of which %d buffers and inverters" %
                 (len(assigner.clock_cells), buffers))
    lines.append("  clock gates  the clock gate cells")
    lines.append("  reg clock    internal power of each register with every pin but its clock held still")
    lines.append("  reg data     the rest of the register's internal power, and its output switching")
    lines.append("  logic        combinational, buffer, repair and tie cells off the clock network")
    lines.append("  macros       internal and switching power of the SRAM macros")
    lines.append("  leakage      leakage of every cell and macro")
    lines.append("")
    lines.append("Register clock pins: our own timer session on the same layout, parasitics and activity sets the")
    lines.append("data inputs and outputs of every register to no toggles at their own duty, and the internal power")
    lines.append("left on a register is taken as its clock pin's part. Before that change the session gives the")
    lines.append("sign-off total within %+.4f%%, and %.3f mW of register internal power against %.3f mW." %
                 (100 * session_gap, register_session * 1e3, register_internal * 1e3))
    if negative_data[0]:
        lines.append("On %d registers the data part comes out below zero, %.4f mW in all. The session's own figure" %
                     tuple(negative_data[:2]))
        lines.append("for their internal power lies up to %.2f nW above the sign-off table's." % negative_data[2])
    lines.append("")

    # Rules
    text = {"name": "by hierarchical name",
            "clock sinks": "clock tree, in proportion to the register and macro clock pins under it",
            "forward": "by the first sequential cells that the output reaches, in proportion",
            "backward": "by the nearest sequential cells that drive an input",
            "unassigned": "unassigned, counted in others",
            "physical": "fill, tap and decap cells without signal pins"}
    lines.append("Units of the cells:")
    for rule in ["name", "clock sinks", "forward", "backward", "unassigned", "physical"]:
        count = sum(number for (name, _), number in rules.items() if name == rule)
        detail = ", %d of them split over several units" % split[rule] if split[rule] else ""
        lines.append("  %-11s %7d cells %8.3f mW  %s%s" % (rule, count, rule_power[rule] * 1e3, text[rule], detail))
    flat_registers = sum(number for (name, kind), number in rules.items() if kind == "register" and name != "name")
    lines.append("A register counts whole in the unit with its largest share. %d registers have no hierarchical name"
                 % flat_registers)
    lines.append("and follow the rules of the data cells. Others holds every unassigned cell and the named cells of")
    scopes = sorted({instance.rsplit(".", 1)[0] for instance in assigner.layout.master
                     if "." in instance and unit_of(instance) == OTHERS})
    lines.append("%s." % ", ".join(scopes))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--dir", required=True, help="folder of the timer session's tables")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except (BreakdownError, OSError, ValueError) as error:
        print("power_breakdown: FAIL: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
