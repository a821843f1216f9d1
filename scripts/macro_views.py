#!/usr/bin/env python3
"""Derive run-time copies of the four macro Liberty views with the sheet's clock energy."""
import argparse
import os
import re
import sys

CLOCK_HZ = 1.4e9

# Sheet figures at one access a cycle, in mW. The two-port macro spends its
# share on two clock pins.
MACROS = {
    "fakeram_256x64": (1.5, ["clk"]),
    "fakeregfile_32x46": (0.8, ["rclk", "wclk"]),
    "fakeram7_128x64": (0.8, ["clk"]),
    "fakeram7_256x32": (0.8, ["clk"]),
}


def edge_energy_pj(milliwatts, pins):
    # one rising and one falling edge on each pin per access
    return milliwatts * 1e-3 / CLOCK_HZ / (2 * len(pins)) * 1e12


def rewrite(text, pins, energy):
    count = 0
    for pin in pins:
        start = re.search(r"pin\(%s\)\s*\{" % pin, text)
        if not start:
            raise SystemExit("no pin %s" % pin)
        end = text.index("pin(", start.end()) if "pin(" in text[start.end():] else len(text)
        block = text[start.start():end]
        power = block.index("internal_power")
        head = block[:power]
        tail = block[power:]
        tail, n = re.subn(r'(_power\([^)]*\)\s*\{[^}]*?)values \("[0-9.]+, [0-9.]+"\)',
                          r'\g<1>values ("%.4f, %.4f")' % (energy, energy), tail)
        new = head + tail
        if n != 2:
            raise SystemExit("pin %s: expected rise and fall power, found %d tables" % (pin, n))
        text = text[:start.start()] + new + text[end:]
        count += n
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, (milliwatts, pins) in MACROS.items():
        with open(os.path.join(args.kit, name + ".lib")) as handle:
            text = handle.read()
        energy = edge_energy_pj(milliwatts, pins)
        text, count = rewrite(text, pins, energy)
        with open(os.path.join(args.out, name + ".lib"), "w") as handle:
            handle.write(text)
        print("%s: %d clock power tables set to %.4f pJ an edge" % (name, count, energy))
    return 0


if __name__ == "__main__":
    sys.exit(main())
