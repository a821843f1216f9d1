#!/usr/bin/env python3
"""Memory test description of the routed block for the tester."""

import argparse
import ast
import operator
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import rst_tables  # noqa: E402

# Cycle overheads of the sequence that the RTL has no parameter for. The controller registers its start
# before the first access, and the sequencer registers a group's done before it launches the next group
# or ends the test. Between MBIST_CTRL.start and the first group come the synchronizer, the sequencer's
# edge detector, the request's wait (read from the RTL) and the launch register.
START_CAPTURE = 1
HANDOVER = 1
EDGE_DETECT = 1
LAUNCH = 1

NETLIST_CELL = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s+\(", re.M)
FLOP = re.compile(r"^(SDF|DFF)")


class BistError(Exception):
    pass


def need(pattern, text, what, flags=re.S):
    match = re.search(pattern, text, flags)
    if not match:
        raise BistError(f"cannot find {what}")
    return match


# EXPRESSIONS

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul}


def evaluate(expression, names):
    def walk(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        raise BistError(f"cannot evaluate '{expression}'")
    return walk(ast.parse(expression.strip(), mode="eval").body)


def read_parameters(text, keyword, names):
    for name, expression in re.findall(rf"\b{keyword}\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        names[name] = evaluate(expression, names)
    return names


# RTL

def read_rtl(rtl):
    source = {name: open(os.path.join(rtl, name)).read()
              for name in os.listdir(rtl) if name.endswith(".sv")}
    for name in ("ppu_pkg.sv", "ppu_top.sv", "ppu_mbist_ctrl.sv", "ppu_mbist_seq.sv", "ppu_tap.sv", "ppu_sync.sv"):
        if name not in source:
            raise BistError(f"no {name} in {rtl}")
    names = read_parameters(source["ppu_pkg.sv"], "parameter", {})
    names = read_parameters(source["ppu_top.sv"], "localparam", names)
    return source, names


def read_wrappers(source):
    """Wrapper module -> controller and macro of its own."""
    wrappers = {}
    for file_name, text in source.items():
        if not file_name.startswith("ppu_mem_"):
            continue
        module = need(r"^module\s+(\w+)", text, f"the module of {file_name}", re.M).group(1)
        control = need(r"ppu_mbist_ctrl\s*#\s*\((.*?)\)\s*(\w+)\s*\(", text, f"the controller in {file_name}")
        values = dict(re.findall(r"\.(\w+)\(\s*(?:1'b)?(\d+)\s*\)", control.group(1)))
        macro = need(r"^\s*(fake\w+)\s+(\w+)\s*\((.*?)\);", text, f"the macro in {file_name}", re.M | re.S)
        width = int(values["WIDTH"])
        fill = re.findall(r"\{(\d+)\{test_fill\}\}", text)
        if not fill or any(int(bits) != width for bits in fill):
            raise BistError(f"{file_name}: the test data is not {width} copies of test_fill")
        two_port = values.get("TWO_PORT", "0") == "1"
        if two_port and not re.search(rf"\{{{width}\{{1'b1\}}\}}", text):
            raise BistError(f"{file_name}: the test write mask is not all ones")
        wrappers[module] = {"depth": int(values["DEPTH"]), "width": width, "two_port": two_port,
                            "controller": control.group(2), "master": macro.group(1), "macro": macro.group(2),
                            "pins": re.findall(r"\.(\w+)\(", macro.group(3))}
    if not wrappers:
        raise BistError("no macro wrapper found")
    return wrappers


def read_placement(text, names, wrappers):
    """Macro index -> wrapper instance path and module, from the top's instantiations."""
    loops = list(re.finditer(r"for\s*\(genvar\s+(\w+)\s*=\s*0;\s*\1\s*<\s*(\w+);\s*\1\+\+\)\s*begin\s*:\s*(\w+)"
                             r"(.*?)\bend\b", text, re.S))
    placed = {}
    for match in re.finditer(r"^\s*(ppu_mem_\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        module, instance, body = match.groups()
        if module not in wrappers:
            raise BistError(f"ppu_top instantiates {module}, which has no wrapper file")
        if not re.search(r"\.bist_enable\s*\(\s*scan_mbist_en\s*\)", body):
            raise BistError(f"{instance}: bist_enable is not scan_mbist_en")
        index = need(r"\.bist_start\s*\(\s*macro_start\[([^\]]+)\]\s*\)", body, f"the start of {instance}").group(1)
        loop = next((loop for loop in loops if loop.start(4) <= match.start() < loop.end(4)), None)
        copies = range(names[loop.group(2)]) if loop else [None]
        for copy in copies:
            path = f"{loop.group(3)}[{copy}].{instance}" if loop else instance
            macro = evaluate(index, dict(names, **({loop.group(1): copy} if loop else {})))
            if macro in placed:
                raise BistError(f"macro index {macro} taken by {placed[macro][0]} and {path}")
            placed[macro] = (path, module)
    if sorted(placed) != list(range(names["MACROS"])):
        raise BistError(f"the top starts macros {sorted(placed)}, not 0 to {names['MACROS'] - 1}")
    return placed


def read_groups(text, names):
    declared = dict((name, int(value.replace("_", ""), 16)) for name, width, value in re.findall(
        r"localparam\s+logic\s*\[MACROS-1:0\]\s*(\w+)\s*=\s*(\d+)'h([0-9A-Fa-f_]+)\s*;", text))
    order = []
    for name in re.findall(r"macro_start\s*<=\s*(\w+)\s*;", text):
        if name in declared and name not in order:
            order.append(name)
    groups = [[index for index in range(names["MACROS"]) if declared[name] >> index & 1] for name in order]
    members = sorted(index for group in groups for index in group)
    if members != list(range(names["MACROS"])):
        raise BistError(f"the sequencer's groups hold macros {members}, each of 0 to {names['MACROS'] - 1} once expected")
    return groups


def read_march(text):
    """Elements as (order, operations), with the controller's drain and error latch widths."""
    descending = {int(value) for value in re.findall(r"element\s*==\s*3'd(\d)",
                                                     need(r"assign\s+descending\s*=([^;]+);", text, "descending").group(1))}
    write_only = int(need(r"next_write\s*=\s*\(element\s*==\s*3'd(\d)\)", text, "the write-only element").group(1))
    read_only = int(need(r"if\s*\(element\s*!=\s*3'd(\d)\)\s*begin\s*next_write\s*=\s*1'b1", text,
                         "the read-only element").group(1))
    need(r"assign\s+test_fill\s*=\s*element\[0\]\s*;", text, "the write data as element[0]")
    need(r"read_data\s*\^\s*\{WIDTH\{~check_element_1\[0\]\}\}", text, "the expected read data as ~element[0]")
    elements = []
    for element in range(max(write_only, read_only) + 1):
        written = element & 1
        expected = 1 - (element & 1)
        operations = [f"w{written}"] if element == write_only else \
            [f"r{expected}"] if element == read_only else [f"r{expected}", f"w{written}"]
        elements.append(("down" if element in descending else "up", operations))
    drain = max(int(stage) for stage in re.findall(r"\bfinish_(\d+)\s*<=", text))
    need(rf"if\s*\(finish_{drain}\)\s*begin\s*done\s*<=\s*1'b1", text, f"done on finish_{drain}")
    fields = {name: int(high) + 1 for high, name in
              re.findall(r"output\s+logic\s*\[(\d+):0\]\s*(err_addr|err_element|err_bit)\b", text)}
    if len(fields) != 3:
        raise BistError("the controller's error latch ports are not err_addr, err_element and err_bit")
    return elements, drain, fields


def check_plan(path, elements):
    """The specification's March C- notation against the controller's elements."""
    notation = need(r"\{((?:up/down|up|down) \([^)]*\)(?:; )?)+\}", open(path).read(), f"the March notation in {path}")
    stated = re.findall(r"(up/down|up|down) \(([^)]*)\)", notation.group(0))
    if len(stated) != len(elements):
        raise BistError(f"{path} gives {len(stated)} March elements, the controller has {len(elements)}")
    for number, ((order, operations), (stated_order, stated_operations)) in enumerate(zip(elements, stated)):
        if order not in stated_order.split("/") or operations != [op.strip() for op in stated_operations.split(",")]:
            raise BistError(f"element {number}: the controller runs {order} {operations}, {path} gives "
                            f"{stated_order} ({stated_operations})")
    return [order for order, _ in stated]


def read_tap(text):
    codes = dict(re.findall(r"localparam\s+logic\s*\[3:0\]\s*(\w+)\s*=\s*4'b([01]+)\s*;", text))
    lengths = {name: int(high) + 1 for name, high in
               re.findall(r"(\w+):\s*dr_shift\s*<=\s*\{[^;]*?tdi,\s*dr_shift\[(\d+)(?::1)?\]\}\s*;", text)}
    if re.search(r"default:\s*dr_shift\s*<=\s*\{\d+'b0,\s*tdi\}\s*;", text):
        lengths["default"] = 1
    ir_bits = int(need(r"logic\s*\[(\d+):0\]\s*instruction\s*;", text, "the instruction register").group(1)) + 1
    capture = need(r"CAPTURE_IR\)\s*begin\s*ir_shift\s*<=\s*\d+'b([01]+)", text, "the IR capture value").group(1)
    reset_load = need(r"TEST_LOGIC_RESET\)\s*begin\s*instruction\s*<=\s*(\w+)", text, "the reset instruction").group(1)
    idcode = need(r"IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", text, "the IDCODE value").group(1).replace("_", "")
    ctrl_fields = dict((name, (int(high), int(low or high))) for name, high, low in
                       re.findall(r"assign\s+(mbist_start|mbist_select)\s*=\s*mbist_ctrl\[(\d+)(?::(\d+))?\]", text))
    if set(codes) - set(lengths) or len(ctrl_fields) != 2:
        raise BistError("the TAP's instructions, data register lengths or MBIST_CTRL fields are not all found")
    return {"codes": codes, "lengths": lengths, "ir_bits": ir_bits, "capture": capture, "reset": reset_load,
            "idcode": idcode.upper(), "ctrl": ctrl_fields}


def synchronizer_stages(text):
    """Registers from async_in to sync_out of the two-flop synchronizer."""
    feeds = dict(re.findall(r"(\w+)\s*<=\s*(\w+)\s*;", text))
    stages = 0
    signal = "sync_out"
    while signal != "async_in":
        if signal not in feeds or stages > 8:
            raise BistError("cannot follow the synchronizer from sync_out to async_in")
        signal = feeds[signal]
        stages += 1
    return stages


def request_wait_cycles(text):
    """Cycles that the sequencer holds a launch after a request: the value its request loads into request_wait."""
    loads = re.findall(r"request_wait\s*<=\s*\d*'d(\d+)\s*;", text)
    if "request_wait" not in text:
        return 0
    values = sorted({int(value) for value in loads} - {0})
    if len(values) != 1:
        raise BistError(f"cannot read the request's wait from ppu_mbist_seq: loads {loads}")
    return values[0]


def done_tck_stages(top, sync_stages):
    """tap_tck edges from done to MBIST_STATUS: the synchronizer, and the register that holds its output."""
    gate = re.search(r"if\s*\(\s*mbist_done_tck\s*(&&\s*(\w+)\s*)?\)\s*begin\s*mbist_status\[0\]", top)
    if not gate:
        raise BistError("cannot find the done term of MBIST_STATUS in ppu_top")
    if gate.group(2) is None:
        return sync_stages
    if not re.search(rf"{gate.group(2)}\s*<=\s*mbist_done_tck\s*;", top):
        raise BistError(f"{gate.group(2)} in the done term of MBIST_STATUS is not mbist_done_tck held a tap_tck cycle")
    return sync_stages + 1


def read_status_bits(text):
    bits = []
    for high, low, value in re.findall(r"mbist_status\[(\d+)(?::(\d+))?\]\s*=\s*([\w']+)\s*;", text):
        bits.append((int(high), int(low or high), value))
    if not bits:
        raise BistError("no MBIST_STATUS assignment in ppu_top")
    return sorted(bits, key=lambda bit: bit[1])


# DOCUMENT

def read_document(path):
    tables = {}
    for _, header, rows in rst_tables(path):
        tables.setdefault(header[0] if header else "", []).append((header, rows))

    def table(first, column=None):
        for header, rows in tables.get(first, []):
            if column is None or column in header:
                return header, rows
        raise BistError(f"{path}: no table starting with the column '{first}'")

    header, rows = table("Instruction")
    instructions = [dict(zip(header, row)) for row in rows]
    header, rows = table("Bits")
    status = []
    for row in rows:
        bits = need(r"\[(\d+)(?::(\d+))?\]", row[0], f"bits in '{row[0]}'")
        status.append((int(bits.group(1)), int(bits.group(2) or bits.group(1)), row[1]))
    header, rows = table("Group")
    groups = [[index for low, high in re.findall(r"\((\d+)(?: to (\d+))?\)", row[1])
               for index in range(int(low), int(high or low) + 1)] for row in rows]
    header, rows = table("Mode", "scan_mbist_en")
    modes = {row[0]: dict(zip(header, row)) for row in rows}
    header, rows = table("Reset")
    resets = {row[0]: row[1].replace("``", "") for row in rows}
    header, rows = table("Address")
    status_register = next((row for row in rows if row[1] == "STATUS"), None)
    if status_register is None or "mbist" not in modes:
        raise BistError(f"{path}: no STATUS register or no mbist mode")
    mbist_bit = int(need(r"\[(\d+)\] MBIST", status_register[3], "STATUS.MBIST").group(1))
    ctrl = next((row for row in instructions if row["Instruction"] == "MBIST_CTRL"), None)
    if ctrl is None:
        raise BistError(f"{path}: no MBIST_CTRL instruction")
    return {"instructions": instructions, "ctrl_content": ctrl["Content"], "groups": groups,
            "status": sorted(status, key=lambda bit: bit[1]), "mode": modes["mbist"], "resets": resets,
            "status_address": status_register[0], "mbist_bit": mbist_bit}


# NETLIST

def read_netlist(path, wrappers, placed):
    cells = NETLIST_CELL.findall(open(path).read())
    masters = {wrapper["master"] for wrapper in wrappers.values()}
    macros = sorted(name for master, name in cells if master in masters)
    by_macro = {f"{wrapper_path}.{wrappers[module]['macro']}": (index, wrapper_path, module)
                for index, (wrapper_path, module) in placed.items()}
    controllers = {}
    for macro in macros:
        if macro not in by_macro:
            raise BistError(f"{path}: macro {macro} belongs to no wrapper of the RTL")
        index, wrapper_path, module = by_macro[macro]
        prefix = f"{wrapper_path}.{wrappers[module]['controller']}."
        flops = sum(1 for master, name in cells if name.startswith(prefix) and FLOP.match(master))
        if flops == 0:
            raise BistError(f"{path}: macro {macro} has no controller ({prefix}* holds no register)")
        controllers[index] = (macro, prefix[:-1], flops)
    if len(controllers) != len(placed):
        missing = [wrapper_path for index, (wrapper_path, _) in placed.items() if index not in controllers]
        raise BistError(f"{path}: {len(controllers)} macros in the netlist, {len(placed)} in the RTL, missing {missing}")
    return controllers


# DESCRIPTION

def describe(args, wrappers, placed, groups, march, tap, status, document, controllers):
    elements, drain, fields = march
    operations = sum(len(ops) for _, ops in elements)
    controller_cycles = {index: START_CAPTURE + wrappers[module]["depth"] * operations + drain
                         for index, (_, module) in placed.items()}
    starts = {}
    group_start = 0
    for number, group in enumerate(groups, 1):
        for index in group:
            starts[index] = (number, group_start)
        group_start += max(controller_cycles[index] for index in group) + HANDOVER
    total = group_start
    sync_stages = synchronizer_stages(args.sync_text)
    launch = LAUNCH + args.request_wait

    lines = [f"# Generated by scripts/bist_description.py from {args.netlist}, the RTL in {args.rtl}/, "
             f"{args.interface} and {args.plan}.", ""]
    add = lines.append
    add("MEMORY TEST")
    add(f"Every macro has a March C- controller of its own. The controllers start in {len(groups)} groups, each "
        f"group when the one before it is done, and run at the clk rate. Every written word is a solid background: "
        f"all zeros (0) or all ones (1), all bits of the word. A read compares every bit of the word.")
    add("")
    add("MARCH ELEMENTS")
    add(f"{'element':<8} {'order':<6} {'operations':<11} note")
    for number, ((order, ops), stated) in enumerate(zip(elements, document["plan_orders"])):
        note = "March C- allows either order" if "/" in stated else ""
        add(f"{number:<8} {order:<6} {' '.join(ops):<11} {note}".rstrip())
    add(f"{operations} operations a word, one a cycle; a read and its write at one address take two cycles.")
    add("")

    add("MACROS")
    add("start is the cycle of the controller's start pulse, counted from the first group's pulse as cycle 0, and "
        "done the first cycle with its done flag set. The index selects the macro in MBIST_CTRL and MBIST_STATUS.")
    macro_width = max(len(macro) for macro, _, _ in controllers.values()) + 1
    control_width = max(len(controller) for _, controller, _ in controllers.values()) + 1
    add(f"{'index':>5}  {'macro instance':<{macro_width}} {'master':<18} {'words':>5} {'bits':>4}  "
        f"{'controller':<{control_width}} {'flops':>5} {'group':>5} {'start':>5} {'done':>5} {'cycles':>6}")
    for index in sorted(placed):
        path, module = placed[index]
        wrapper = wrappers[module]
        macro, controller, flops = controllers[index]
        group, start = starts[index]
        add(f"{index:>5}  {macro:<{macro_width}} {wrapper['master']:<18} {wrapper['depth']:>5} {wrapper['width']:>4}  "
            f"{controller:<{control_width}} {flops:>5} {group:>5} {start:>5} "
            f"{start + controller_cycles[index]:>5} {controller_cycles[index]:>6}")
    add("")

    add("PORTS TESTED")
    for wrapper in sorted({wrapper["master"]: wrapper for wrapper in wrappers.values()}.values(),
                          key=lambda wrapper: wrapper["master"]):
        if wrapper["two_port"]:
            write = " ".join(pin for pin in wrapper["pins"] if pin.startswith("w"))
            read = " ".join(pin for pin in wrapper["pins"] if pin.startswith("r"))
            add(f"{wrapper['master']:<18} two ports: writes on the write port ({write}) with the mask all ones, "
                f"reads on the read port ({read})")
        else:
            add(f"{wrapper['master']:<18} one port ({' '.join(wrapper['pins'])}), reads and writes")
    add("")

    add("CYCLES")
    add(f"Controller: {START_CAPTURE} (start registered) + {operations} x words + {drain} (compare pipeline drains "
        f"to the error latch and done) cycles from its start pulse to done.")
    for number, group in enumerate(groups, 1):
        longest = max(controller_cycles[index] for index in group)
        add(f"Group {number}: macros {compact(group)}, longest controller {longest} cycles, "
            f"+{HANDOVER} for the sequencer = {longest + HANDOVER} cycles.")
    add(f"Whole test: {total} clk cycles from the first group's start pulse until the sequencer's done "
        f"(the sequencer's mbist_active, read as STATUS.MBIST, is 1 for exactly these cycles).")
    add(f"Before it come {sync_stages} synchronizer stages, {EDGE_DETECT} edge detection, {args.request_wait} cycles "
        f"of the request's wait and {LAUNCH} launch register, so with the core idle and no done held by the TAP "
        f"the sequencer's done is set on clk edge {total + sync_stages + EDGE_DETECT + launch} after "
        f"MBIST_CTRL.start rises. MBIST_STATUS.done follows {args.done_tck_stages} tap_tck edges later "
        f"({sync_stages} synchronizer stages and a register that holds their output).")
    add("")

    add("ERROR LATCH")
    add("Each controller keeps its first failing read. The latch of the macro chosen by MBIST_CTRL.select shows in "
        "MBIST_STATUS.")
    status_of = {value: (high, low) for high, low, value in status}
    add(f"{'field':<12} {'width':>5}  {'MBIST_STATUS':<13} content")
    latch = [("err_addr", "first failing address (upper bits 0 on macros of fewer words)"),
             ("err_element", f"March element of that read (0 to {len(elements) - 1})"),
             ("err_bit", "lowest failing bit of that read")]
    for field, content in latch:
        high, low = status_of[f"selected_{field}"]
        if high - low + 1 != fields[field]:
            raise BistError(f"{field} is {fields[field]} bits, MBIST_STATUS gives it {high - low + 1}")
        add(f"{field:<12} {fields[field]:>5}  {f'[{high}:{low}]':<13} {content}")
    add("")

    add("TAP")
    add(f"Instruction register {tap['ir_bits']} bits, captures {tap['capture']}; Test-Logic-Reset loads "
        f"{tap['reset']}. Bits shift least significant first; tap_tdo changes on the falling edge of tap_tck.")
    add(f"{'instruction':<13} {'code':<5} {'length':>6}  content")
    for row in document["instructions"]:
        add(f"{row['Instruction']:<13} {row['Code'] or '-':<5} {row['Length']:>6}  {row['Content']}".rstrip())
    add("")
    add(f"MBIST_STATUS ({max(high for high, _, _ in status) + 1} bits, captured in Capture-DR)")
    for high, low, content in document["status"]:
        add(f"{f'[{high}:{low}]' if high != low else f'[{high}]':<9} {content}")
    add("")

    ctrl = tap["ctrl"]
    codes = tap["codes"]
    select = f"MBIST_CTRL[{ctrl['mbist_select'][0]}:{ctrl['mbist_select'][1]}]"
    start_bit = f"MBIST_CTRL[{ctrl['mbist_start'][0]}]"
    mode = document["mode"]
    status_high = max(high for high, _, _ in status)
    for value in ("1'b1", "mbist_pass", "macro_fail", "selected_fail"):
        if value not in status_of:
            raise BistError(f"MBIST_STATUS has no field for {value}")
    dr_ctrl = tap["lengths"]["MBIST_CTRL"]
    done_bit = status_of["1'b1"][0]
    add("SEQUENCE")
    steps = [
        f"Set the mbist mode: scan_mode {mode['scan_mode']}, scan_en {mode['scan_en']}, scan_mbist_en "
        f"{mode['scan_mbist_en']}, clocks {mode['Clocks']}. rst_n is released and no sector is in flight.",
        f"Reset the TAP with tap_trst_n low for at least {document['resets']['tap_trst_n']} "
        f"(or five tap_tck cycles with tap_tms 1), then go to Run-Test/Idle.",
        f"Shift IR {codes['MBIST_CTRL']} (MBIST_CTRL); the IR shifts out {tap['capture']}.",
        f"Shift DR {dr_ctrl} bits with {start_bit} = 0 and pass Update-DR, so that the next write is a rising edge.",
        f"Shift DR {dr_ctrl} bits with {start_bit} = 1 and {select} = 0, and pass Update-DR. The test starts.",
        f"Wait at least {total + sync_stages + EDGE_DETECT + launch} clk cycles plus {args.done_tck_stages} tap_tck "
        f"cycles, "
        f"or poll: STATUS[{document['mbist_bit']}] (AXI address {document['status_address']}) is 1 while the test "
        f"owns the macros.",
        f"Shift IR {codes['MBIST_STATUS']} (MBIST_STATUS) and shift DR {status_high + 1} bits. Repeat the DR scan "
        f"until bit {done_bit} (done) is 1.",
        f"Bit {status_of['mbist_pass'][0]} is the pass flag. Bits {status_of['macro_fail'][0]}:"
        f"{status_of['macro_fail'][1]} flag each failing macro, by index from bit {status_of['macro_fail'][1]}.",
        f"For each failing macro m: shift IR {codes['MBIST_CTRL']} and DR {dr_ctrl} bits with {start_bit} = 1 "
        f"(kept high, so no new test starts) and {select} = m, then shift IR {codes['MBIST_STATUS']} and DR "
        f"{status_high + 1} bits and read the error latch fields above.",
        "Set scan_mbist_en to 0. The test overwrites every table, so software reloads them before the next sector.",
    ]
    lines += [f"{number}. {step}" for number, step in enumerate(steps, 1)]
    return "\n".join(lines) + "\n", total, controller_cycles


def compact(indices):
    runs = []
    for index in sorted(indices):
        if runs and runs[-1][1] == index - 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"{low} to {high}" if high > low else f"{low}" for low, high in runs)


# CROSS-CHECKS

def cross_check(names, groups, tap, status, document):
    faults = []
    if groups != [sorted(group) for group in document["groups"]]:
        faults.append(f"the sequencer's groups {groups} differ from the interface's {document['groups']}")
    if names["MACROS"] != sum(len(group) for group in groups):
        faults.append(f"MACROS is {names['MACROS']}, the groups hold {sum(len(group) for group in groups)}")
    for row in document["instructions"]:
        name = row["Register"]
        if row["Instruction"] == "others" or name == "BYPASS":
            if int(row["Length"]) != tap["lengths"].get("default"):
                faults.append(f"{row['Instruction']} has {row['Length']} bits, the TAP's default register differs")
            continue
        if tap["codes"].get(row["Instruction"]) != row["Code"]:
            faults.append(f"{row['Instruction']} is {row['Code']} in the interface, {tap['codes'].get(row['Instruction'])} in the TAP")
        if row["Instruction"] == "IDCODE" and int(row["Content"], 16) != int(tap["idcode"], 16):
            faults.append(f"IDCODE is {row['Content']} in the interface, 0x{tap['idcode']} in the TAP")
        if tap["lengths"].get(row["Instruction"]) != int(row["Length"]):
            faults.append(f"{name} is {row['Length']} bits in the interface, {tap['lengths'].get(row['Instruction'])} in the TAP")
    for field, (high, low) in tap["ctrl"].items():
        label = {"mbist_start": "start", "mbist_select": "macro select"}[field]
        bits = f"[{high}:{low}]" if high != low else f"[{high}]"
        if f"{bits} {label}" not in document["ctrl_content"]:
            faults.append(f"MBIST_CTRL {label} is {bits} in the TAP, the interface gives '{document['ctrl_content']}'")
    documented = [(high, low) for high, low, _ in document["status"]]
    designed = [(high, low) for high, low, _ in status]
    if documented != designed:
        faults.append(f"MBIST_STATUS fields {designed} in ppu_top, {documented} in the interface")
    if faults:
        raise BistError(f"the RTL and the interface document disagree ({len(faults)}):\n  " + "\n  ".join(faults))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--plan", default="doc/plan.rst")
    args = parser.parse_args()

    begin = time.time()
    try:
        for path in (args.netlist, args.interface, args.plan):
            if not os.path.isfile(path):
                raise BistError(f"missing input {path}")
        source, names = read_rtl(args.rtl)
        args.sync_text = source["ppu_sync.sv"]
        args.request_wait = request_wait_cycles(source["ppu_mbist_seq.sv"])
        args.done_tck_stages = done_tck_stages(source["ppu_top.sv"], synchronizer_stages(args.sync_text))
        wrappers = read_wrappers(source)
        placed = read_placement(source["ppu_top.sv"], names, wrappers)
        groups = read_groups(source["ppu_mbist_seq.sv"], names)
        march = read_march(source["ppu_mbist_ctrl.sv"])
        tap = read_tap(source["ppu_tap.sv"])
        status = read_status_bits(source["ppu_top.sv"])
        document = read_document(args.interface)
        document["plan_orders"] = check_plan(args.plan, march[0])
        cross_check(names, groups, tap, status, document)
        controllers = read_netlist(args.netlist, wrappers, placed)
        text, total, cycles = describe(args, wrappers, placed, groups, march, tap, status, document, controllers)
    except (BistError, OSError, KeyError) as error:
        print(f"bist_description: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.write(text)
    print(f"BIST: {len(controllers)} macros with controllers in {len(groups)} groups, controllers of "
          f"{min(cycles.values())} to {max(cycles.values())} cycles, {total} cycles in all, "
          f"written to {args.out} in {time.time() - begin:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
