#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import ModelError, write_models  # noqa: E402
from netlist_run import RunError, core_period_ns, platform_dir  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests/netlist/port_trace.sv")
CHECKS_MK = os.path.join(ROOT, "tools/checks.mk")
BENCH_TOP = "plover_spw_tb"
REGFILE = "fakeregfile_128x64"
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:signed\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
EVENT = re.compile(r"^(\d+) (\d+) (\d+) (\w+) ([0-9a-fA-FxXzZ]+)$")
HEADER = re.compile(r"^port (\w+) (\d+)$")
END = re.compile(r"^end (\d+) (\d+) (\d+)$")


class CompareError(Exception):
    pass


def default_simulator():
    """NETLIST_SIMULATOR from the tools' make include, so that this script names no simulator."""
    if os.path.isfile(CHECKS_MK):
        with open(CHECKS_MK) as handle:
            for line in handle:
                match = re.match(r"\s*NETLIST_SIMULATOR\s*:?=\s*(.+)$", line)
                if match:
                    return match.group(1).strip()
    raise CompareError(f"no NETLIST_SIMULATOR in {CHECKS_MK}; give --simulator")


def output_ports(path, top):
    """Output ports of the top module with their widths, in declaration order."""
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+{top}\b(.*?)\);", text, re.S | re.M)
    if not module:
        raise CompareError(f"{path}: no port list of module {top}")
    ports = []
    for line in module.group(1).splitlines():
        body = line.split("//", 1)[0].strip()
        if not re.match(r"(input|output|inout)\b", body):
            continue
        match = PORT.match(body)
        if not match or (match.group(2) and match.group(3) is None) or "," in body.rstrip(","):
            raise CompareError(f"{path}: port declaration not understood: {body}")
        if match.group(1) != "output":
            continue
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports.append((match.group(5), width))
    if not ports:
        raise CompareError(f"{path}: module {top} has no output port")
    return ports


def bench_runs(design, source, label):
    """Plusargs of the bench runs, checked against the side's tb/bench_runs.txt."""
    runs = [" ".join(line.split()) for line in design.get("bench", {}).get("plusargs", [])]
    if not runs:
        raise CompareError(f"{label}: design.json lists no bench plusargs")
    listed = os.path.join(source, "tb", "bench_runs.txt")
    if os.path.isfile(listed):
        with open(listed) as handle:
            lines = [" ".join(line.split()) for line in handle if line.strip() and not line.startswith("#")]
        if lines != runs:
            raise CompareError(f"{label}: tb/bench_runs.txt and design.json list different bench runs")
    return runs


def run_name(index, plusargs):
    test = re.search(r"\+test=(\w+)", plusargs)
    return f"{index + 1:02d}_{test.group(1) if test else 'run'}"


def repository_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


