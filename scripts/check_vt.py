#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from macro_views import MACROS  # noqa: E402

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Cells without logic, left out of the count as the sign-off placement figures leave them out.
PHYSICAL = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}


def read_limit(path):
    found = re.search(r"^set\s+slvt_limit\s+([0-9.]+)", open(path).read(), re.M)
    if not found:
        raise ValueError("%s: no slvt_limit" % path)
    return float(found.group(1))


def read_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("%s: no COMPONENTS section" % path)
    masters = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        fields = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not fields:
            raise ValueError("%s: component not read: %s" % (path, " ".join(statement.split())[:80]))
        masters.append(fields.group(2))
    if len(masters) != int(section.group(1)):
        raise ValueError("%s: %d components read, %s declared" % (path, len(masters), section.group(1)))
    return masters


def classify(master):
    if master in MACROS:
        return "macro"
    for prefix, kind in PHYSICAL.items():
        if master.startswith(prefix):
            return kind
    suffix = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if not suffix:
        raise ValueError("cell %s has no threshold flavour" % master)
    return FLAVOURS[suffix.group(1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    try:
        limit = read_limit(args.settings)
        counts = collections.Counter(classify(master) for master in read_components(args.def_file))
    except (OSError, ValueError) as error:
        print("check_vt: %s" % error, file=sys.stderr)
        return 2
    cells = sum(counts[flavour] for flavour in FLAVOURS.values())
    if cells == 0:
        print("check_vt: %s has no logic cell" % args.def_file, file=sys.stderr)
        return 2
    print("%-6s %8s %7s" % ("kind", "count", "share"))
    for flavour in FLAVOURS.values():
        print("%-6s %8d %6.1f%%" % (flavour, counts[flavour], 100 * counts[flavour] / cells))
    print("%-6s %8d" % ("cells", cells))
    for kind in ("macro", "tap", "fill", "decap"):
        print("%-6s %8d (not counted)" % (kind, counts[kind]))
    share = counts["SLVT"] / cells
    verdict = "pass" if share <= limit else "FAIL"
    print("SLVT %.1f%% of cells, limit %.0f%%: %s" % (100 * share, 100 * limit, verdict))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
