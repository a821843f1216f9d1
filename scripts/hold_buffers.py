#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist by what they delay.

A hold buffer is an instance named hold<N>. Buffers that drive one another form a chain, which is
counted once, with all its buffers, under the first of these that its end reaches:
  macro      a pin of an SRAM macro, directly
  scan_in    the SI pin of a scan flop, directly
  data       another pin of a flop, a latch or a clock gate, directly
  port       an output port, directly
  logic:UNIT registers or macros behind at most eight levels of logic, named by the unit that holds
             most of them (the instance path's u_ and g_ parts, with indices as [*])
  open       none of these within eight levels
The netlist is read as the flow writes it: one instance a statement, named pins, concatenations of
nets on bus pins, and no assign.
"""
import argparse
import collections
import re
import sys

HOLD = re.compile(r"^\\?hold\d+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DEPTH = 8


def read(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    outputs = set()
    for names in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
        outputs.update(name.strip() for name in names.split(","))
    cells, drivers, loads = {}, {}, collections.defaultdict(list)
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        cells[name] = cell
        for pin, net in PIN.findall(pins):
            nets = [part.strip() for part in net.strip("{}").split(",")] if net.startswith("{") else [net]
            for one in nets:
                if not one:
                    continue
                if pin in OUTPUT_PINS or pin.endswith("_out") and cell.startswith("fake"):
                    drivers[(name, pin)] = one
                else:
                    loads[one].append((name, pin))
    if not cells:
        raise SystemExit("%s: no instance read" % path)
    out_net = {}
    for (name, pin), net in drivers.items():
        if name in cells and cells[name].startswith("BUF") and HOLD.match(name):
            out_net[name] = net
        elif pin in OUTPUT_PINS:
            out_net.setdefault(name, net)
    return cells, loads, out_net, outputs


def base(net):
    return re.sub(r"\[\d+\]$", "", net)


def classify(cells, loads, out_net, outputs):
    def sequential(cell):
        return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fake"))

    def chain(head):
        members, ends, stack = [], [], [head]
        while stack:
            name = stack.pop()
            members.append(name)
            net = out_net.get(name)
            for load, pin in loads.get(net, []):
                if HOLD.match(load):
                    stack.append(load)
                else:
                    ends.append((load, pin))
            if base(net or "") in outputs or (net or "") in outputs:
                ends.append(("", "port"))
        return members, ends

    def unit(name):
        parts = name.lstrip("\\").split(".")
        name = ".".join(part for part in parts[:-1] if part.startswith(("u_", "g_"))) or "top"
        return re.sub(r"\[\d+\]", "[*]", name)

    hold_nets = {net for name, net in out_net.items() if HOLD.match(name)}
    driven_by_hold = {load for net in hold_nets for load, _ in loads.get(net, []) if HOLD.match(load)}
    heads = [name for name in cells if HOLD.match(name) and name not in driven_by_hold]
    counts = collections.Counter()
    for head in heads:
        members, ends = chain(head)
        kinds = set()
        for load, pin in ends:
            if pin == "port":
                kinds.add("port")
                continue
            cell = cells.get(load, "")
            if cell.startswith("fake"):
                kinds.add("macro")
            elif sequential(cell):
                kinds.add("scan_in" if pin == "SI" else "data")
        if not kinds:
            seen, frontier, found = set(), [load for load, _ in ends], []
            for _ in range(DEPTH):
                following = []
                for name in frontier:
                    if name in seen:
                        continue
                    seen.add(name)
                    if sequential(cells.get(name, "")):
                        found.append(name)
                        continue
                    net = out_net.get(name)
                    following += [load for load, _ in loads.get(net, [])]
                    if net in outputs or base(net or "") in outputs:
                        found.append("port")
                frontier = following
                if found:
                    break
            if found:
                units = collections.Counter("port" if name == "port" else unit(name) for name in found)
                kinds.add("logic:" + units.most_common(1)[0][0])
            else:
                kinds.add("open")
        order = ["macro", "scan_in", "data", "port"]
        first = next((kind for kind in order if kind in kinds), sorted(kinds)[0])
        counts[first] += len(members)
    return len([name for name in cells if HOLD.match(name)]), len(heads), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", type=int, default=12, help="logic units listed")
    args = parser.parse_args()
    results = [classify(*read(path)) for path in args.netlist]
    keys = collections.Counter()
    for _, _, counts in results:
        keys.update(counts)
    print("%-44s" % "class" + "".join("%12s" % ("netlist %d" % (n + 1)) for n in range(len(results))))
    print("%-44s" % "hold buffers" + "".join("%12d" % total for total, _, _ in results))
    print("%-44s" % "chains" + "".join("%12d" % heads for _, heads, _ in results))
    shown = [key for key in ("macro", "scan_in", "data", "port") if key in keys]
    shown += [key for key, _ in keys.most_common() if key.startswith("logic:")][:args.top]
    for key in shown:
        print("%-44s" % key + "".join("%12d" % counts.get(key, 0) for _, _, counts in results))
    rest = [sum(n for key, n in counts.items() if key not in shown) for _, _, counts in results]
    print("%-44s" % "other" + "".join("%12d" % n for n in rest))
    for path, (total, _, counts) in zip(args.netlist, results):
        if sum(counts.values()) != total:
            print("%s: %d buffers counted of %d" % (path, sum(counts.values()), total), file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