# SOURCE COPIES
def prepare(label, design_path, work, mutation=None, regfile=None):
    """Copy one side's sources into the work folder and write its file list and cell models."""
    if not os.path.isfile(design_path):
        raise CompareError(f"{label}: missing {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    source = os.path.dirname(os.path.abspath(design_path))
    folder = os.path.join(work, label)
    copy = os.path.join(folder, "src")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

    # The bench finds its case files beside its own sources, so every listed file must be inside the
    # copied folder. A file elsewhere would be shared by both sides and could be changed mid-run.
    def moved(path):
        full = os.path.abspath(repository_path(path))
        if os.path.commonpath([full, source]) != source:
            raise CompareError(f"{label}: {path} is outside {source}")
        return os.path.join(copy, os.path.relpath(full, source))

    rtl = [moved(path) for path in design.get("files", [])]
    bench = [moved(path) for path in design.get("bench", {}).get("files", [])]
    if not rtl or not bench:
        raise CompareError(f"{label}: design.json lists no RTL or no bench files")
    if design.get("bench", {}).get("top") != BENCH_TOP:
        raise CompareError(f"{label}: the bench top is not {BENCH_TOP}")
    for path in rtl + bench:
        if not os.path.isfile(path):
            raise CompareError(f"{label}: missing {path}")

    # MUTATION
    if mutation:
        name, old, new = mutation
        target = os.path.join(copy, name)
        if not os.path.isfile(target):
            raise CompareError(f"{label}: no {name} to mutate")
        with open(target) as handle:
            text = handle.read()
        count = text.count(old)
        if count != 1:
            raise CompareError(f"{label}: the text to replace occurs {count} times in {name}, once expected")
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
        print(f"port_compare: {label} {name}: replaced '{old}' by '{new}'")

    # REGISTER-FILE MODEL
    if regfile:
        if not os.path.isfile(regfile):
            raise CompareError(f"missing {regfile}")
        with open(regfile) as handle:
            if not re.search(rf"^\s*module\s+{REGFILE}\b", handle.read(), re.M):
                raise CompareError(f"{regfile} does not define module {REGFILE}")
        places = [index for index, path in enumerate(bench) if os.path.basename(path) == f"{REGFILE}.v"]
        if len(places) != 1:
            raise CompareError(f"{label}: the bench lists {len(places)} {REGFILE}.v files, one expected")
        bench[places[0]] = os.path.join(folder, os.path.basename(regfile))
        shutil.copyfile(regfile, bench[places[0]])
        print(f"port_compare: {label} register-file model {regfile}")

    harness = os.path.join(folder, os.path.basename(HARNESS))
    shutil.copyfile(HARNESS, harness)
    listing = os.path.join(folder, "sources.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(rtl + bench + [harness]) + "\n")
    try:
        cells = write_models(platform_dir(), os.path.join(folder, "cells"), rtl)
    except ModelError as error:
        raise CompareError(f"{label}: cell models: {error}")

    try:
        period = core_period_ns(design_path)
    except RunError as error:
        raise CompareError(f"{label}: {error}")
    return {
        "label": label,
        "folder": folder,
        "source": copy,
        "rtl": rtl,
        "bench": bench,
        "cells": cells,
        "listing": listing,
        "period": period,
        "timescale": design["bench"].get("timescale"),
        "runs": bench_runs(design, copy, label),
        "ports": output_ports(os.path.join(copy, "rtl", f"{design['top']}.v"), design["top"]),
    }


def differing(reference, candidate, key):
    """Names of the files of one kind whose contents differ between the two copies."""
    ours = {os.path.relpath(path, reference["source"]): path for path in reference[key]
            if path.startswith(reference["source"])}
    theirs = {os.path.relpath(path, candidate["source"]): path for path in candidate[key]
              if path.startswith(candidate["source"])}
    names = sorted(set(ours) ^ set(theirs))
    names += sorted(name for name in set(ours) & set(theirs) if not filecmp.cmp(ours[name], theirs[name], False))
    return sorted(names)


# SIMULATION
def simulate(args, side, name, plusargs):
    folder = os.path.join(side["folder"], "runs")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, f"{name}.log")
    trace = os.path.join(folder, f"{name}.trace")
    for path in (log, trace):
        if os.path.exists(path):
            os.remove(path)
    command = shlex.split(args.simulator) + ["--files", side["cells"], "--files", side["listing"], "--log", log,
                                             "--top", BENCH_TOP, "--top", "port_trace",
                                             "--timeout", str(args.timeout), "--"]
    command += plusargs.split() + [f"period_ns={side['period']}", f"port_trace={trace}"]
    started = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    outcome = {"seconds": time.monotonic() - started, "log": log, "trace": trace, "problems": []}
    if not os.path.isfile(log):
        outcome["problems"].append(f"{side['label']} {name}: the simulator wrote no log\n{result.stdout}")
        outcome["bench"] = "ERROR"
        return outcome
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    if result.returncode != 0:
        outcome["problems"].append(f"{side['label']} {name}: simulation ended with exit code {result.returncode}, "
                                   f"see {log}")
    if lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines):
        outcome["bench"] = "PASS"
    else:
        outcome["bench"] = "FAIL"
        failures = [line for line in lines if "BENCH FAIL" in line]
        outcome["problems"].append(f"{side['label']} {name}: the run did not end with BENCH PASS"
                                   + (f" ({failures[0]})" if failures else f", see {log}"))
    return outcome


