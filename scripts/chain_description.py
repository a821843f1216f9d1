#!/usr/bin/env python3
"""Scan chain description of the routed netlist for the tester."""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import read_chain_file, NetlistError  # noqa: E402

CHAIN_COUNT = 24
MACRO_MASTERS = ("fakeram_256x64", "fakeregfile_32x46", "fakeram7_128x64", "fakeram7_256x32")
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
CLOCK_PORTS = ("clk", "axi_clk", "tap_tck")

STORAGE = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


# READERS

def read_directions(paths):
    """Master -> pin -> direction, from LEF."""
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = directions.setdefault(words[1], {})
            elif words[0] == "PIN" and master is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        header_end = text.find(");")
        if not text.startswith("module") or header_end < 0:
            raise NetlistError(f"{path}: no module header")
        self.ports = {}                     # net -> input or output
        for kind, high, low, name in PORT.findall(text):
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            self.ports.update((bit, kind) for bit in bits)
        self.cells = {}                     # instance -> (master, pin -> net)
        self.driver = {}                    # net -> (instance, pin)
        self.loads = defaultdict(list)      # net -> [(instance, pin)]
        for match in INSTANCE.finditer(text, header_end + 2):
            master, name, body = match.groups()
            if master in ("input", "output", "wire"):
                continue
            if master not in directions:
                raise NetlistError(f"{path}: no LEF view of {master} ({name})")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    pins.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
                elif net:
                    pins[pin] = net
            name = name.lstrip("\\")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{path}: {master} has no pin {pin} ({name})")
                if "'" in net:
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise NetlistError(f"{path}: no cell instances found")

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)


# CLOCK DOMAINS

