#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_run import RunError, core_period_ns, simulate, snapshot  # noqa: E402

BENCH = "tests/netlist/reset_x_tb.sv"
CONTROL = ("col_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "ring_out_valid", "ring_out_sop")
OUTPUT = re.compile(r"^XCHECK (\w+) (clk_core|clk_ring) unknown (\d+) of (\d+) last_unknown_edge (-?\d+) "
                    r"release_edge (\d+)$")
PAYLOAD = re.compile(r"^XDATA (aw|w) unknown (\d+) of (\d+) valid$")
DONE = re.compile(r"^XCHECK done inputs (zero|random) seed (\d+) check_from (\d+)$")


def judge(lines, inputs, check_from):
    failures = []
    seen = {}
    done = False
    for line in lines:
        if not line.startswith(("XCHECK", "XDATA")):
            continue
        output, payload, finished = OUTPUT.match(line), PAYLOAD.match(line), DONE.match(line)
        if output:
            name, clock = output.group(1), output.group(2)
            unknown, checked, last, release = map(int, output.groups()[2:])
            seen[name] = (clock, unknown, checked, last, release)
            if checked < 100:
                failures.append(f"{inputs}: {name} checked in only {checked} cycles")
            if unknown:
                failures.append(f"{inputs}: {name} unknown in {unknown} of {checked} cycles from R+{check_from}")
        elif payload:
            channel, unknown, valid = payload.group(1), int(payload.group(2)), int(payload.group(3))
            print(f"  {inputs:>6} axi_{channel}* payload unknown in {unknown} of {valid} valid cycles")
            if unknown:
                failures.append(f"{inputs}: axi_{channel}* payload unknown while valid in {unknown} cycles")
        elif finished:
            done = finished.group(1) == inputs and int(finished.group(3)) == check_from
        else:
            failures.append(f"{inputs}: unparsed line: {line}")
    for name in CONTROL:
        if name not in seen:
            failures.append(f"{inputs}: no result for {name}")
            continue
        clock, unknown, checked, last, release = seen[name]
        settled = "never unknown" if last < 0 else f"last unknown at edge {last}, R-{release - last}"
        print(f"  {inputs:>6} {name:<15} {clock}  unknown {unknown} of {checked} cycles from R+{check_from}  "
              f"({settled}, reset from edge 1, R = edge {release})")
    if not done:
        failures.append(f"{inputs}: the bench did not finish")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="netlist simulation command (tools/checks.mk)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--check-from", type=int, default=3, help="first judged edge after the release, R+N")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="design.json", help="design description whose core clock the bench runs at")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = []
    print(f"check_reset_x: netlist {args.netlist}")
    try:
        args.netlist = snapshot(args.work, args.netlist)[0]
    except RunError as error:
        print(f"check_reset_x: {error}")
        print("FAIL reset_x: no netlist")
        return 1
    print(f"check_reset_x: control outputs {', '.join(CONTROL)}; judged from edge R+{args.check_from} of their clock")
    for inputs in ("zero", "random"):
        plusargs = [f"seed={args.seed}", f"check_from={args.check_from}", f"period_ns={core_period_ns(args.design)}"] + \
            (["random"] if inputs == "random" else [])
        try:
            lines = simulate(args.simulator, args.work, f"reset_x_{inputs}", args.netlist, [BENCH], ["reset_x_tb"],
                             plusargs)
            failures += judge(lines, inputs, args.check_from)
        except RunError as error:
            failures.append(str(error))

    for failure in failures:
        print(f"check_reset_x: {failure}")
    if failures:
        print(f"FAIL reset_x: {len(failures)} problems")
        return 1
    print(f"PASS reset_x: {len(CONTROL)} control outputs known from R+{args.check_from}, zero and random inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