# TRACES
def read_trace(path, ports):
    """Changes of every port in time order, one per port and time step, and the run's end."""
    if not os.path.isfile(path):
        raise CompareError(f"missing trace {path}")
    widths = dict(ports)
    header = []
    steps = {}
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            event, port, last = EVENT.match(line), HEADER.match(line), END.match(line)
            if end is not None:
                raise CompareError(f"{path}:{number}: line after the end record")
            if port:
                header.append((port.group(1), int(port.group(2))))
            elif event:
                name, value = event.group(4), event.group(5)
                if name not in widths:
                    raise CompareError(f"{path}:{number}: port {name} is not an output of the design")
                if len(value) != (widths[name] + 3) // 4:
                    raise CompareError(f"{path}:{number}: {len(value)} digits for the {widths[name]} bits of {name}")
                steps[(int(event.group(1)), name)] = (int(event.group(2)), int(event.group(3)), value.lower())
            elif last:
                end = tuple(int(group) for group in last.groups())
            else:
                raise CompareError(f"{path}:{number}: line not understood: {line[:80]}")
    if sorted(header) != sorted(ports):
        missing = sorted(set(ports) - set(header))
        extra = sorted(set(header) - set(ports))
        raise CompareError(f"{path}: traced ports differ from the design's outputs (untraced {missing}, "
                           f"not outputs {extra})")
    if end is None:
        raise CompareError(f"{path}: no end record, the run stopped before the bench finished")

    # Strobes at one time step repeat a value, and the first lines repeat the ports' start values.
    changes = []
    state = {}
    for (at, name), (core, ring, value) in sorted(steps.items()):
        if state.get(name) != value:
            changes.append((at, (core, ring), name, value))
            state[name] = value
    return changes, end


def first_difference(reference, candidate):
    """The earliest time step after which a port differs, with the reference changes before it, or None."""
    if reference == candidate:
        return None
    ours, theirs = {}, {}
    index_a = index_b = 0
    while index_a < len(reference) or index_b < len(candidate):
        compared = index_a
        now = min(side[index][0] for side, index in ((reference, index_a), (candidate, index_b)) if index < len(side))
        touched, cycles = [], None
        while index_a < len(reference) and reference[index_a][0] == now:
            _, cycles, name, value = reference[index_a]
            ours[name] = value
            touched.append(name)
            index_a += 1
        while index_b < len(candidate) and candidate[index_b][0] == now:
            _, other, name, value = candidate[index_b]
            theirs[name] = value
            touched.append(name)
            cycles = cycles or other
            index_b += 1
        for name in sorted(set(touched)):
            if ours.get(name) != theirs.get(name):
                return now, cycles, compared, name, ours.get(name, "none"), theirs.get(name, "none")
    return None


