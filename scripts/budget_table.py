#!/usr/bin/env python3
"""Failing endpoints by unit and path group, from report_checks -format end with -slack_max 0.

Each report (flow/budget.tcl) holds one line per endpoint below zero, under a header that names
its path group. A unit is the first level of the endpoint's instance name; ports are counted as
'ports'. An unparsed line that is not a header, rule or blank stops the script.
"""
import collections
import re
import sys

HEADER = re.compile(r"^(max_delay/setup|min_delay/hold|recovery|removal|clock_gating_setup|max_skew|max_delay) group (.+)$")
LINE = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$")
SKIP = re.compile(r"^(\s*|-+|\s*Required Actual|Endpoint\s+Delay\s+Delay\s+Slack)$")


def unit(endpoint, cell):
    if cell in ("input", "output", "inout"):
        return "ports"
    name = endpoint.split("/")[0]
    return name.split(".")[0]


def read(path):
    group = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                group = header.group(2)
                continue
            match = LINE.match(line)
            if match:
                if group is None:
                    sys.exit("budget_table: %s:%d: an endpoint before any group header" % (path, number))
                rows.append((group, match.group(1), match.group(2), float(match.group(5))))
                continue
            if SKIP.match(line):
                continue
            sys.exit("budget_table: %s:%d: unparsed line: %s" % (path, number, line))
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: budget_table.py REPORT...")
    for path in sys.argv[1:]:
        rows = read(path)
        print("%s: %d failing endpoints" % (path, len(rows)))
        if not rows:
            continue
        table = collections.defaultdict(list)
        for group, endpoint, cell, slack in rows:
            table[(unit(endpoint, cell), group)].append(slack)
        print("  %-14s %-12s %6s %10s %10s" % ("unit", "group", "ends", "worst ps", "total ps"))
        for (name, group), slacks in sorted(table.items(), key=lambda item: min(item[1])):
            print("  %-14s %-12s %6d %10.1f %10.1f" % (name, group, len(slacks), min(slacks), sum(slacks)))
        kinds = collections.Counter()
        for group, endpoint, cell, slack in rows:
            if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
                kinds["memory pins"] += 1
            elif cell in ("input", "output", "inout"):
                kinds["ports"] += 1
            elif cell.startswith("ICG"):
                kinds["clock-gate enables"] += 1
            else:
                kinds["register inputs"] += 1
        print("  by endpoint kind: " + ", ".join("%s %d" % item for item in kinds.most_common()))


if __name__ == "__main__":
    main()
