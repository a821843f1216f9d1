#!/usr/bin/env python3
"""Cell models and chain expectations for the gate-level simulations of a stitched netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.M | re.S)


class NetlistError(Exception):
    pass


def read_instances(netlist):
    """Cell instances, with each assign taken as a buffer named after its target."""
    text = Path(netlist).read_text()
    start = text.find(");")
    if not text.startswith("module") or start < 0:
        raise NetlistError(f"{netlist}: no module header")
    instances = []
    for match in INSTANCE.finditer(text, start + 2):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(PIN.findall(body))
        if not pins and body.strip():
            raise NetlistError(f"{netlist}: unparsed connections of {name}")
        instances.append((cell, name.lstrip("\\"), pins))
    for target, source in ASSIGN.findall(text, start + 2):
        instances.append(("assign", target, {"A": source, "Y": target}))
    if not instances:
        raise NetlistError(f"{netlist}: no cell instances found")
    return instances


# CELL MODELS

def kit_blocks(kit_dir):
    primitives = {}
    modules = {}
    for file_name in KIT_FILES:
        text = (kit_dir / file_name).read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def write_models(args):
    kit_dir = Path(args.kit)
    primitives, modules = kit_blocks(kit_dir)
    used = Counter(cell for cell, _, _ in read_instances(args.netlist) if cell != "assign")
    macros = set(args.macro)

    out = ["`timescale 1ns/10ps", ""]
    out += [primitives[name] + "\n" for name in sorted(primitives)]
    missing = []
    for cell in sorted(used):
        match = CELL_NAME.match(cell)
        if not match:
            if cell not in macros:
                missing.append(cell)
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in modules:
            missing.append(cell)
            continue
        body = re.sub(r"^module\s+\w+", f"module {cell}", modules[base], count=1)
        out += ["`celldefine", body, "`endcelldefine", ""]

    if missing:
        raise NetlistError("no model for: " + ", ".join(missing))
    Path(args.out).write_text("\n".join(out))
    cells = sum(count for cell, count in used.items() if cell not in macros)
    print(f"Models: {len(used) - len(macros & set(used))} cell types for {cells} cells, written to {args.out}")


# CHAINS

def read_chain_file(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed line: {line!r}")
        chain, order, cell, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if clock not in ("clk", "axi_clk"):
            raise NetlistError(f"{path}:{number}: unknown clock {clock}")
        chains[chain].append((order, cell, clock))
    for chain, cells in chains.items():
        cells.sort()
        if [order for order, _, _ in cells] != list(range(len(cells))):
            raise NetlistError(f"{path}: chain {chain} has gaps in its order")
    return chains


def trace_chain(chain, drivers):
    """Walk from scan_out back to scan_in; returns the storage cells in shift order and the inversions."""
    net = f"scan_out[{chain}]"
    cells = []
    inversions = 0
    for _ in range(1_000_000):
        if net == f"scan_in[{chain}]":
            return cells[::-1], inversions
        if net not in drivers:
            raise NetlistError(f"chain {chain}: net {net} has no driver")
        cell, name, pins = drivers[net]
        base = CELL_NAME.match(cell).group(1) if CELL_NAME.match(cell) else cell
        if base == "assign" or base.startswith(("BUF", "HB")):
            net = pins["A"]
        elif base.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"]
        elif base.startswith("SDFH"):
            inversions += 1
            cells.append((name, "flop"))
            net = pins["SI"]
        elif base.startswith("DLL"):
            cells.append((name, "lockup"))
            net = pins["D"]
        else:
            raise NetlistError(f"chain {chain}: net {net} is driven by {cell} {name}")
    raise NetlistError(f"chain {chain}: no end found")


def write_chains(args):
    chains = read_chain_file(args.chains)
    drivers = {}
    for cell, name, pins in read_instances(args.netlist):
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)

    failures = 0
    lines = ["# chain length parity"]
    for chain in range(args.count):
        listed = [cell for _, cell, _ in chains.get(chain, [])]
        try:
            traced, inversions = trace_chain(chain, drivers)
        except NetlistError as error:
            print(f"Chain {chain}: {error}")
            failures += 1
            continue
        names = [name for name, _ in traced]
        flops = sum(1 for _, kind in traced if kind == "flop")
        lockups = len(traced) - flops
        if names != listed:
            first = next((i for i, (a, b) in enumerate(zip(names, listed)) if a != b), min(len(names), len(listed)))
            print(f"Chain {chain}: netlist and chain file differ at order {first} "
                  f"({names[first] if first < len(names) else 'end'} against "
                  f"{listed[first] if first < len(listed) else 'end'})")
            failures += 1
        lines.append(f"{chain} {flops} {inversions % 2}")
        print(f"Chain {chain}: {flops} flops, {lockups} lockup latches, {inversions} inverting cells")

    extra = sorted(set(chains) - set(range(args.count)))
    if extra:
        print(f"Chain file lists chains beyond {args.count - 1}: {extra}")
        failures += 1
    if failures:
        raise NetlistError(f"{failures} chains do not match the netlist")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"Chains: {args.count} traced from scan_out to scan_in, expectations written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="cell models for the cells that the netlist uses")
    models.add_argument("netlist")
    models.add_argument("--kit", required=True, help="the kit's folder of behavioural cell models")
    models.add_argument("--macro", action="append", default=[], help="a macro with a model of its own")
    models.add_argument("--out", required=True)
    models.set_defaults(run=write_models)

    chains = commands.add_parser("chains", help="length and inversion parity of every chain")
    chains.add_argument("netlist")
    chains.add_argument("chains")
    chains.add_argument("--count", type=int, default=24)
    chains.add_argument("--out", required=True)
    chains.set_defaults(run=write_chains)

    args = parser.parse_args()
    try:
        args.run(args)
    except (NetlistError, OSError) as error:
        print(f"netlist_sim: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
