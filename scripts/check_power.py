#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saif  # noqa: E402
from netlist import Netlist, NetlistError, lef_pins  # noqa: E402
from netlist_run import MACRO_MODELS, RunError, core_period_ns, lef_files, same_design, simulate, snapshot  # noqa: E402

HARNESS = "tests/netlist/power_window.sv"
SCOPE = ("plover_spw_tb", "dut")
WINDOWS = (
    ("idle", "idle", "idle_start_ns", "idle_end_ns"),
    ("quarter", "quarter", "quarter_start_ns", "quarter_end_ns"),
    ("full", "workload", "peak_start_ns", "peak_end_ns"),
)
TARGETS = {"idle": 15.0, "quarter": 40.0}
MIN_ANNOTATED_PCT = 95.0
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
ANNOTATION = re.compile(r"^(saif|unannotated)\s+(\d+)$")


def bench_files(design):
    with open(design) as handle:
        bench = json.load(handle)["bench"]
    return [path for path in bench["files"] if os.path.basename(path) not in [os.path.basename(model) for model in MACRO_MODELS]]


def corner(path):
    """Nominal voltage and temperature from a Liberty file's header."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read(65536)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


def figures(lines):
    found = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def activity(args, name, test, start_key, end_key, netlist):
    """Simulate one bench run and write the SAIF of its window, expanded to cell pins."""
    sources = bench_files(args.design)
    period = f"period_ns={core_period_ns(args.design)}"
    lines = simulate(args.simulator, args.work, f"{name}_run", args.netlist, sources, ["plover_spw_tb"],
                     [f"test={test}", period])
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise RunError(f"{name}: the +test={test} run on the netlist did not end with BENCH PASS")
    found = figures(lines)
    if start_key not in found or end_key not in found:
        raise RunError(f"{name}: the run printed no {start_key} and {end_key}")
    start, end = found[start_key], found[end_key]

    # The second run records from the window's start and ends at its close.
    raw = os.path.join(args.work, f"{name}.sim.saif")
    if os.path.exists(raw):
        os.remove(raw)
    lines = simulate(args.simulator, args.work, f"{name}_window", args.netlist, sources + [HARNESS],
                     ["plover_spw_tb", "power_window"], [f"test={test}", period, f"stop_ns={end:.3f}"],
                     activity=(raw, ".".join(SCOPE), start))
    repeat = figures(lines)
    if repeat.get(start_key) != start:
        raise RunError(f"{name}: the recording run put {start_key} at {repeat.get(start_key)}, not {start}")
    if not any(line.startswith("WINDOW stop_ns") for line in lines):
        raise RunError(f"{name}: the recording run did not stop at {end} ns")

    tree = saif.parse(raw)
    timescale = saif.header(tree, "TIMESCALE")
    duration = int(saif.header(tree, "DURATION")[0])
    if timescale not in (["1", "ps"], ["1ps"]):
        raise RunError(f"{name}: SAIF timescale {' '.join(timescale)}, 1 ps expected")
    if abs(duration - (end - start) * 1000.0) > 2:
        raise RunError(f"{name}: SAIF covers {duration} ps, the window {end - start:.3f} ns")
    records = saif.nets(saif.find_instance(tree, SCOPE))

    # The simulator records nets and the timer reads pins, so each net's record goes to every pin on it.
    ports, cells, missing = {}, {}, 0
    for net, values in records.items():
        if net in netlist.ports:
            ports[net] = values
        pins = netlist.loads.get(net, []) + ([netlist.drivers[net]] if net in netlist.drivers else [])
        if not pins and net not in netlist.ports:
            missing += 1
        for instance, pin in pins:
            cells.setdefault(instance, {})[pin] = values
    expanded = os.path.join(args.work, f"{name}.pins.saif")
    saif.write_pins(expanded, duration, timescale, SCOPE, ports, cells)
    return {"start": start, "end": end, "saif": expanded, "nets": len(records), "unmatched_nets": missing}


def power(args, name, window):
    env = dict(os.environ, POWER_DEF=args.def_file, POWER_SAIF=window["saif"], POWER_SCOPE="/".join(SCOPE),
               POWER_SPEF=args.spef or "", POWER_LIBS=" ".join(args.liberty))
    log = os.path.join(args.work, f"{name}.power.log")
    with open(log, "w") as handle:
        result = subprocess.run([args.openroad, "-no_splash", "-exit", args.tcl], stdout=handle,
                                stderr=subprocess.STDOUT, env=env, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        raise RunError(f"{name}: power session exit code {result.returncode}, see {log}")
    unmatched = [line for line in lines if "not found" in line]
    if unmatched:
        raise RunError(f"{name}: {len(unmatched)} names in the parasitics or activity not found, such as "
                       f"{unmatched[0].strip()}")
    groups, annotation = {}, {}
    for line in lines:
        group, count = GROUP.match(line), ANNOTATION.match(line)
        if group:
            groups[group.group(1)] = [float(value) * 1000.0 for value in group.groups()[1:]]
        elif count:
            annotation[count.group(1)] = int(count.group(2))
    for key in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if key not in groups:
            raise RunError(f"{name}: no {key} row in the power report, see {log}")
    if "saif" not in annotation:
        raise RunError(f"{name}: no activity annotation report, see {log}")
    total = groups["Total"][3]
    return {
        "cells_mw": total - groups["Macro"][3] - groups["Pad"][3],
        "macro_mw": groups["Macro"][3],
        "clock_mw": groups["Clock"][3],
        "sequential_mw": groups["Sequential"][3],
        "combinational_mw": groups["Combinational"][3],
        "leakage_mw": groups["Total"][2] - groups["Macro"][2] - groups["Pad"][2],
        "annotated_pct": 100.0 * annotation["saif"] / max(1, annotation["saif"] + annotation.get("unannotated", 0)),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the same netlist")
    parser.add_argument("--spef", help="extracted parasitics; without it they are estimated from placement")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--simulator", required=True, help="netlist simulation command (tools/checks.mk)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl"))
    parser.add_argument("--design", default="design.json", help="design description that names the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--macro-max", action="append", default=[], metavar="WINDOW=MW",
                        help="a bound on the memories' Liberty power in a window, an estimate on the kit's model")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = []
    macro_limits = {}
    for item in args.macro_max:
        name, _, value = item.partition("=")
        if name not in [window[0] for window in WINDOWS]:
            parser.error(f"--macro-max names no window: {item}")
        try:
            macro_limits[name] = float(value)
        except ValueError:
            parser.error(f"--macro-max needs WINDOW=MW: {item}")
    estimate = not args.spef
    netlist_name, spef_name = args.netlist, args.spef
    if args.spef and not os.path.isfile(args.spef):
        failures.append(f"missing {args.spef}")
    for path in (args.def_file, *args.liberty):
        if not os.path.isfile(path):
            failures.append(f"missing {path}")
        elif os.path.basename(path).startswith("asap7sc7p5t") and corner(path) != (0.63, 100.0):
            failures.append(f"{path} is not characterized at 0.63 V and 100 C")

    # ACTIVITY
    windows = {}
    if not failures:
        try:
            args.netlist, args.def_file = snapshot(args.work, args.netlist, args.def_file)
            if args.spef:
                args.spef = snapshot(args.work, args.spef)[0]
            netlist = Netlist(args.netlist)
            netlist.connect(lef_pins(lef_files()))
            same_design(netlist, args.def_file)
            spares = netlist.idle_spares()
            if spares:
                print(f"check_power: {len(spares)} idle spare cells in the layout; every window counts their "
                      f"leakage, and their tied inputs never toggle")
            for name, test, start_key, end_key in WINDOWS:
                windows[name] = activity(args, name, test, start_key, end_key, netlist)
        except (NetlistError, RunError, saif.SaifError, OSError) as error:
            failures.append(str(error))

    # POWER
    results = {}
    if len(windows) == len(WINDOWS):
        with ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {name: pool.submit(power, args, name, windows[name]) for name in windows}
            for name, job in jobs.items():
                try:
                    results[name] = job.result()
                except (RunError, subprocess.TimeoutExpired) as error:
                    failures.append(str(error))

    mark = " (estimate)" if estimate else ""
    source = "parasitics estimated from placement" if estimate else f"parasitics from {spef_name}"
    print(f"check_power: SS Liberty, {source}, netlist {netlist_name}")
    print(f"{'window':<8} {'from ns':>10} {'to ns':>10} {'cells mW':>9} {'clock':>8} {'seq':>8} {'comb':>8} "
          f"{'leak':>8} {'macros':>8} {'pins %':>7}")
    for name, _, _, _ in WINDOWS:
        if name not in results:
            continue
        window, figure = windows[name], results[name]
        print(f"{name:<8} {window['start']:>10.3f} {window['end']:>10.3f} {figure['cells_mw']:>9.4f} "
              f"{figure['clock_mw']:>8.4f} {figure['sequential_mw']:>8.4f} {figure['combinational_mw']:>8.4f} "
              f"{figure['leakage_mw']:>8.4f} {figure['macro_mw']:>8.4f} {figure['annotated_pct']:>7.1f}")
        if window["unmatched_nets"]:
            print(f"check_power: {name}: {window['unmatched_nets']} simulated nets are not in the netlist")
        if figure["annotated_pct"] < MIN_ANNOTATED_PCT:
            failures.append(f"{name}: activity on {figure['annotated_pct']:.1f}% of pins, "
                            f"below {MIN_ANNOTATED_PCT:.0f}%")

    ratios = {}
    if "full" in results and results["full"]["cells_mw"] > 0:
        for name, limit in TARGETS.items():
            if name in results:
                ratios[name] = 100.0 * results[name]["cells_mw"] / results["full"]["cells_mw"]
                print(f"check_power: {name}/full {ratios[name]:.1f}% (at most {limit:.0f}%){mark}")
                if ratios[name] > limit:
                    failures.append(f"{name}/full is {ratios[name]:.1f}%, above {limit:.0f}%")
    if len(ratios) != len(TARGETS):
        failures.append("the ratios could not be computed")

    # The memories' Liberty power rests on the kit's placeholder model, so each figure is an estimate.
    for name, limit in macro_limits.items():
        if name not in results:
            failures.append(f"{name}: no memory power to hold to {limit:.1f} mW")
            continue
        figure = results[name]["macro_mw"]
        print(f"check_power: {name} memories {figure:.3f} mW, estimate on the kit's model (at most {limit:.1f} mW)")
        if figure > limit:
            failures.append(f"{name}: memories {figure:.3f} mW, above {limit:.1f} mW")

    for failure in failures:
        print(f"check_power: {failure}")
    summary = ", ".join(f"{name}/full {value:.1f}%" for name, value in ratios.items())
    if failures:
        print(f"FAIL power: {len(failures)} problems{'; ' + summary if summary else ''}{mark}")
        return 1
    print(f"PASS power: {summary}, full {results['full']['cells_mw']:.3f} mW{mark}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
