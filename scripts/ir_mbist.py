#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys


class DumpError(Exception):
    pass


# VALUE CHANGE DUMP
class Signal:
    def __init__(self, name, width, msb, lsb):
        self.name = name
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def bit_names(self):
        # most significant bit first, as the dump writes vectors
        if self.width == 1 and self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return ["%s[%d]" % (self.name, index) for index in range(self.msb, self.lsb + step, step)]


def read_header(path):
    """Signals by identifier, and the time unit in ps."""
    if not os.path.isfile(path):
        raise DumpError("no dump %s" % path)
    signals = {}
    scope = []
    unit_ps = None
    with open(path) as handle:
        text = ""
        for line in handle:
            text += line
            if "$enddefinitions" in line:
                break
        else:
            raise DumpError("%s: no end of definitions" % path)
    for match in re.finditer(r"\$(\w+)(.*?)\$end", text, re.S):
        keyword, body = match.group(1), match.group(2).split()
        if keyword == "scope":
            scope.append(body[1])
        elif keyword == "upscope":
            scope.pop()
        elif keyword == "timescale":
            scale = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", "".join(body))
            if not scale:
                raise DumpError("%s: timescale %s not read" % (path, " ".join(body)))
            unit_ps = int(scale.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[scale.group(2)]
        elif keyword == "var":
            kind, width, code, name = body[0], int(body[1]), body[2], body[3]
            if kind in ("parameter", "real", "event", "string"):
                continue
            msb = lsb = None
            if len(body) > 4:
                bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", body[4])
                if not bounds:
                    raise DumpError("%s: range %s of %s not read" % (path, body[4], name))
                msb = int(bounds.group(1))
                lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
            elif width > 1:
                msb, lsb = width - 1, 0
            signals.setdefault(code, []).append(Signal(".".join(scope + [name]), width, msb, lsb))
    if unit_ps is None:
        raise DumpError("%s: no timescale" % path)
    return signals, unit_ps


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def scan(path, wanted, windows, track=()):
    """Rises and falls of each bit of the wanted identifiers inside each window (start, end), and the
    full list of changes of the tracked identifiers."""
    counts = {code: [[[0, 0] for _ in range(width)] for _ in windows] for code, width in wanted.items()}
    changes = {code: [] for code in track}
    values = {}
    time = 0
    active = [index for index, (start, end) in enumerate(windows) if start <= 0 < end]
    in_body = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not in_body:
                in_body = "$enddefinitions" in line
                continue
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
                active = [index for index, (start, end) in enumerate(windows) if start <= time < end]
                continue
            if head in "01xXzZ":
                value, code = head, line[1:]
            elif head in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    raise DumpError("%s:%d: not read: %s" % (path, number, line))
                value, code = parts
            elif head in "rR" or head == "$":
                continue
            else:
                raise DumpError("%s:%d: not read: %s" % (path, number, line))
            if code in changes:
                changes[code].append((time, value))
            if code not in counts:
                continue
            width = wanted[code]
            new = widen(value, width)
            old = values.get(code)
            values[code] = new
            if old is None or not active or old == new:
                continue
            for bit, (before, after) in enumerate(zip(old, new)):
                if before == after:
                    continue
                edge = 0 if (before, after) == ("0", "1") else 1 if (before, after) == ("1", "0") else None
                if edge is None:
                    continue
                for index in active:
                    counts[code][index][bit][edge] += 1
    if not in_body:
        raise DumpError("%s: no value changes" % path)
    return counts, changes, time


def rising_times(changes):
    times = []
    last = None
    for time, value in changes:
        if last == "0" and value == "1":
            times.append(time)
        last = value
    return times


def high_intervals(changes, end_time):
    intervals = []
    start = None
    for time, value in changes:
        if value == "1" and start is None:
            start = time
        elif value != "1" and start is not None:
            intervals.append((start, time))
            start = None
    if start is not None:
        intervals.append((start, end_time))
    return intervals


def find_code(signals, name):
    for code, entries in signals.items():
        if any(signal.name == name for signal in entries):
            return code
    raise DumpError("no signal %s in the dump" % name)


# MACROS
def liberty_pins(path):
    """Pin and bus names of a Liberty view with their direction."""
    if not os.path.isfile(path):
        raise DumpError("no Liberty view %s" % path)
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\((\w+)\)\s*\{", text):
        direction = re.search(r"direction\s*:\s*(\w+)", text[match.end():])
        if not direction:
            raise DumpError("%s: pin %s has no direction" % (path, match.group(2)))
        pins[match.group(2)] = direction.group(1)
    return pins


def find_macros(signals, scope, views, masters):
    """Dump scopes that carry every pin of a macro view, keyed by instance name under the scope, with the
    clock pins and the directions of all pins. Views with the same pins cannot be told apart here, so
    the master is left to the layout."""
    names = {}
    for entries in signals.values():
        for signal in entries:
            parent, _, leaf = signal.name.rpartition(".")
            names.setdefault(parent, set()).add(leaf)
    prefix = scope + "."
    found = {}
    for master in masters:
        pins = liberty_pins(os.path.join(views, master + ".lib"))
        for parent, leaves in names.items():
            if parent.startswith(prefix) and set(pins) <= leaves:
                found[parent[len(prefix):]] = (masters[master][1], pins)
    return found


def read_window(path):
    if not os.path.isfile(path):
        raise DumpError("no bench log %s" % path)
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", open(path).read(), re.M))
    try:
        start, end = float(figures["trial_start_ns"]), float(figures["trial_end_ns"])
    except (KeyError, ValueError):
        raise DumpError("%s: no FIGURE trial_start_ns and trial_end_ns" % path)
    if not end > start:
        raise DumpError("%s: the trial phase ends at %s ns, before it starts at %s ns" % (path, end, start))
    return start, end


# ACTIVITY TABLES
def write_tables(args, signals, macros, groups, clocks):
    """One table of toggle rates for each group's window. With clocks == "bound" every clock pin of a
    macro in the group toggles on every cycle and the other macros stand still; with "dump" the macro
    clock pins take their rates from the dump like every other pin."""
    wanted = {}
    for code, entries in signals.items():
        if any(signal.name.startswith(args.scope + ".") for signal in entries):
            wanted[code] = entries[0].width
    counts, _, last = scan(args.vcd, wanted, [group["window"] for group in groups])
    for group in groups:
        if last < group["window"][1]:
            raise DumpError("the dump ends inside the window of %s" % group["name"])

    os.makedirs(args.out, exist_ok=True)
    prefix = args.scope + "."
    summary = []
    for index, group in enumerate(groups, 1):
        cycles = group["cycles"]
        path = os.path.join(args.out, "group%d.tsv" % index)
        rows = 0
        measured = {}
        gates = {}
        with open(path, "w") as handle:
            for code, entries in signals.items():
                if code not in counts:
                    continue
                per_bit = counts[code][index - 1]
                for signal in entries:
                    if not signal.name.startswith(prefix):
                        continue
                    local = signal.name[len(prefix):]
                    owner, _, pin = local.rpartition(".")
                    shown = Signal(local, signal.width, signal.msb, signal.lsb)
                    for name, (rises, falls) in zip(shown.bit_names(), per_bit):
                        rate = (rises + falls) / cycles
                        if pin == "gated_clk":
                            gates[owner] = rate
                            continue
                        if owner in macros:
                            clock_pins, pins = macros[owner]
                            if pin in clock_pins:
                                measured["%s/%s" % (owner, pin)] = rate
                                continue
                            if pins.get(pin) != "output":
                                continue
                            handle.write("pin\t%s/%s\t%.6f\n" % (owner, name[len(owner) + 1:], rate))
                        elif "." not in local:
                            handle.write("port\t%s\t%.6f\n" % (name, rate))
                        else:
                            handle.write("signal\t%s\t%.6f\n" % (name, rate))
                        rows += 1
            # Every clock gate of the RTL takes its output's rate from the dump, and the tree below it with
            # it. The macro clock pins follow, so that the bound overrides them.
            if not gates:
                raise DumpError("no clock gate output (gated_clk) in the dump")
            for gate, rate in sorted(gates.items()):
                handle.write("gate\t%s\t%.6f\n" % (gate, rate))
            for instance, (clock_pins, _) in sorted(macros.items()):
                for pin in clock_pins:
                    if clocks == "bound":
                        rate = 2.0 if instance in group["macros"] else 0.0
                    else:
                        rate = measured.get("%s/%s" % (instance, pin))
                        if rate is None:
                            raise DumpError("clock pin %s/%s is not in the dump" % (instance, pin))
                    handle.write("clock\t%s/%s\t%.6f\n" % (instance, pin, rate))
        summary.append({"group": index, "name": group["name"], "start_ns": round(group["start_ns"], 3),
                        "end_ns": round(group["end_ns"], 3), "cycles": cycles, "macros": group["macros"],
                        "bits": rows, "clocks": clocks, "gates": len(gates),
                        "measured_clock_duty": {pin: round(rate / 2, 4) for pin, rate in sorted(measured.items())}})
        print("%s: %d macros, %.1f to %.1f ns, %d cycles, %d bits, macro clocks %s" %
              (group["name"], len(group["macros"]), group["start_ns"], group["end_ns"], cycles, rows,
               "at the bound" if clocks == "bound" else "from the dump"))
    with open(os.path.join(args.out, "groups.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


def clock_edges(signals, args, end_code=()):
    clock = find_code(signals, "%s.%s" % (args.scope, args.clock))
    _, changes, end_time = scan(args.vcd, {}, [], track={clock} | set(end_code))
    return rising_times(changes[clock]), changes, end_time


# ACTIVITY IN THE MEMORY TEST
def activity(args):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from macro_views import MACROS

    signals, unit_ps = read_header(args.vcd)
    macros = find_macros(signals, args.scope, args.views, MACROS)
    if not macros:
        raise DumpError("no macro found under %s in %s" % (args.scope, args.vcd))

    # The controller of each macro is busy while its March test runs. Macros that start on the same
    # cycle form a group, and the group peaks while all of them are still busy.
    busy = {}
    for instance in macros:
        wrapper = instance.rpartition(".")[0]
        busy[instance] = find_code(signals, "%s.%s.%s" % (args.scope, wrapper, args.busy))
    edges, changes, end_time = clock_edges(signals, args, set(busy.values()))
    starts = {}
    for instance, code in busy.items():
        runs = high_intervals(changes[code], end_time)
        if not runs:
            raise DumpError("the memory test of %s never ran in %s" % (instance, args.vcd))
        starts.setdefault(runs[0][0], []).append((instance, runs[0][1]))
    groups = []
    for start in sorted(starts):
        members = sorted(starts[start])
        end = min(finish for _, finish in members)
        cycles = sum(1 for edge in edges if start <= edge < end)
        if cycles < args.min_cycles:
            raise DumpError("group starting at %d ps holds all its macros for only %d cycles" % (start * unit_ps, cycles))
        groups.append({"name": "group %d" % (len(groups) + 1), "start_ns": start * unit_ps / 1e3,
                       "end_ns": end * unit_ps / 1e3, "cycles": cycles, "window": (start, end),
                       "macros": [name for name, _ in members]})
    write_tables(args, signals, macros, groups, args.clocks)
    return 0


# ACTIVITY IN THE TRIAL PHASE
def window(args):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from macro_views import MACROS

    start_ns, end_ns = read_window(args.log)
    signals, unit_ps = read_header(args.vcd)
    macros = find_macros(signals, args.scope, args.views, MACROS)
    if not macros:
        raise DumpError("no macro found under %s in %s" % (args.scope, args.vcd))
    start, end = round(start_ns * 1e3 / unit_ps), round(end_ns * 1e3 / unit_ps)
    edges, _, end_time = clock_edges(signals, args)
    if end_time < end:
        raise DumpError("the dump ends at %d ps, inside the trial phase" % (end_time * unit_ps))
    cycles = sum(1 for edge in edges if start <= edge < end)
    if cycles < args.min_cycles:
        raise DumpError("the trial phase holds only %d cycles" % cycles)
    group = {"name": "trial phase", "start_ns": start_ns, "end_ns": end_ns, "cycles": cycles,
             "window": (start, end), "macros": sorted(macros)}
    write_tables(args, signals, macros, [group], "dump")
    return 0


# VERDICT
def read_voltages(path):
    if not os.path.isfile(path):
        raise DumpError("no voltage file %s: the grid analysis did not run" % path)
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or [cell.strip() for cell in rows[0]][-1] != "Voltage":
        raise DumpError("%s: no header with a Voltage column" % path)
    voltages = []
    for number, row in enumerate(rows[1:], 2):
        try:
            voltages.append((float(row[-1]), row[0].replace("\\", ""), float(row[-3]), float(row[-2])))
        except (ValueError, IndexError):
            raise DumpError("%s:%d: not read: %s" % (path, number, ",".join(row)))
    if not voltages:
        raise DumpError("%s: no pin voltages" % path)
    return voltages


def read_power(path):
    if not os.path.isfile(path):
        raise DumpError("no power file %s" % path)
    power = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("\t")
            try:
                power[fields[0]] = float(fields[1])
            except (ValueError, IndexError):
                raise DumpError("%s:%d: not read: %s" % (path, number, line.rstrip()))
    for key in ("total", "macro", "logic", "activity_matched", "activity_guessed"):
        if key not in power:
            raise DumpError("%s: no %s" % (path, key))
    return power


def judge(args):
    with open(os.path.join(args.dir, "groups.json")) as handle:
        groups = json.load(handle)
    if not groups:
        raise DumpError("no group in %s" % args.dir)
    done = os.path.join(args.dir, "analysis.done")
    if not os.path.isfile(done):
        raise DumpError("the grid analysis did not finish (no %s)" % done)
    failed = False
    lines = []
    for group in groups:
        index = group["group"]
        power = read_power(os.path.join(args.dir, "power_group%d.tsv" % index))
        for net, supply in (("VDD", args.supply), ("VSS", 0.0)):
            voltages = read_voltages(os.path.join(args.dir, "voltage_group%d_%s.csv" % (index, net)))
            worst = min(voltages) if supply > 0 else max(voltages)
            drop = abs(supply - worst[0])
            if not math.isfinite(drop) or drop < 0:
                raise DumpError("group %d, %s: worst drop %r is not a drop" % (index, net, drop))
            scaled = drop * args.scale
            percent = 100 * scaled / args.supply
            verdict = "pass" if percent <= args.limit else "FAIL"
            failed |= verdict == "FAIL"
            lines.append("%5d %6d %10.2f %9.2f %4s %9.2f %9.2f %7.2f  %-4s  %s at (%.1f, %.1f)" %
                         (index, len(group["macros"]), power["total"] * 1e3, power["macro"] * 1e3, net,
                          drop * 1e3, scaled * 1e3, percent, verdict, worst[1], worst[2], worst[3]))
        guessed = power["activity_guessed"]
        print("group %d: %d cycles from %.1f ns, %d registers with dumped activity, %d at a mean rate" %
              (index, group["cycles"], group["start_ns"], power["activity_matched"], guessed))
    print("group macros total_mW macro_mW  net  drop_mV  x%.2f_mV      %%  verdict  worst pin" % args.scale)
    for line in lines:
        print(line)
    print("limit %.1f%% of %.2f V at %.2f times the memory test power" % (args.limit, args.supply, args.scale))
    return 1 if failed else 0


def read_groups(folder):
    path = os.path.join(folder, "groups.json")
    if not os.path.isfile(path):
        raise DumpError("no activity summary %s" % path)
    with open(path) as handle:
        groups = json.load(handle)
    if not groups:
        raise DumpError("no group in %s" % folder)
    if not os.path.isfile(os.path.join(folder, "analysis.done")):
        raise DumpError("the power analysis in %s did not finish" % folder)
    return [(group, read_power(os.path.join(folder, "power_group%d.tsv" % group["group"]))) for group in groups]


def peak(args):
    functional = read_groups(args.func)
    if len(functional) != 1:
        raise DumpError("%s holds %d windows, expected the trial phase alone" % (args.func, len(functional)))
    trial, trial_power = functional[0]
    limit = trial_power["total"]
    print("%-12s %6s %7s %9s %9s %9s  verdict" % ("window", "macros", "cycles", "total_mW", "macro_mW", "of_peak"))
    print("%-12s %6d %7d %9.2f %9.2f %8.1f%%  reference" % (trial["name"], len(trial["macros"]), trial["cycles"],
                                                           limit * 1e3, trial_power["macro"] * 1e3, 100.0))
    failed = False
    for group, power in read_groups(args.mbist):
        if group.get("clocks") != "dump":
            raise DumpError("%s: the macro clocks of %s are not from the dump" % (args.mbist, group["name"]))
        share = 100 * power["total"] / limit
        verdict = "pass" if power["total"] <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print("%-12s %6d %7d %9.2f %9.2f %8.1f%%  %s" % (group["name"], len(group["macros"]), group["cycles"],
                                                        power["total"] * 1e3, power["macro"] * 1e3, share, verdict))
    print("limit: every memory test group at or below the trial-phase power")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("activity")
    step.add_argument("--vcd", required=True)
    step.add_argument("--views", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--scope", default="ppu_tb.dut")
    step.add_argument("--clock", default="clk")
    step.add_argument("--busy", default="bist_busy")
    step.add_argument("--min-cycles", type=int, default=100)
    step.add_argument("--clocks", choices=("bound", "dump"), default="bound")
    step = commands.add_parser("window")
    step.add_argument("--vcd", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--views", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--scope", default="ppu_tb.dut")
    step.add_argument("--clock", default="clk")
    step.add_argument("--min-cycles", type=int, default=100)
    step = commands.add_parser("peak")
    step.add_argument("--func", required=True)
    step.add_argument("--mbist", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--dir", required=True)
    step.add_argument("--supply", type=float, required=True)
    step.add_argument("--scale", type=float, required=True)
    step.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()
    try:
        return {"activity": activity, "window": window, "peak": peak, "judge": judge}[args.command](args)
    except (DumpError, OSError, json.JSONDecodeError) as error:
        print("ir_mbist: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
