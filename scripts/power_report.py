#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import deque
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_power import ANNOTATION, GROUP, MIN_ANNOTATED_PCT, SCOPE, WINDOWS, figures  # noqa: E402
from netlist import Netlist, NetlistError, lef_pins  # noqa: E402
from netlist_run import RunError, lef_files  # noqa: E402

TITLES = {"full": "peak", "quarter": "quarter", "idle": "idle"}
GROUPS = ("sequential", "combinational", "clock")
SYNTHESIZED = re.compile(r"^_\d+_$")
TOLERANCE_W = 2e-8


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def saif_name(name):
    """The name that scripts/power.tcl gives an instance for the SAIF reader."""
    return "".join(char if re.match(r"[A-Za-z0-9_.]", char) else f"_{ord(char):02x}" for char in name)


def unit_of(name):
    head, dot, _ = name.partition(".")
    return head if dot and head.startswith("u_") else None


# UNITS
def attribute(netlist, cells):
    """Unit of every instance: by name, else that of the nearest named cell that a gate feeds or is fed by.

    Synthesis flattens the design and keeps the hierarchy only in register and memory names, so the
    gates between registers are given to a unit through the wires."""
    outputs = {name: cells[master][0] for name, (master, _) in netlist.instances.items()}
    owner = {name: unit_of(name) for name in netlist.instances if unit_of(name)}
    gates = {name for name in netlist.instances if SYNTHESIZED.match(name)}
    through = {name for name in netlist.instances
               if name not in owner and name not in gates and re.match(r"(hold|rebuffer|remap|split|load_slew)", name)}
    attributed = set()

    # Backward from every named cell, through repair buffers, to the gates that feed it.
    passed = {}
    queue = deque(sorted(owner))
    while queue:
        name = queue.popleft()
        unit = owner.get(name) or passed[name]
        for pin, net in sorted(netlist.instances[name][1].items()):
            if pin in outputs[name] or net not in netlist.drivers:
                continue
            driver = netlist.drivers[net][0]
            if driver in gates and driver not in attributed:
                owner[driver] = unit
                attributed.add(driver)
                queue.append(driver)
            elif driver in through and driver not in passed:
                passed[driver] = unit
                queue.append(driver)

    # Forward to the gates left, which feed ports or nothing.
    queue = deque(sorted(owner) + sorted(passed))
    while queue:
        name = queue.popleft()
        unit = owner.get(name) or passed[name]
        for pin, net in sorted(netlist.instances[name][1].items()):
            if pin not in outputs[name]:
                continue
            for load, _ in netlist.loads.get(net, []):
                if load in gates and load not in owner:
                    owner[load] = unit
                    attributed.add(load)
                    queue.append(load)
                elif load in through and load not in passed:
                    passed[load] = unit
                    queue.append(load)
    return owner, attributed


