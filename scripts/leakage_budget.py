#!/usr/bin/env python3
"""Leakage that a speed grade may add before the power ratios of the specification fail.

The own power check measures standard-cell power in three windows of bench activity: full load,
quarter load and idle, with the leakage of each. Scaled to a faster clock, the switching and
internal parts grow with the frequency and leakage stays. Added leakage L then raises every
window alike, and each ratio gives a bound:

    quarter: (Q + L) / (F + L) <= q   gives   L <= (q F - Q) / (1 - q)
    idle:    (I + L) / (F + L) <= i   gives   L <= (i F - I) / (1 - i)

The smaller bound holds. The script turns it into cell counts from the Liberty: how many cells
may move from RVT to LVT, or to SLVT, for a NAND2x1 and for the mean logic cell of a netlist.
"""
import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(")


def read_leakage(paths):
    """Default leakage of each cell in pW: the leakage_power group without a 'when' on VDD."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        group = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                stripped = line.strip()
                if stripped.startswith("leakage_power ()"):
                    group = {}
                elif group is not None:
                    if stripped.startswith("value"):
                        group["value"] = float(stripped.split(":")[1].strip(" ;"))
                    elif stripped.startswith("when"):
                        group["when"] = True
                    elif stripped.startswith("related_pg_pin"):
                        group["pin"] = stripped.split(":")[1].strip(" ;")
                    elif stripped.startswith("}"):
                        if cell and "when" not in group and group.get("pin") == "VDD" and "value" in group:
                            leakage[cell] = group["value"]
                        group = None
    return leakage


WINDOW = re.compile(r"^(full|quarter|idle)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+"
                    r"([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")
HEADER = re.compile(r"^window\s+from ns\s+to ns\s+cells mW\s+clock\s+seq\s+comb\s+leak\s+macros\s+pins %\s*$")


def read_power_log(path):
    """Cell power and leakage (mW) of each window from the own power check's table. The table must
    have its header and exactly one row for each of the three windows."""
    windows = {}
    header = False
    with open(path) as handle:
        for line in handle:
            if HEADER.match(line.strip()):
                header = True
                continue
            word = line.split()[0] if line.split() else ""
            if header and word in ("full", "quarter", "idle"):
                match = WINDOW.match(line.strip())
                if not match:
                    sys.exit("leakage_budget: %s: cannot read the window row: %s" % (path, line.strip()))
                if word in windows:
                    sys.exit("leakage_budget: %s: two rows for the %s window" % (path, word))
                windows[word] = (float(match.group(4)), float(match.group(8)))
    if not header:
        sys.exit("leakage_budget: %s holds no window table of the power check" % path)
    missing = [name for name in ("full", "quarter", "idle") if name not in windows]
    if missing:
        sys.exit("leakage_budget: %s lacks the %s window" % (path, ", ".join(missing)))
    return windows


def netlist_cells(path):
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every flavour at one corner")
    parser.add_argument("--netlist", help="netlist whose RVT logic cells give the mean cell")
    parser.add_argument("--power-log", help="output of the own power check, whose window rows give the figures")
    parser.add_argument("--full", type=float, nargs=2, metavar=("MW", "LEAK_MW"))
    parser.add_argument("--quarter", type=float, nargs=2, metavar=("MW", "LEAK_MW"))
    parser.add_argument("--idle", type=float, nargs=2, metavar=("MW", "LEAK_MW"))
    parser.add_argument("--scale", type=float, required=True, help="new clock frequency over the measured one")
    parser.add_argument("--quarter-max", type=float, default=0.40)
    parser.add_argument("--idle-max", type=float, default=0.15)
    args = parser.parse_args()

    if args.power_log:
        found = read_power_log(args.power_log)
        for name in ("full", "quarter", "idle"):
            if getattr(args, name) is None:
                setattr(args, name, found[name])
    for name in ("full", "quarter", "idle"):
        if getattr(args, name) is None:
            sys.exit("leakage_budget: no %s window: give --%s or --power-log" % (name, name))
    leakage = read_leakage(args.liberty)
    if not leakage:
        sys.exit("leakage_budget: no leakage found in the Liberty files")

    def scaled(window):
        total, leak = window
        if not 0 <= leak <= total:
            sys.exit("leakage_budget: leakage %.4f mW lies outside the window's %.4f mW" % (leak, total))
        return (total - leak) * args.scale + leak

    full, quarter, idle = scaled(args.full), scaled(args.quarter), scaled(args.idle)
    bound_quarter = (args.quarter_max * full - quarter) / (1 - args.quarter_max)
    bound_idle = (args.idle_max * full - idle) / (1 - args.idle_max)
    bound = min(bound_quarter, bound_idle)
    print("leakage_budget: scaled by %.4f: full %.3f mW, quarter %.3f mW (%.1f%%), idle %.3f mW (%.1f%%)"
          % (args.scale, full, quarter, 100 * quarter / full, idle, 100 * idle / full))
    print("leakage_budget: quarter load allows %.3f mW more leakage, idle %.3f mW; the %s bound holds: %.3f mW"
          % (bound_quarter, bound_idle, "quarter-load" if bound_quarter <= bound_idle else "idle", bound))
    if bound <= 0:
        sys.exit("leakage_budget: no leakage may be added")

    def step(base):
        rvt = leakage.get(base + "_ASAP7_75t_R")
        lvt = leakage.get(base + "_ASAP7_75t_L")
        slvt = leakage.get(base + "_ASAP7_75t_SL")
        if None in (rvt, lvt, slvt):
            return None
        return rvt, lvt, slvt

    nand = step("NAND2x1")
    if nand is None:
        sys.exit("leakage_budget: NAND2x1 is missing from a flavour")
    print("leakage_budget: NAND2x1 leaks %.2f, %.2f and %.2f nW in RVT, LVT and SLVT" % tuple(v / 1000 for v in nand))
    print("leakage_budget: NAND2x1 cells allowed: %d to LVT or %d to SLVT"
          % (bound * 1e9 / (nand[1] - nand[0]), bound * 1e9 / (nand[2] - nand[0])))

    if args.netlist:
        counts = netlist_cells(args.netlist)
        steps = [0.0, 0.0]
        cells = 0
        for name, count in counts.items():
            match = FLAVOUR.match(name)
            if not match or match.group(2) != "R" or SEQUENTIAL.match(name):
                continue
            found = step(match.group(1))
            if found is None:
                continue
            steps[0] += count * (found[1] - found[0])
            steps[1] += count * (found[2] - found[0])
            cells += count
        if not cells:
            sys.exit("leakage_budget: the netlist has no RVT logic cells with all three flavours")
        lvt_step, slvt_step = steps[0] / cells, steps[1] / cells
        print("leakage_budget: mean RVT logic cell of %s (%d cells): %.2f nW more in LVT, %.2f nW more in SLVT"
              % (args.netlist, cells, lvt_step / 1000, slvt_step / 1000))
        print("leakage_budget: mean cells allowed: %d to LVT or %d to SLVT"
              % (bound * 1e9 / lvt_step, bound * 1e9 / slvt_step))


if __name__ == "__main__":
    main()
