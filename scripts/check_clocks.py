#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_run import RunError, snapshot  # noqa: E402

CLOCKS = ("clk_core", "clk_ring")
MAX_ROOT_FANOUT = 8
TREE = re.compile(r"^clocks: (\w+) sinks (\d+) root_fanout (\d+)(?: min_ps ([\d.-]+) max_ps ([\d.-]+) "
                  r"mean_ps ([\d.-]+))?$")
UNTIMED = re.compile(r"^clocks: (\w+) untimed (\d+) falling (\d+)$")
SKEW = re.compile(r"^\s*(-?[\d.]+) (setup|hold) skew$")
PAIR = re.compile(r"^clocks: pair (\S+) read_late ([\d.-]+) read_early ([\d.-]+) write_late ([\d.-]+) "
                  r"write_early ([\d.-]+)$")


def corner_libraries(libraries, corner):
    """The slow-corner list with every standard-cell library swapped for the corner's; macros keep their view."""
    swapped = []
    for path in libraries:
        name = os.path.basename(path)
        if name.startswith("asap7sc7p5t"):
            path = os.path.join(os.path.dirname(path), name.replace("_SS_", f"_{corner}_"))
        if not os.path.isfile(path):
            raise RunError(f"missing {path}")
        swapped.append(path)
    return swapped


def session(args, corner, spef):
    env = dict(os.environ, CLOCKS_DEF=args.def_file, CLOCKS_SPEF=spef or "",
               CLOCKS_LIBS=" ".join(corner_libraries(args.liberty, corner)))
    log = os.path.join(args.work, f"clocks.{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run([args.openroad, "-no_splash", "-exit", args.tcl], stdout=handle,
                                stderr=subprocess.STDOUT, env=env, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        raise RunError(f"{corner}: session exit code {result.returncode}, see {log}")
    unmatched = [line for line in lines if "not found" in line]
    if unmatched:
        raise RunError(f"{corner}: {len(unmatched)} names not found, such as {unmatched[0].strip()}")
    trees, skews, pairs, clock = {}, {}, {}, None
    for line in lines:
        tree, skew, untimed, pair = TREE.match(line), SKEW.match(line), UNTIMED.match(line), PAIR.match(line)
        if pair:
            pairs[pair.group(1)] = [float(value) for value in pair.groups()[1:]]
        elif line.startswith("clocks: pair ") and line.endswith(" untimed"):
            raise RunError(f"{corner}: {line.split()[2]} has a clock pin without an arrival")
        elif tree:
            trees[tree.group(1)] = tree.groups()[1:]
        elif untimed:
            skews[(untimed.group(1), "untimed")] = int(untimed.group(2))
            skews[(untimed.group(1), "falling")] = int(untimed.group(3))
        elif line.startswith("Clock "):
            clock = line.split()[1]
        elif skew and clock:
            skews[(clock, skew.group(2))] = float(skew.group(1))
        elif line.startswith("clocks:") and "parasitics" not in line:
            raise RunError(f"{corner}: unparsed line: {line}")
    return trees, skews, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout with a built clock tree")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty files, as for synthesis")
    parser.add_argument("--spef-ss", help="extracted parasitics for SS; without them they are estimated")
    parser.add_argument("--spef-ff", help="extracted parasitics for FF")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl"))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = []
    results = {}
    layout = args.def_file
    spefs = {"SS": args.spef_ss, "FF": args.spef_ff}
    estimate = not (args.spef_ss and args.spef_ff)

    try:
        args.def_file = snapshot(args.work, args.def_file)[0]
        for corner, spef in spefs.items():
            if spef:
                spefs[corner] = snapshot(os.path.join(args.work, corner), spef)[0]
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {corner: pool.submit(session, args, corner, spefs[corner]) for corner in spefs}
            for corner, job in jobs.items():
                try:
                    results[corner] = job.result()
                except (RunError, subprocess.TimeoutExpired) as error:
                    failures.append(str(error))
    except RunError as error:
        failures.append(str(error))

    print(f"check_clocks: layout {layout}, parasitics {'estimated from placement' if estimate else 'extracted'}")
    print(f"{'clock':<9} {'corner':<6} {'sinks':>6} {'root fanout':>11} {'min ps':>8} {'max ps':>8} {'mean ps':>8} "
          f"{'spread ps':>9} {'setup skew':>10} {'hold skew':>9} {'by fall':>7}")
    for corner in spefs:
        if corner not in results:
            continue
        trees, skews, _ = results[corner]
        for clock in CLOCKS:
            if clock not in trees:
                failures.append(f"{clock} at {corner}: no figures")
                continue
            sinks, fanout, early, late, mean = trees[clock]
            setup, hold = skews.get((clock, "setup")), skews.get((clock, "hold"))
            untimed = skews.get((clock, "untimed"), 0)
            if untimed:
                failures.append(f"{clock} at {corner}: {untimed} register clock pins have no arrival")
            if int(fanout) > MAX_ROOT_FANOUT:
                failures.append(f"{clock} at {corner}: the port drives {fanout} pins, so no tree is built")
            if early is None:
                failures.append(f"{clock} at {corner}: no register clock pin with an arrival")
                continue
            early, late, mean = float(early), float(late), float(mean)
            print(f"{clock:<9} {corner:<6} {int(sinks):>6} {int(fanout):>11} {early:>8.1f} {late:>8.1f} {mean:>8.1f} "
                  f"{late - early:>9.1f} {setup if setup is not None else '-':>10} "
                  f"{hold if hold is not None else '-':>9} {skews.get((clock, 'falling'), 0):>7}")
            if late <= 0.0:
                failures.append(f"{clock} at {corner}: no insertion delay")
            if setup is None or hold is None:
                failures.append(f"{clock} at {corner}: no skew in the timer's report")

    # The read and write clocks of a register file are reported, not bounded: the compressor's
    # forwarding makes the result the same whichever edge comes first.
    pairs = [(corner, name, figures) for corner in spefs if corner in results
             for name, figures in sorted(results[corner][2].items())]
    if pairs:
        print(f"{'register file':<24} {'corner':<6} {'read ps':>8} {'write ps':>8} {'write-read late':>15} "
              f"{'write-read early':>16} {'pair spread':>11}")
    for corner, name, (read_late, read_early, write_late, write_early) in pairs:
        late, early = write_late - read_late, write_early - read_early
        print(f"{name:<24} {corner:<6} {read_late:>8.1f} {write_late:>8.1f} {late:>15.1f} {early:>16.1f} "
              f"{max(abs(late), abs(early)):>11.1f}")

    for failure in failures:
        print(f"check_clocks: {failure}")
    mark = " (estimate)" if estimate else ""
    if failures:
        print(f"FAIL clocks: {len(failures)} problems{mark}")
        return 1
    spread = max(float(trees[clock][3]) - float(trees[clock][2])
                 for trees, _, _ in results.values() for clock in CLOCKS)
    insertion = max(float(trees[clock][3]) for trees, _, _ in results.values() for clock in CLOCKS)
    print(f"PASS clocks: largest insertion {insertion:.1f} ps, largest spread {spread:.1f} ps{mark}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