# POWER SESSIONS
def session(args, name):
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    instances = os.path.join(work, "instances.tsv")
    env = dict(os.environ, POWER_DEF=args.def_file, POWER_SAIF=os.path.join(args.checks, f"{name}.pins.saif"),
               POWER_SCOPE="/".join(SCOPE), POWER_SPEF=args.spef, POWER_LIBS=" ".join(args.liberty),
               POWER_INSTANCES=instances)
    log = os.path.join(work, "power.log")
    with open(log, "w") as handle:
        result = subprocess.run([args.openroad, "-no_splash", "-exit", args.tcl], stdout=handle,
                                stderr=subprocess.STDOUT, env=env, timeout=3600)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        raise RunError(f"{name}: power session exit code {result.returncode}, see {log}")
    unmatched = [line for line in lines if "not found" in line]
    if unmatched:
        raise RunError(f"{name}: {len(unmatched)} names not found, such as {unmatched[0].strip()}")
    groups, annotation = {}, {}
    for line in lines:
        group, count = GROUP.match(line), ANNOTATION.match(line)
        if group:
            groups[group.group(1).lower()] = [float(value) for value in group.groups()[1:]]
        elif count:
            annotation[count.group(1)] = int(count.group(2))
    for key in (*GROUPS, "macro", "pad", "total"):
        if key not in groups:
            raise RunError(f"{name}: no {key} row in the power report, see {log}")
    if "saif" not in annotation:
        raise RunError(f"{name}: no activity annotation in {log}")
    annotated = 100.0 * annotation["saif"] / max(1, annotation["saif"] + annotation.get("unannotated", 0))
    if annotated < MIN_ANNOTATED_PCT:
        raise RunError(f"{name}: activity on {annotated:.1f}% of pins, below {MIN_ANNOTATED_PCT:.0f}%")

    rows = []
    with open(instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append((row["instance"], row["cell"], row["group"],
                         [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]))
    for group in (*GROUPS, "macro"):
        summed = [sum(row[3][index] for row in rows if row[2] == group) for index in range(4)]
        if any(abs(a - b) > max(TOLERANCE_W, 1e-3 * abs(b)) for a, b in zip(summed, groups[group])):
            raise RunError(f"{name}: the {group} cells add up to {summed[3]:.6e} W, report_power gives "
                           f"{groups[group][3]:.6e} W")
    return {"groups": groups, "annotated": annotated, "rows": rows, "log": log}


# REPORTS
def mw(watts):
    return f"{watts * 1e3:10.4f}"


def window_report(args, name, window, result, owner, attributed, renamed, macro_mw):
    title = TITLES[name]
    groups, total = result["groups"], result["groups"]["total"][3]
    cells_w = sum(groups[group][3] for group in GROUPS)
    lines = [
        f"Power of plover_spw, {title} window",
        "Generated by scripts/power_report.py (make handoff). Do not edit.",
        "",
        f"Window      +test={window['test']}, {window['start']:.3f} to {window['end']:.3f} ns",
        f"Corner      SS Liberty, parasitics {args.spef}",
        f"Activity    {os.path.join(args.checks, name + '.pins.saif')}, {result['annotated']:.1f} % of pins",
        f"Netlist     {args.netlist}",
        "",
        "BY GROUP",
        f"{'group':<22} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}",
        f"{'':<22} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}",
    ]
    for group in GROUPS:
        row = groups[group]
        lines.append(f"{group:<22} {mw(row[0])} {mw(row[1])} {mw(row[2])} {mw(row[3])} {100 * row[3] / total:7.1f}")
    cells_row = [sum(groups[group][index] for group in GROUPS) for index in range(4)]
    lines.append(f"{'standard cells':<22} {mw(cells_row[0])} {mw(cells_row[1])} {mw(cells_row[2])} "
                 f"{mw(cells_row[3])} {100 * cells_w / total:7.1f}")
    row = groups["macro"]
    lines.append(f"{'memories (estimate)':<22} {mw(row[0])} {mw(row[1])} {mw(row[2])} {mw(row[3])} "
                 f"{100 * row[3] / total:7.1f}")
    row = groups["total"]
    lines.append(f"{'total':<22} {mw(row[0])} {mw(row[1])} {mw(row[2])} {mw(row[3])} {100.0:7.1f}")

    # Standard cells by unit, and memories apart
    original = {value: key for key, value in renamed.items()}
    units, memories = {}, []
    for instance, cell, group, power in result["rows"]:
        if instance not in original:
            raise RunError(f"{name}: {instance} of the power session is not in {args.netlist}")
        name_in_netlist = original[instance]
        if group == "macro":
            memories.append((name_in_netlist, cell, power[3]))
            continue
        unit = owner.get(name_in_netlist)
        if unit is None and group == "clock":
            unit = "clock tree (top)"
        elif unit is None:
            unit = "port logic (top)" if SYNTHESIZED.match(name_in_netlist) else "repair and port buffers (top)"
        entry = units.setdefault(unit, {"cells": 0, "attributed": 0, "memories": 0.0, **{g: 0.0 for g in GROUPS}})
        entry["cells"] += 1
        entry["attributed"] += name_in_netlist in attributed
        entry[group] += power[3]
    for instance, cell, power in memories:
        entry = units.setdefault(unit_of(instance) or "(top)",
                                 {"cells": 0, "attributed": 0, "memories": 0.0, **{g: 0.0 for g in GROUPS}})
        entry["memories"] += power

    lines += [
        "",
        "BY UNIT",
        f"{'unit':<30} {'cells':>6} {'by wire':>7} {'seq':>10} {'comb':>10} {'clock':>10} {'total':>10} "
        f"{'share':>7} {'memories':>10}",
        f"{'':<30} {'':>6} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7} {'mW (est.)':>10}",
    ]
    order = sorted((unit for unit in units if unit.startswith("u_")),
                   key=lambda unit: -sum(units[unit][group] for group in GROUPS))
    order += sorted(unit for unit in units if not unit.startswith("u_"))
    sums = {"cells": 0, "attributed": 0, "memories": 0.0, **{g: 0.0 for g in GROUPS}}
    for unit in order:
        entry = units[unit]
        unit_w = sum(entry[group] for group in GROUPS)
        lines.append(f"{unit:<30} {entry['cells']:>6} {entry['attributed']:>7} {mw(entry['sequential'])} "
                     f"{mw(entry['combinational'])} {mw(entry['clock'])} {mw(unit_w)} "
                     f"{100 * unit_w / cells_w if cells_w else 0.0:7.1f} {mw(entry['memories'])}")
        for key in sums:
            sums[key] += entry[key]
    summed_w = sum(sums[group] for group in GROUPS)
    lines.append(f"{'total':<30} {sums['cells']:>6} {sums['attributed']:>7} {mw(sums['sequential'])} "
                 f"{mw(sums['combinational'])} {mw(sums['clock'])} {mw(summed_w)} {100.0:7.1f} {mw(sums['memories'])}")
    if abs(summed_w - cells_w) > max(TOLERANCE_W, 1e-3 * cells_w):
        raise RunError(f"{name}: the units add up to {summed_w:.6e} W, the groups to {cells_w:.6e} W")

    lines += [
        "",
        "MEMORIES (estimate)",
        f"{'instance':<30} {'macro':<20} {'Liberty':>10} {'at full':>10}",
        f"{'':<30} {'':<20} {'mW':>10} {'access mW':>10}",
    ]
    full_access = 0.0
    for instance, cell, power in sorted(memories):
        estimate = macro_mw.get(cell)
        if estimate is None:
            raise RunError(f"{name}: no macro_mw estimate for {cell} in {args.limits}")
        full_access += estimate
        lines.append(f"{instance:<30} {cell:<20} {mw(power)} {estimate:10.4f}")
    lines.append(f"{'total':<30} {len(memories):<20} {mw(sum(power for _, _, power in memories))} {full_access:10.4f}")

    lines += [
        "",
        "NOTES",
        "The memories have Liberty power alone, which is an estimate, so their rows and the totals that",
        "hold them are estimates too. The last column is the limits file's macro_mw at full access.",
        "A unit's share is that of the standard cells' power.",
        "Synthesis flattens the design and names only registers and memories by unit. Each other gate",
        "goes to the unit of the nearest named cell that it feeds, through repair buffers, or failing",
        "that of the nearest one that feeds it ('by wire' counts these gates). The clock tree, the repair",
        "and port buffers at the top, and the ties and buffers that feed output ports alone belong to no unit.",
    ]
    return "\n".join(lines) + "\n"


def summary_report(args, windows, results, signoff):
    lines = [
        "Power of plover_spw by window",
        "Generated by scripts/power_report.py (make handoff). Do not edit.",
        "",
        f"{'window':<9} {'from ns':>10} {'to ns':>10} {'seq':>10} {'comb':>10} {'clock':>10} {'cells':>10} "
        f"{'memories':>10} {'total':>10} {'cells/peak':>10}",
        f"{'':<9} {'':>10} {'':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'mW (est.)':>10} "
        f"{'mW (est.)':>10} {'%':>10}",
    ]
    peak_cells = sum(results["full"]["groups"][group][3] for group in GROUPS)
    for name in ("full", "quarter", "idle"):
        groups, window = results[name]["groups"], windows[name]
        cells = sum(groups[group][3] for group in GROUPS)
        lines.append(f"{TITLES[name]:<9} {window['start']:>10.3f} {window['end']:>10.3f} {mw(groups['sequential'][3])} "
                     f"{mw(groups['combinational'][3])} {mw(groups['clock'][3])} {mw(cells)} "
                     f"{mw(groups['macro'][3])} {mw(groups['total'][3])} {100 * cells / peak_cells:10.1f}")
    if signoff:
        cells = signoff["power_mw"] - signoff["macro_power_mw"] - signoff["pad_power_mw"]
        lines += [
            "",
            f"Sign-off's power check, on the peak window of its own run ({signoff['bench_peak_start_ns']:.3f} to "
            f"{signoff['bench_peak_end_ns']:.3f} ns),",
            f"gives {cells:.4f} mW in standard cells and {signoff['macro_power_mw']:.4f} mW in memories "
            f"({signoff['power_mw']:.4f} mW in all).",
            "It reads its own copies of the memories' Liberty, and both memory figures are estimates.",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="work folder of check_power.py, with its SAIF files")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--signoff-report", help="report.json of the sign-off run, for its peak figures")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.tcl"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(args.out, exist_ok=True)

    try:
        # The SAIF files hold names of the netlist they were simulated on, so it must be this one.
        for path, copy in ((args.netlist, "final.v"), (args.def_file, "final.def")):
            snapshot = os.path.join(args.checks, "inputs", copy)
            if not os.path.isfile(path) or not os.path.isfile(snapshot) or digest(path) != digest(snapshot):
                raise RunError(f"the activity in {args.checks} was not simulated on {path}; run make check-power")
        for path in (args.spef, args.limits, *args.liberty):
            if not os.path.isfile(path):
                raise RunError(f"missing {path}")

        windows = {}
        for name, test, start_key, end_key in WINDOWS:
            log = os.path.join(args.checks, f"{name}_run.log")
            saif_path = os.path.join(args.checks, f"{name}.pins.saif")
            if not os.path.isfile(log) or not os.path.isfile(saif_path):
                raise RunError(f"{name}: no {log} or {saif_path}; run make check-power")
            with open(log) as handle:
                found = figures(handle.read().splitlines())
            if start_key not in found or end_key not in found:
                raise RunError(f"{name}: {log} gives no {start_key} and {end_key}")
            windows[name] = {"test": test, "start": found[start_key], "end": found[end_key]}

        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        signoff = None
        if args.signoff_report:
            with open(args.signoff_report) as handle:
                signoff = json.load(handle).get("figures")
            needed = ("power_mw", "macro_power_mw", "pad_power_mw", "bench_peak_start_ns", "bench_peak_end_ns")
            if not signoff or any(key not in signoff for key in needed):
                raise RunError(f"{args.signoff_report} lacks the power figures of the peak window")

        with ThreadPoolExecutor(max_workers=len(WINDOWS)) as pool:
            jobs = {name: pool.submit(session, args, name) for name in windows}
            netlist = Netlist(args.netlist)
            cells = lef_pins(lef_files())
            netlist.connect(cells)
            owner, attributed = attribute(netlist, cells)
            renamed = {name: saif_name(name) for name in netlist.instances}
            results = {name: job.result() for name, job in jobs.items()}

        for name in windows:
            text = window_report(args, name, windows[name], results[name], owner, attributed, renamed, macro_mw)
            with open(os.path.join(args.out, f"power_{TITLES[name]}.rpt"), "w") as handle:
                handle.write(text)
        text = summary_report(args, windows, results, signoff)
        with open(os.path.join(args.out, "power_summary.rpt"), "w") as handle:
            handle.write(text)
    except (NetlistError, RunError, OSError, subprocess.TimeoutExpired) as error:
        print(f"power_report: {error}")
        print("FAIL power report")
        return 1
    print(text, end="")
    print(f"power_report: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
