#!/usr/bin/env python3
"""Check where the asynchronous resets reach in the functional and memory test modes.

Reads the reset reach lists that flow/report_mode.tcl writes for a mode (one line per endpoint:
port, endpoint pin, capturing clock or '-'), timed with the flops' asynchronous set and clear arcs.
A reset port may reach only its own synchronizer's two stages (their asynchronous set, and through
the first stage's set the second stage's data pin) and the first retiming flop (its data pin). Any other clocked endpoint means that the assertion of the reset
reaches logic, a clock gate or the other domain between clock edges. An endpoint without a clock is
a path that a constant of the mode's case analysis stops, and is allowed. A missing file, an
unparsed line or a port without its summary line fails.
"""
import re
import sys

PORTS = {"rst_n": "u_core_reset_sync", "axi_aresetn": "u_axi_reset_sync"}
ALLOWED = [
    re.compile(r"^(?P<sync>u_\w+_reset_sync)\.(first_stage|second_stage)\S*/SETN$"),
    re.compile(r"^(?P<sync>u_\w+_reset_sync)\.(second_stage|retime_first)\S*/D$"),
]


def check(path):
    failures = []
    counts = {}
    listed = {port: 0 for port in PORTS}
    allowed = {port: 0 for port in PORTS}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return ["%s: cannot read (%s)" % (path, error.strerror)]
    for number, line in enumerate(lines, 1):
        summary = re.match(r"^# (\S+) (\d+) endpoints$", line)
        if summary:
            counts[summary.group(1)] = int(summary.group(2))
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in PORTS:
            failures.append("%s:%d: unparsed line: %s" % (path, number, line))
            continue
        port, endpoint, clock = fields
        listed[port] += 1
        if clock == "-":
            continue
        match = None
        for pattern in ALLOWED:
            match = pattern.match(endpoint.replace("\\", ""))
            if match:
                break
        if match and match.group("sync") == PORTS[port]:
            allowed[port] += 1
            continue
        failures.append("%s: %s reaches %s (clock %s)" % (path, port, endpoint, clock))
    for port in PORTS:
        if port not in counts:
            failures.append("%s: no summary line for %s" % (path, port))
        elif counts[port] != listed[port]:
            failures.append("%s: %s lists %d endpoints, summary says %d" % (path, port, listed[port], counts[port]))
        if allowed[port] < 3:
            failures.append("%s: %s reaches %d synchronizer pins, expected 3" % (path, port, allowed[port]))
    return failures


def main(paths):
    if not paths:
        print("usage: check_reset_reach.py REACH.rpt ...")
        return 2
    failures = []
    for path in paths:
        found = check(path)
        print("%s: %s" % (path, "pass" if not found else "%d failures" % len(found)))
        failures += found
    for line in failures[:40]:
        print("  " + line)
    if len(failures) > 40:
        print("  ... %d more" % (len(failures) - 40))
    print("Reset reach: %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
