#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


# REPORT LINES
NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(
    rf"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>{NUMBER})\s+)?(?P<slew>{NUMBER})\s+(?P<delay>{NUMBER})\s+"
    rf"(?P<time>{NUMBER})\s+(?P<edge>[v^])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)$")
VALUE_LINE = re.compile(
    rf"^\s*(?P<delay>{NUMBER})\s+(?P<time>{NUMBER})\s+(?:[v^]\s+)?"
    rf"(?P<label>[a-z_ ]+[a-z]|clock \S+ \((?:rise|fall) edge\))$")
TOTAL_LINE = re.compile(rf"^\s*(?P<time>{NUMBER})\s+(?P<label>data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s*(?P<slack>{NUMBER})\s+slack \((?:MET|VIOLATED)\)$")
NET_LINE = re.compile(r"^\s+\S+ \(net\)$")
BORROW_LINE = re.compile(rf"^(clk nominal pulse width|clock latency difference|library setup time|CRPR difference|"
                         rf"max time borrow|actual time borrow)\s+{NUMBER}$")
SKIPPED = [re.compile(r"^$"), re.compile(r"^-+$"), re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
           re.compile(r"^Time Borrowing Information$")]
VALUE_LABELS = {"clock source latency", "input external delay",
                "output external delay", "clock uncertainty", "clock reconvergence pessimism",
                "library setup time", "library hold time", "library recovery time", "library removal time",
                "max_delay", "min_delay", "time borrowed from endpoint", "time given to startpoint",
                "clock gating setup time", "clock gating hold time"}


def split_paths(text, source):
    """The report's path blocks, each from its Startpoint line on."""
    blocks = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint: "):
            current = [(number, line)]
            blocks.append(current)
        elif current is not None:
            current.append((number, line))
        elif line.strip() and not line.startswith("wrote "):
            raise ReportError(f"{source}:{number}: text before the first path: {line!r}")
    return blocks


def header_name(lines, at, word, source):
    """Name and description of a Startpoint or Endpoint line; the description may stand on the next line."""
    number, line = lines[at]
    match = re.match(rf"^{word}: (\S+)(?: \((.*)\))?$", line)
    if not match:
        raise ReportError(f"{source}:{number}: no {word.lower()}: {line!r}")
    if match.group(2) is not None:
        return match.group(1), match.group(2), at + 1
    number, following = lines[at + 1]
    described = re.match(r"^\s+\((.*)\)$", following)
    if not described:
        raise ReportError(f"{source}:{number}: no description of {match.group(1)}")
    return match.group(1), described.group(1), at + 2


def clock_of(description):
    match = re.search(r"clock(?:ed by| against rising-edge clock| against falling-edge clock)? (\S+?)'?$",
                      description)
    return match.group(1) if match else None


