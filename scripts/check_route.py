#!/usr/bin/env python3
"""Hold the routed design of the flow to its router DRC count and its slack.

Reads the detailed route log (the line 'Detailed route: N violations left') and the route stage's slack
report (report_wns and report_tns for max and min, in ps). A violation left by the router, a negative
setup slack or a negative hold slack fails unless signoff/pending lists it under the row flow_drc,
flow_setup or flow_hold. A missing file or line fails. The count is the last such line, from the check after fill.
"""
import re
import sys


def pending_rows(path):
    rows = set()
    try:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                rows.add(line.split()[0])
    except OSError:
        pass
    return rows


def main(log_path, slack_path, pending_path):
    failures = []
    rows = pending_rows(pending_path)
    try:
        log = open(log_path).read()
        slack = open(slack_path).read()
    except OSError as error:
        print("Route check: cannot read %s" % error.filename)
        return 1
    found = re.findall(r"^Detailed route: (\d+) violations left", log, re.M)
    values = dict(re.findall(r"^wns (max|min) (-?[0-9.]+)$", slack, re.M))
    if not found or set(values) != {"max", "min"}:
        print("Route check: the DRC count or the slack is missing")
        return 1
    drc = int(found[-1])
    setup = float(values["max"])
    hold = float(values["min"])
    for row, bad, text in (("flow_drc", drc > 0, "%d router violations" % drc),
                           ("flow_setup", setup < 0, "setup WNS %.1f ps" % setup),
                           ("flow_hold", hold < 0, "hold WNS %.1f ps" % hold)):
        state = "listed in signoff/pending" if bad and row in rows else ("FAIL" if bad else "pass")
        print("%-10s %-24s %s" % (row, text, state))
        if bad and row not in rows:
            failures.append(row)
    print("Route check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: check_route.py DETAIL_ROUTE.log ROUTE_SLACK.rpt PENDING")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