def compare_run(name, traces, ports):
    (ours, our_end), (theirs, their_end) = (read_trace(path, ports) for path in traces)
    result = {"changes": len(ours), "core": our_end[1], "ring": our_end[2], "difference": None}
    found = first_difference(ours, theirs)
    if found:
        at, (core, ring), compared, port, mine, other = found
        result.update(core=core, ring=ring, changes=compared)
        result["difference"] = (f"{name}: first difference at {at / 1000.0:.3f} ns (core cycle {core}) on {port}: "
                                f"reference {mine}, candidate {other}")
    elif our_end != their_end:
        result["core"] = min(our_end[1], their_end[1])
        result["ring"] = min(our_end[2], their_end[2])
        result["difference"] = (f"{name}: same port values, but the reference ends at {our_end[0] / 1000.0:.3f} ns "
                                f"(core cycle {our_end[1]}) and the candidate at {their_end[0] / 1000.0:.3f} ns "
                                f"(core cycle {their_end[1]})")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="design.json of the reference sources")
    parser.add_argument("--candidate", required=True, help="design.json of the candidate sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--candidate-regfile", help=f"model of {REGFILE} for the candidate only")
    parser.add_argument("--mutate-candidate", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="replace the one occurrence of OLD by NEW in FILE of the candidate's copy")
    parser.add_argument("--simulator", help="simulation command (NETLIST_SIMULATOR of tools/checks.mk)")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), help="simulations at once")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    args = parser.parse_args()
    started = time.monotonic()

    # BOTH SIDES
    try:
        args.simulator = args.simulator or default_simulator()
        args.work = os.path.abspath(args.work)
        os.makedirs(args.work, exist_ok=True)
        reference = prepare("reference", args.reference, args.work)
        candidate = prepare("candidate", args.candidate, args.work, args.mutate_candidate, args.candidate_regfile)
        if reference["ports"] != candidate["ports"]:
            only_ours = sorted(set(reference["ports"]) - set(candidate["ports"]))
            only_theirs = sorted(set(candidate["ports"]) - set(reference["ports"]))
            raise CompareError(f"the output ports differ: reference only {only_ours or 'none'}, "
                               f"candidate only {only_theirs or 'none (order differs)'}")
        if reference["runs"] != candidate["runs"]:
            raise CompareError("the two sides list different bench runs")
        if reference["period"] != candidate["period"] or reference["timescale"] != candidate["timescale"]:
            raise CompareError(f"clk_core period or bench timescale differs: {reference['period']} ns "
                               f"{reference['timescale']} against {candidate['period']} ns {candidate['timescale']}")
    except (CompareError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"port_compare: {error}")
        print("FAIL port compare: the comparison could not start")
        return 1
    ports = reference["ports"]
    print(f"port_compare: {len(ports)} output ports, clk_core {reference['period']} ns, "
          f"{args.jobs} simulations at once")
    for key, kind in (("rtl", "RTL"), ("bench", "bench")):
        names = differing(reference, candidate, key)
        print(f"port_compare: {kind} files that differ: {', '.join(names) if names else 'none'}")

    runs = [(run_name(index, plusargs), plusargs) for index, plusargs in enumerate(reference["runs"])]

    # SIMULATIONS
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {(name, side["label"]): pool.submit(simulate, args, side, name, plusargs)
                for name, plusargs in runs for side in (reference, candidate)}
        outcomes = {key: job.result() for key, job in jobs.items()}

    # COMPARISON
    problems, differences, rows = [], [], []
    for name, plusargs in runs:
        ours, theirs = outcomes[(name, "reference")], outcomes[(name, "candidate")]
        problems += ours["problems"] + theirs["problems"]
        row = {"name": name, "plusargs": plusargs, "reference": ours["bench"], "candidate": theirs["bench"],
               "seconds": ours["seconds"] + theirs["seconds"], "core": "-", "ring": "-", "changes": "-",
               "result": "error"}
        try:
            compared = compare_run(name, (ours["trace"], theirs["trace"]), ports)
            row.update(core=compared["core"], ring=compared["ring"], changes=compared["changes"])
            row["result"] = "differs" if compared["difference"] else "equal"
            if compared["difference"]:
                differences.append(compared["difference"])
        except CompareError as error:
            problems.append(f"{name}: {error}")
        rows.append(row)

    print(f"{'run':<14} {'plusargs':<56} {'ref':<5} {'cand':<5} {'core cycles':>11} {'ring cycles':>11} "
          f"{'changes':>8} {'sim s':>6}  result")
    for row in rows:
        print(f"{row['name']:<14} {row['plusargs']:<56} {row['reference']:<5} {row['candidate']:<5} "
              f"{row['core']:>11} {row['ring']:>11} {row['changes']:>8} {row['seconds']:>6.1f}  {row['result']}")
    for difference in differences:
        print(f"port_compare: {difference}")
    for problem in problems:
        print(f"port_compare: {problem}")

    equal = sum(row["result"] == "equal" for row in rows)
    cycles = sum(row["core"] for row in rows if isinstance(row["core"], int))
    elapsed = time.monotonic() - started
    if differences or problems:
        print(f"FAIL port compare: {len(differences)} of {len(rows)} runs differ, {len(problems)} problems, "
              f"{equal} runs equal ({elapsed:.0f} s)")
        return 1
    print(f"PASS port compare: {len(rows)} runs equal on {len(ports)} output ports, {cycles} core cycles "
          f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