def parse_path(lines, source):
    start, start_text, at = header_name(lines, 0, "Startpoint", source)
    end, end_text, at = header_name(lines, at, "Endpoint", source)
    group = re.match(r"^Path Group: (.+)$", lines[at][1])
    kind = re.match(r"^Path Type: (max|min)$", lines[at + 1][1])
    if not group or not kind:
        raise ReportError(f"{source}:{lines[at][0]}: no path group and type")
    path = {"start": start, "start_text": start_text, "end": end, "end_text": end_text,
            "group": group.group(1), "side": kind.group(1), "launch": [], "capture": [], "values": {},
            "edges": [], "slack": None, "source": f"{source}:{lines[0][0]}"}
    section = "launch"
    for number, line in lines[at + 2:]:
        if any(pattern.match(line) for pattern in SKIPPED) or NET_LINE.match(line) or BORROW_LINE.match(line):
            continue
        pin = PIN_LINE.match(line)
        if pin:
            entry = {key: pin.group(key) for key in ("edge", "pin", "cell")}
            for key in ("slew", "delay", "time"):
                entry[key] = float(pin.group(key))
            entry["fanout"] = int(pin.group("fanout")) if pin.group("fanout") else None
            path[section].append(entry)
            continue
        total = TOTAL_LINE.match(line)
        if total:
            # the closing sum repeats both totals, with the arrival negated
            if total.group("label") not in path["values"]:
                path["values"][total.group("label")] = float(total.group("time"))
            if total.group("label") == "data arrival time":
                section = "capture"
            continue
        value = VALUE_LINE.match(line)
        if value:
            label = value.group("label")
            if label.startswith("clock ") and label.endswith(" edge)"):
                path["edges"].append((section, float(value.group("time"))))
            elif label in VALUE_LABELS:
                path["values"].setdefault(label, float(value.group("delay")))
            else:
                raise ReportError(f"{source}:{number}: unknown line: {line!r}")
            continue
        slack = SLACK_LINE.match(line)
        if slack:
            path["slack"] = float(slack.group("slack"))
            continue
        raise ReportError(f"{source}:{number}: unknown line: {line!r}")
    if path["slack"] is None or "data arrival time" not in path["values"] or not path["launch"]:
        raise ReportError(f"{path['source']}: path to {end} is incomplete")
    describe(path)
    return path


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def describe(path):
    """Clock latencies, data path and stage figures of one parsed path."""
    launch = path["launch"]
    path["start_clock"] = clock_of(path["start_text"])
    path["end_clock"] = clock_of(path["end_text"])
    path["end_pin"] = launch[-1]["pin"]
    path["start_is_port"] = "port" in path["start_text"]
    path["end_is_port"] = "port" in path["end_text"]
    edge_times = {section: time for section, time in path["edges"]}

    # launch: the startpoint's own pin, or the port after its external delay
    first = None
    for index, entry in enumerate(launch):
        if entry["pin"] == path["start"] or owner(entry["pin"]) == path["start"]:
            first = index
            break
    if first is None:
        raise ReportError(f"{path['source']}: startpoint {path['start']} not on its path")
    path["start_pin"] = launch[first]["pin"]
    path["start_cell"] = launch[first]["cell"]
    path["end_cell"] = launch[-1]["cell"]
    origin = launch[first]["time"] - (launch[first]["delay"] if path["start_is_port"] else 0.0)
    external = path["values"].get("input external delay", 0.0)
    path["launch_latency"] = origin - external - edge_times["launch"] if "launch" in edge_times else None
    path["data_delay"] = path["values"]["data arrival time"] - origin

    capture_pin = None
    for entry in path["capture"]:
        if owner(entry["pin"]) == path["end"] or entry["pin"] == path["end"]:
            capture_pin = entry
    path["capture_latency"] = (capture_pin["time"] - edge_times["capture"]
                               if capture_pin is not None and "capture" in edge_times else None)

    # stages: every cell output on the data path after the start pin
    stages = [entry for entry in launch[first + 1:] if entry["fanout"] is not None]
    path["stages"] = len(stages)
    path["stage_cells"] = [(owner(entry["pin"]), entry["cell"], entry["delay"], entry["fanout"], entry["slew"])
                           for entry in stages]
    path["wire_delay"] = sum(entry["delay"] for entry in launch[first + 1:] if entry["fanout"] is None)
    vts = {"L": 0, "R": 0, "SL": 0}
    for _, cell, *_ in path["stage_cells"]:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if match:
            vts[match.group(1)] += 1
    path["vts"] = vts


def parse_report(file):
    if not file.is_file():
        raise ReportError(f"missing report {file}")
    text = file.read_text()
    paths = [parse_path(block, file) for block in split_paths(text, file)]
    if not paths:
        raise ReportError(f"{file}: no path")
    return paths