def clock_port(netlist, net, cache):
    """The clock port behind a clock net, through buffers, inverters and clock gates."""
    path = []
    while net not in cache:
        path.append(net)
        if netlist.ports.get(net) == "input":
            cache[net] = net
            break
        driver = netlist.driver.get(net)
        if driver is None or len(path) > 200:
            cache[net] = None
            break
        master = netlist.master(driver[0])
        if CLOCK_GATE.match(master):
            net = netlist.pin(driver[0], "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pin(driver[0], "A")
        else:
            cache[net] = None
            break
    for step in path:
        cache[step] = cache[net]
    return cache[net]


# CHAINS

def trace_chain(netlist, chain):
    """Cells from scan_in to scan_out as (instance, kind, inversions up to its state, inversions after it)."""
    net = f"scan_out[{chain}]"
    if netlist.ports.get(net) != "output":
        raise NetlistError(f"no output port {net}")
    found = []
    after = 0
    while net != f"scan_in[{chain}]":
        driver = netlist.driver.get(net)
        if driver is None or len(found) > 100_000:
            raise NetlistError(f"chain {chain}: net {net} has no driver on the way to scan_in[{chain}]")
        name, pin = driver
        master = netlist.master(name)
        if BUFFER.match(master):
            net = netlist.pin(name, "A")
        elif INVERTER.match(master):
            after += 1
            net = netlist.pin(name, "A")
        elif SCAN_FLOP.match(master) and pin == "QN":
            after += 1
            found.append([name, "flop", after])
            net = netlist.pin(name, "SI")
        elif LOCKUP.match(master) and pin == "Q":
            found.append([name, "lockup", after])
            net = netlist.pin(name, "D")
        else:
            raise NetlistError(f"chain {chain}: net {net} is driven by {master} {name}/{pin}")
    found.reverse()
    return [(name, kind, after - unload, unload) for name, kind, unload in found], after


# CAPTURE X SOURCES

def macro_reach(netlist):
    """Scan flop -> macros whose read data reaches its D pin through combinational cells only."""
    reach = defaultdict(set)
    macros = sorted(name for name, (master, _) in netlist.cells.items() if master in MACRO_MASTERS)
    for macro in macros:
        outputs = [net for pin, net in netlist.cells[macro][1].items()
                   if netlist.driver.get(net) == (macro, pin)]
        seen = set(outputs)
        queue = deque(outputs)
        while queue:
            net = queue.popleft()
            for name, pin in netlist.loads.get(net, ()):
                master = netlist.master(name)
                if SCAN_FLOP.match(master) and pin == "D":
                    reach[name].add(macro)
                if STORAGE.match(master) or master in MACRO_MASTERS:
                    continue
                for out_pin, out_net in netlist.cells[name][1].items():
                    if netlist.driver.get(out_net) == (name, out_pin) and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
    return macros, reach


# OUTPUT

def write_description(path, sources, chains, macros, reach):
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/chain_description.py from {' and '.join(sources)}.\n")
        out.write("#\n"
                  "# Shift with scan_mode 1 and scan_en 1, clk and axi_clk both at the tester clock. Cells are in\n"
                  "# shift order: position 0 is next to scan_in. 'bit' counts the flops from scan_in; the lockup\n"
                  "# latches pass data in the same cycle and take no bit. A flop's value leaves scan_out on unload\n"
                  "# cycle 'out' (length - 1 - bit). 'load' is 1 where the value at scan_in reaches the cell's state\n"
                  "# inverted, 'unload' is 1 where the state reaches scan_out inverted, counting every flop's QN and\n"
                  "# every inverter on the path. 'X' marks a flop whose D input can take macro read data through\n"
                  "# combinational logic alone, so its captured value can be unknown and is masked after a capture.\n"
                  "# 'L' marks a lockup latch.\n")
        for chain, cells, total in chains:
            flops = [cell for cell in cells if cell[1] == "flop"]
            out.write(f"\nCHAIN {chain}  scan_in[{chain}] -> scan_out[{chain}]  length {len(flops)}  "
                      f"inversions {total} (parity {total % 2})  "
                      f"lockups {len(cells) - len(flops)}  X sources {sum(1 for cell in flops if cell[0] in reach)}\n")
            out.write(f"{'pos':>5} {'bit':>5} {'out':>5}  {'clock':<8} {'load':>4} {'unload':>6}  {'X':<2} cell\n")
            bit = 0
            for position, (name, kind, load, unload, clock) in enumerate(cells):
                if kind == "flop":
                    numbers = f"{bit:>5} {len(flops) - 1 - bit:>5}"
                    bit += 1
                    mark = "X" if name in reach else "-"
                else:
                    numbers = f"{'-':>5} {'-':>5}"
                    mark = "L"
                out.write(f"{position:>5} {numbers}  {clock:<8} {load % 2:>4} {unload % 2:>6}  {mark:<2} {name}"
                          + ("  (lockup latch)" if kind == "lockup" else "") + "\n")

        out.write("\nSUMMARY\n")
        header = f"{'chain':>5}  {'scan in':<12} {'scan out':<13} {'length':>6} {'clk':>5} {'axi_clk':>7} " \
                 f"{'lockups':>7} {'parity':>6} {'X sources':>9}\n"
        out.write(header)
        totals = Counter()
        for chain, cells, total in chains:
            flops = [cell for cell in cells if cell[1] == "flop"]
            row = Counter(length=len(flops), lockups=len(cells) - len(flops),
                          clk=sum(1 for cell in flops if cell[4] == "clk"),
                          axi_clk=sum(1 for cell in flops if cell[4] == "axi_clk"),
                          x=sum(1 for cell in flops if cell[0] in reach))
            totals.update(row)
            out.write(f"{chain:>5}  {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<13} {row['length']:>6} "
                      f"{row['clk']:>5} {row['axi_clk']:>7} {row['lockups']:>7} {total % 2:>6} {row['x']:>9}\n")
        out.write(f"{'total':>5}  {'':<12} {'':<13} {totals['length']:>6} {totals['clk']:>5} {totals['axi_clk']:>7} "
                  f"{totals['lockups']:>7} {'':>6} {totals['x']:>9}\n")

        out.write("\nCAPTURE X SOURCES BY MACRO\n")
        out.write("# A flop fed by several macros counts under each.\n")
        for macro in macros:
            out.write(f"{sum(1 for found in reach.values() if macro in found):>6}  {macro}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist after the ECO stage")
    parser.add_argument("chains", help="stitch order written by the scan stitching stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    args = parser.parse_args()

    start = time.time()
    try:
        lefs = [os.path.join(args.platform, "lef", name) for name in CELL_LEFS + tuple(m + ".lef" for m in MACRO_MASTERS)]
        for path in lefs + [args.netlist, args.chains]:
            if not os.path.isfile(path):
                raise NetlistError(f"missing input {path}")
        netlist = Netlist(args.netlist, read_directions(lefs))
        listed = read_chain_file(args.chains)
        if sorted(listed) != list(range(CHAIN_COUNT)):
            raise NetlistError(f"{args.chains} lists chains {sorted(listed)}, not 0 to {CHAIN_COUNT - 1}")

        cache = {}
        chains = []
        faults = []
        in_chains = set()
        for chain in range(CHAIN_COUNT):
            cells, total = trace_chain(netlist, chain)
            names = [cell[0] for cell in cells]
            in_chains.update(names)
            expected = [cell for _, cell, _ in listed[chain]]
            if names != expected:
                first = next((i for i, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                             min(len(names), len(expected)))
                faults.append(f"chain {chain}: the netlist has {names[first] if first < len(names) else 'the end'} "
                              f"at position {first}, the stitch order "
                              f"{expected[first] if first < len(expected) else 'the end'}")
                continue
            described = []
            for (name, kind, load, unload), (_, _, listed_clock) in zip(cells, listed[chain]):
                clock = clock_port(netlist, netlist.pin(name, "CLK"), cache)
                if clock not in CLOCK_PORTS:
                    faults.append(f"chain {chain}: clock of {name} reaches no clock port")
                elif clock != listed_clock:
                    faults.append(f"chain {chain}: {name} is clocked by {clock}, the stitch order says {listed_clock}")
                described.append((name, kind, load, unload, clock))
            chains.append((chain, described, total))
        unchained = sorted(name for name, (master, _) in netlist.cells.items()
                           if SCAN_FLOP.match(master) and name not in in_chains and not name.startswith("spare_"))
        if unchained:
            faults.append(f"scan flops in no chain: {len(unchained)}, first {unchained[0]}")
        if faults:
            raise NetlistError(f"chains differ from the stitch order ({len(faults)}):\n  " + "\n  ".join(faults[:20]))
        macros, reach = macro_reach(netlist)
        if len(macros) == 0:
            raise NetlistError(f"{args.netlist}: no SRAM macro found")
    except (NetlistError, OSError) as error:
        print(f"chain_description: {error}", file=sys.stderr)
        return 1

    write_description(args.out, [args.netlist, args.chains], chains, macros, reach)
    lengths = [sum(1 for cell in cells if cell[1] == "flop") for _, cells, _ in chains]
    lockups = sum(len(cells) for _, cells, _ in chains) - sum(lengths)
    print(f"Chains: {len(chains)} traced and equal to the stitch order, {min(lengths)} to {max(lengths)} flops, "
          f"{lockups} lockup latches, {len(reach)} capture X sources from {len(macros)} macros, "
          f"written to {args.out} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
