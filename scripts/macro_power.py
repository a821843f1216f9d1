#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_mbist import DumpError, find_code, find_macros, read_header, read_window, scan  # noqa: E402
from macro_views import CLOCK_HZ, MACROS  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# A macro may differ from its expected power by 10%, or by one access on every port inside the window
# where that is more, because the window's ends can cut an access either way.
TOLERANCE = 0.10


def read_instances(path):
    if not os.path.isfile(path):
        raise DumpError("no instance power table %s" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise DumpError("%s: the header is not %s" % (path, " ".join(COLUMNS)))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            rows[fields[0]] = (fields[1], [float(field) for field in fields[2:]])
        except ValueError:
            raise DumpError("%s:%d: not read: %s" % (path, number, line))
    return rows


def pin_energy(path):
    """Mean rise and fall energy in pJ of each scalar pin that has internal power. The timer charges no
    internal power on the members of a bus, so buses are left out here too."""
    text = open(path).read()
    heads = list(re.finditer(r"\b(pin|bus)\((\w+)\)\s*\{", text))
    energy = {}
    for index, head in enumerate(heads):
        block = text[head.end():heads[index + 1].start() if index + 1 < len(heads) else len(text)]
        if head.group(1) != "pin":
            continue
        tables = {}
        for kind in ("rise", "fall"):
            found = re.search(r"%s_power\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"" % kind, block)
            if found:
                values = [float(value) for value in found.group(1).split(",")]
                tables[kind] = sum(values) / len(values)
        if tables:
            energy[head.group(2)] = (tables.get("rise", 0.0), tables.get("fall", 0.0))
    return energy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True, help="power/instances.tsv of a whole sign-off run")
    parser.add_argument("--vcd", required=True, help="dump of the RTL workload run")
    parser.add_argument("--log", required=True, help="log of the same run, with its FIGURE lines")
    parser.add_argument("--views", required=True, help="folder of the run-time macro views")
    parser.add_argument("--scope", default="ppu_tb.dut")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    try:
        return check(args)
    except (DumpError, OSError) as error:
        print("macro_power: %s" % error, file=sys.stderr)
        return 2


def check(args):
    instances = read_instances(args.tsv)
    start_ns, end_ns = read_window(args.log)
    signals, unit_ps = read_header(args.vcd)
    macros = find_macros(signals, args.scope, args.views, MACROS)
    layout = {name: row for name, row in instances.items() if row[0] in MACROS}
    if not layout:
        raise DumpError("%s holds no macro instance" % args.tsv)
    if set(layout) != set(macros):
        raise DumpError("the power table and the dump name different macros: only in the table %s, only in the dump %s"
                        % (sorted(set(layout) - set(macros)), sorted(set(macros) - set(layout))))

    # Toggles of every macro pin, and the core clock's rising edges, in the trial phase.
    codes = {}
    wanted = {}
    for instance, (_, pins) in macros.items():
        for pin in pins:
            code = find_code(signals, "%s.%s.%s" % (args.scope, instance, pin))
            codes[(instance, pin)] = code
            wanted[code] = next(signal.width for signal in signals[code])
    clock = find_code(signals, "%s.%s" % (args.scope, args.clock))
    wanted[clock] = 1
    window = (round(start_ns * 1e3 / unit_ps), round(end_ns * 1e3 / unit_ps))
    counts, _, last = scan(args.vcd, wanted, [window])
    if last < window[1]:
        raise DumpError("the dump ends at %d ps, inside the trial phase" % (last * unit_ps))
    cycles = counts[clock][0][0][0]
    if cycles == 0:
        raise DumpError("no %s edge between %.3f and %.3f ns" % (args.clock, start_ns, end_ns))
    window_ns = end_ns - start_ns

    energies = {}
    failed = []
    total_expected = total_signoff = 0.0
    print("trial phase %.3f to %.3f ns, %d cycles of %s" % (start_ns, end_ns, cycles, args.clock))
    print("%-30s %-18s %-15s %8s %8s %8s %8s %7s %s" % ("instance", "cell", "duty", "clock_mW", "pins_mW",
                                                         "expect", "signoff", "diff%", "verdict"))
    for instance in sorted(layout, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        master, (internal, switching, leakage, total) = layout[instance]
        sheet_mw, clock_pins = MACROS[master]
        # The sheet gives the power of one access a cycle at its own clock, so an access takes the same
        # energy at either grade, and the expectation follows the clock edges counted in the window.
        access_pj = sheet_mw * 1e-3 / CLOCK_HZ * 1e12
        if master not in energies:
            energies[master] = pin_energy(os.path.join(args.views, master + ".lib"))
        duties = []
        clock_mw = pins_mw = 0.0
        for pin in macros[instance][1]:
            bits = counts[codes[(instance, pin)]][0]
            if pin in clock_pins:
                duties.append(bits[0][0] / cycles)
                clock_mw += bits[0][0] * access_pj / len(clock_pins) / window_ns
            elif pin in energies[master]:
                rise, fall = energies[master][pin]
                pins_mw += sum(rises * rise + falls * fall for rises, falls in bits) / window_ns
        expected = clock_mw + pins_mw
        signoff = internal * 1e3
        difference = signoff - expected
        allowed = max(TOLERANCE * expected, access_pj / window_ns)
        verdict = "pass" if abs(difference) <= allowed else "FAIL"
        if verdict == "FAIL":
            failed.append(instance)
        total_expected += expected
        total_signoff += signoff
        shown = "%+.1f" % (100 * difference / expected) if expected > 0 else "-"
        print("%-30s %-18s %-15s %8.4f %8.4f %8.4f %8.4f %7s %s" % (instance, master, "/".join("%.3f" % duty for duty in duties),
                                                                    clock_mw, pins_mw, expected, signoff, shown, verdict))
    print("macros: expected %.3f mW, sign-off %.3f mW internal power; %d of %d outside %.0f%% or one access a port"
          % (total_expected, total_signoff, len(failed), len(layout), 100 * TOLERANCE))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