def parse_worst(file):
    if not file.is_file():
        raise ReportError(f"missing report {file}")
    worst = {}
    for number, line in enumerate(file.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("wrote "):
            continue
        match = re.match(rf"^worst slack (max|min) ({NUMBER})$", line)
        if not match:
            raise ReportError(f"{file}:{number}: unknown line: {line!r}")
        worst[match.group(1)] = float(match.group(2))
    if set(worst) != {"max", "min"}:
        raise ReportError(f"{file}: setup or hold slack missing")
    return worst


def parse_annotation(file):
    if not file.is_file():
        raise ReportError(f"missing report {file}")
    match = re.search(r"^Unannotated drivers with loads: (\d+)$", file.read_text(), re.M)
    if not match:
        raise ReportError(f"{file}: no count of unannotated drivers")
    return int(match.group(1))


# SIGN-OFF FIGURES
def signoff_worst(report, modes, corners):
    if not report.is_file():
        raise ReportError(f"missing sign-off report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    worst = {}
    for mode in modes:
        for corner in corners:
            for side, word in (("max", "setup"), ("min", "hold")):
                key = f"{word}_slack_{mode}_{corner}_ns"
                if key in figures:
                    worst[(mode, corner, side)] = 1000.0 * figures[key]
    return worst


def signoff_endpoints(table):
    """Worst slack in ps of every endpoint pin, by side, from the sign-off run's table."""
    if not table.is_file():
        raise ReportError(f"missing sign-off table {table}")
    slacks = {}
    with table.open() as rows:
        for row in rows:
            if not row.startswith("slack\t"):
                continue
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ReportError(f"{table}: unknown slack row: {row!r}")
            key = (fields[1], fields[5])
            value = 1000.0 * float(fields[4])
            slacks[key] = min(value, slacks.get(key, value))
    if not slacks:
        raise ReportError(f"{table}: no endpoint slack")
    return slacks


# CLASSES
# The first rule that fits a path gives its class. Rules read the startpoint, the endpoint pin, their
# cells and their clocks only, because synthesis left the logic between registers without module names.
RESET_PORTS = {"rst_n", "axi_aresetn", "tap_trst_n"}
RESET_REGISTERS = re.compile(r"^u_(core|axi)_reset_sync\.")
TEST_REGISTERS = re.compile(r"(^|\.)(u_mbist|u_mbist_seq|u_mbist_start_sync|u_mbist_done_sync|u_tap)\.|^scan_lockup_")
CROSSBAR_REGISTERS = re.compile(r"^u_core\.u_process\.u_xbar\.")
BANK_SELECT = re.compile(r"\.([a-z0-9]+_)?bank(_hot)?(\[\d+\])?\$")
COMMIT_REGISTERS = re.compile(
    r"^u_core\.u_process\.u_flip_trial\.|"
    r"^u_core\.u_process\.g_lane\[\d+\]\.u_lane\.(ta_|tb_|t_same|trial_|syn_|resp_|result_|toggled|loaded)")
MACRO_CELLS = re.compile(r"^fake(ram|regfile)")

RULES = [
    ("crossing", "launch and capture clocks differ (clk, axi_clk, tap_tck)"),
    ("reset", "a reset port, a register of u_core_reset_sync or u_axi_reset_sync, or a recovery or removal "
              "check"),
    ("SRAM access", "the startpoint or the endpoint is a pin of a fakeram or fakeregfile macro"),
    ("port", "the startpoint or the endpoint is a port"),
    ("test logic", "a register of u_mbist, u_mbist_seq, the memory test synchronizers or u_tap, a scan "
                   "lockup latch, or an endpoint on a scan input (SI)"),
    ("crossbar", "a register of u_core.u_process.u_xbar, or a bank select register (a name ending in bank, "
                 "or bank_hot)"),
    ("commit loop", "a register of u_core.u_process.u_flip_trial, or a lane register of the trial and its "
                    "syndrome reads (ta_, tb_, t_same, trial_, syn_, resp_, result_, toggled, loaded)"),
    ("other", "none of the above"),
]


def classify(path):
    ends = [path["start"], owner(path["end_pin"])]
    clocks = {path["start_clock"], path["end_clock"]} - {None}
    if len(clocks) > 1:
        return "crossing"
    if (path["start"] in RESET_PORTS or any(RESET_REGISTERS.search(name) for name in ends)
            or "recovery" in path["end_text"] or "removal" in path["end_text"]):
        return "reset"
    if MACRO_CELLS.match(path["start_cell"]) or MACRO_CELLS.match(path["end_cell"]):
        return "SRAM access"
    if path["start_is_port"] or path["end_is_port"]:
        return "port"
    if any(TEST_REGISTERS.search(name) for name in ends) or path["end_pin"].endswith("/SI"):
        return "test logic"
    if any(CROSSBAR_REGISTERS.search(name) or BANK_SELECT.search(name) for name in ends):
        return "crossbar"
    if any(COMMIT_REGISTERS.search(name) for name in ends):
        return "commit loop"
    return "other"


# TABLES
def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def cell_name(cell):
    return cell.replace("_ASAP7_75t_", " ")


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def ps(value, sign=False):
    if value is None:
        return "--"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def worst_by_endpoint(paths, count):
    kept = {}
    for path in paths:
        key = path["end_pin"]
        if key not in kept or path["slack"] < kept[key]["slack"]:
            kept[key] = path
    return sorted(kept.values(), key=lambda path: (path["slack"], path["end_pin"]))[:count]


def clocks_text(path):
    return f"{path['start_clock'] or '-'} to {path['end_clock'] or '-'}"


def path_rows(paths, endpoint_slacks, with_modes=False):
    rows = []
    for number, path in enumerate(paths, 1):
        signoff = endpoint_slacks.get((path["side"], path["end_pin"]))
        row = [number, ps(path["slack"]), ps(signoff)]
        if with_modes:
            row.append(path["modes"])
        row += [short(path["start"]), short(path["end_pin"]), clocks_text(path), path["class"]]
        rows.append(row)
    return rows


def detail_rows(paths, label):
    rows = []
    for number, path in enumerate(paths, 1):
        skew = (path["capture_latency"] - path["launch_latency"]
                if path["capture_latency"] is not None and path["launch_latency"] is not None else None)
        largest = max(path["stage_cells"], key=lambda stage: stage[2]) if path["stage_cells"] else None
        first = path["stage_cells"][0] if path["stage_cells"] else None
        vts = path["vts"]
        rows.append([f"{label}{number}", path["stages"], ps(path["data_delay"]), ps(path["wire_delay"]),
                     ps(path["launch_latency"]), ps(path["capture_latency"]), ps(skew, sign=True),
                     f"{cell_name(first[1])} {first[2]:.1f}" if first else "--",
                     f"{cell_name(largest[1])} {largest[2]:.1f}" if largest else "--",
                     f"{vts['L']}/{vts['R']}/{vts['SL']}"])
    return rows


DETAIL_HEADERS = ["Path", "Stages", "Data (ps)", "Wires (ps)", "Launch (ps)", "Capture (ps)", "Skew (ps)",
                  "First stage (ps)", "Largest stage (ps)", "L/R/SL"]


def main():
    parser = argparse.ArgumentParser(description="Worst paths of the layout against the sign-off run, by class.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the timer sessions, MODE_CORNER")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--tolerance", type=float, required=True, help="ps between this run and the sign-off")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--setup-modes", nargs="+", default=["func", "capture"])
    parser.add_argument("--hold-corner", default="FF")
    args = parser.parse_args()

    failures = []
    try:
        signoff = signoff_worst(args.signoff / "report.json", args.modes, args.corners)

        # AGREEMENT
        agreement = []
        for mode in args.modes:
            for corner in args.corners:
                session = args.dir / f"{mode}_{corner}"
                worst = parse_worst(session / "worst.rpt")
                loaded = parse_annotation(session / "annotation.rpt")
                if loaded:
                    failures.append(f"{mode} {corner}: {loaded} drivers with loads lack parasitics")
                row = [mode, corner]
                for side in ("max", "min"):
                    reference = signoff.get((mode, corner, side))
                    if reference is None:
                        failures.append(f"{mode} {corner}: the sign-off report has no {side} slack")
                        row += [ps(worst[side]), "--", "--"]
                        continue
                    difference = worst[side] - reference
                    if abs(difference) > args.tolerance:
                        failures.append(f"{mode} {corner} {side}: {worst[side]:.1f} ps against the sign-off's "
                                        f"{reference:.1f} ps")
                    row += [ps(worst[side]), ps(reference), ps(difference, sign=True)]
                agreement.append(row)

        # SETUP
        sections = []
        detail = []
        tsv = []
        for mode in args.setup_modes:
            endpoints = signoff_endpoints(args.signoff / "timing" / mode / args.setup_corner / "sta.tsv")
            paths = parse_report(args.dir / f"{mode}_{args.setup_corner}" / "paths_max.rpt")
            worst = worst_by_endpoint(paths, args.count)
            for path in worst:
                path["class"] = classify(path)
                path["modes"] = mode
            sections.append((f"Setup at {args.setup_corner}, mode {mode}",
                             table(["#", "Slack (ps)", "Sign-off (ps)", "Startpoint", "Endpoint", "Clocks", "Class"],
                                   path_rows(worst, endpoints))))
            detail += detail_rows(worst, f"{mode} ")
            tsv += [(mode, args.setup_corner, "setup", path) for path in worst]

        # HOLD
        # One row an endpoint over all modes, with the modes that share its worst slack.
        merged = []
        endpoints = {}
        for mode in args.modes:
            table_file = args.signoff / "timing" / mode / args.hold_corner / "sta.tsv"
            for key, value in signoff_endpoints(table_file).items():
                endpoints[key] = min(value, endpoints.get(key, value))
            for path in parse_report(args.dir / f"{mode}_{args.hold_corner}" / "paths_min.rpt"):
                path["mode"] = mode
                merged.append(path)
        worst = worst_by_endpoint(merged, args.count)
        for path in worst:
            modes = sorted({other["mode"] for other in merged
                            if other["end_pin"] == path["end_pin"] and abs(other["slack"] - path["slack"]) < 0.05},
                           key=args.modes.index)
            path["modes"] = "all" if len(modes) == len(args.modes) else ", ".join(modes)
            path["class"] = classify(path)
        sections.append((f"Hold at {args.hold_corner}, all modes",
                         table(["#", "Slack (ps)", "Sign-off (ps)", "Modes", "Startpoint", "Endpoint", "Clocks",
                                "Class"], path_rows(worst, endpoints, with_modes=True))))
        detail += detail_rows(worst, "hold ")
        tsv += [(path["modes"], args.hold_corner, "hold", path) for path in worst]
    except ReportError as error:
        print(f"margin: {error}", file=sys.stderr)
        return 1

    # OUTPUT
    text = ["Worst slack against the sign-off run",
            table(["Mode", "Corner", "Setup (ps)", "Sign-off", "Difference", "Hold (ps)", "Sign-off",
                   "Difference"], agreement)]
    for title, body in sections:
        text += ["", title, body]
    text += ["", "Path details", table(DETAIL_HEADERS, detail),
             "", "Classes, first rule that fits",
             table(["Class", "Rule"], [list(rule) for rule in RULES])]
    (args.dir / "margin.txt").write_text("\n".join(text) + "\n")
    with (args.dir / "paths.tsv").open("w") as out:
        out.write("modes\tcorner\tcheck\tslack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock\tclass\t"
                  "stages\tdata_ps\tlaunch_ps\tcapture_ps\tcells\n")
        for modes, corner, check, path in tsv:
            cells = " ".join(f"{cell}:{delay:.1f}" for _, cell, delay, _, _ in path["stage_cells"])
            out.write(f"{modes}\t{corner}\t{check}\t{path['slack']:.4f}\t{path['start_pin']}\t{path['end_pin']}\t"
                      f"{path['start_clock'] or '-'}\t{path['end_clock'] or '-'}\t{path['class']}\t{path['stages']}\t"
                      f"{path['data_delay']:.1f}\t{ps(path['launch_latency'])}\t{ps(path['capture_latency'])}\t"
                      f"{cells}\n")
    print("\n".join(text))

    for failure in failures:
        print(f"margin: {failure}", file=sys.stderr)
    if failures:
        return 1
    print(f"margin: every mode and corner within {args.tolerance:.1f} ps of the sign-off run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
