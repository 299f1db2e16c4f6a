#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saif  # noqa: E402
from check_power import activity  # noqa: E402
from netlist import Netlist, NetlistError, lef_pins  # noqa: E402
from netlist_run import RunError, lef_files, same_design, snapshot  # noqa: E402

MIN_GATED_PCT = 92.0
MAX_SLVT_PCT = 28.0
FLOP = re.compile(r"^(SDF|DFF)")
ENABLES = {"fakeram_256x64": ("ce_in",), "fakeram_256x128": ("ce_in",), "fakeregfile_128x64": ("ren_in", "wen_in")}
SCOPE = ("plover_spw_tb", "dut")
OUTLINE = re.compile(r"^static: (die|core) ([\d.]+) ([\d.]+)$")
AREA = re.compile(r"^static: area (\w+) (\d+) ([\d.]+)$")
UNPLACED = re.compile(r"^static: unplaced (\d+)$")


def gating(netlist, spares, failures):
    """Share of flip-flops whose clock passes a clock gate on the way from its port. Idle spare
    flip-flops have their clocks tied low, so they are neither gated nor ungated and are left out."""
    gated = collections.Counter()
    total = collections.Counter()
    free = collections.Counter()
    for name, (master, _) in netlist.instances.items():
        if not FLOP.match(master) or name in spares:
            continue
        try:
            port, gates = netlist.clock_source(name)
        except NetlistError as error:
            failures.append(f"clock trace: {error}")
            continue
        total[port] += 1
        if gates:
            gated[port] += 1
        else:
            free[name.split(".")[0]] += 1
    flops = sum(total.values())
    share = 100.0 * sum(gated.values()) / flops if flops else 0.0
    for port in sorted(total):
        print(f"check_static: {port}: {gated[port]} of {total[port]} flip-flops behind a clock gate")
    print("check_static: ungated flip-flops by unit: " + ", ".join(f"{unit} {count}" for unit, count in
                                                                    free.most_common()))
    if not flops:
        failures.append("no flip-flops found")
    return share, flops


def layout(args, failures):
    env = dict(os.environ, STATIC_DEF=args.def_file)
    log = os.path.join(args.work, "static.log")
    with open(log, "w") as handle:
        result = subprocess.run([args.openroad, "-no_splash", "-exit", args.tcl], stdout=handle,
                                stderr=subprocess.STDOUT, env=env, timeout=900)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        failures.append(f"layout session exit code {result.returncode}, see {log}")
        return None
    figures = {"area": {}}
    for line in lines:
        if not line.startswith("static:"):
            continue
        outline, area, unplaced = OUTLINE.match(line), AREA.match(line), UNPLACED.match(line)
        if outline:
            figures[outline.group(1)] = (float(outline.group(2)), float(outline.group(3)))
        elif area:
            figures["area"][area.group(1)] = (int(area.group(2)), float(area.group(3)))
        elif unplaced:
            figures["unplaced"] = int(unplaced.group(1))
        else:
            failures.append(f"unparsed line: {line}")
    for key in ("die", "core", "unplaced"):
        if key not in figures:
            failures.append(f"the layout session gave no {key}, see {log}")
            return None
    for kind in ("cells", "taps", "macros", "fill", "slvt"):
        if kind not in figures["area"]:
            failures.append(f"the layout session gave no {kind} area, see {log}")
            return None
    return figures


def sram_enables(args, netlist, failures):
    """Every SRAM enable must stay low, and known, through the idle window."""
    window = activity(args, "idle", "idle", "idle_start_ns", "idle_end_ns", netlist)
    records = saif.nets(saif.find_instance(saif.parse(os.path.join(args.work, "idle.sim.saif")), SCOPE))
    checked = low = 0
    for name, (master, pins) in sorted(netlist.instances.items()):
        for pin in ENABLES.get(master, ()):
            net = pins.get(pin)
            record = records.get(net) if net else None
            if record is None:
                failures.append(f"{name}/{pin}: no activity recorded for net {net}")
                continue
            checked += 1
            if not (record["T1"] or record["TX"] or record["TC"]):
                low += 1
            else:
                failures.append(f"{name}/{pin} is not held low in the idle window: high {record['T1']} ps, "
                                f"unknown {record['TX']} ps, {record['TC']} toggles")
    macros = sum(1 for master, _ in netlist.instances.values() if master in ENABLES)
    print(f"check_static: {checked} SRAM enables of {macros} macros read over the idle window "
          f"{window['start']:.3f} to {window['end']:.3f} ns")
    if macros != 14:
        failures.append(f"{macros} SRAM macros found, 14 expected")
    return checked, low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the same netlist")
    parser.add_argument("--simulator", required=True, help="netlist simulation command (tools/checks.mk)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "static.tcl"))
    parser.add_argument("--design", default="design.json", help="design description that names the bench")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = []
    netlist_name, def_name = args.netlist, args.def_file
    print(f"check_static: netlist {netlist_name}, layout {def_name}")

    try:
        args.netlist, args.def_file = snapshot(args.work, args.netlist, args.def_file)
        netlist = Netlist(args.netlist)
        netlist.connect(lef_pins(lef_files()))
        same_design(netlist, args.def_file)
    except (NetlistError, RunError, OSError) as error:
        print(f"check_static: {error}")
        print("FAIL static: inputs unreadable")
        return 1

    # SPARE CELLS
    spares = netlist.idle_spares()
    spare_flops = sum(1 for name in spares if FLOP.match(netlist.instances[name][0]))
    print(f"check_static: {len(spares)} idle spare cells with their inputs tied low, {spare_flops} of them "
          f"flip-flops; both shares below count functional cells alone")

    # CLOCK GATING
    share, flops = gating(netlist, spares, failures)
    print(f"check_static: {share:.1f}% of {flops} flip-flops behind a clock gate (at least {MIN_GATED_PCT:.0f}%)")
    if share < MIN_GATED_PCT:
        failures.append(f"gated share {share:.1f}% below {MIN_GATED_PCT:.0f}%")

    # THRESHOLD MIX
    cells = [master for name, (master, _) in netlist.instances.items()
             if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))
             and not re.match(r"(TAPCELL|FILLER|DECAP)", master) and name not in spares]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    slvt_share = 100.0 * slvt / len(cells) if cells else 100.0
    print(f"check_static: {slvt} SLVT of {len(cells)} cells, {slvt_share:.1f}% (at most {MAX_SLVT_PCT:.0f}%)")
    if slvt_share > MAX_SLVT_PCT:
        failures.append(f"SLVT share {slvt_share:.1f}% above {MAX_SLVT_PCT:.0f}%")

    # OUTLINE AND UTILIZATION
    figures = layout(args, failures)
    utilization = None
    if figures:
        die, core, area = figures["die"], figures["core"], figures["area"]
        core_area = core[0] * core[1]
        occupied = area["cells"][1] + area["taps"][1] + area["macros"][1]
        utilization = 100.0 * occupied / core_area
        print(f"check_static: die {die[0]:.2f} x {die[1]:.2f} um, core {core[0]:.2f} x {core[1]:.2f} um "
              f"({core_area:.0f} um2)")
        print(f"check_static: cells {area['cells'][1]:.1f} um2 ({area['cells'][0]}), taps {area['taps'][1]:.1f} um2 "
              f"({area['taps'][0]}), macros {area['macros'][1]:.1f} um2 ({area['macros'][0]}), "
              f"fill and decap {area['fill'][1]:.1f} um2 left out")
        print(f"check_static: utilization {utilization:.1f}% (cells, taps and macros over the core); "
              f"SLVT {100.0 * area['slvt'][1] / area['cells'][1]:.1f}% of cell area")
        if figures["unplaced"]:
            failures.append(f"{figures['unplaced']} instances are not placed")

    # SRAM ENABLES WHEN IDLE
    try:
        enables, low = sram_enables(args, netlist, failures)
    except (NetlistError, RunError, saif.SaifError, OSError) as error:
        failures.append(f"idle activity: {error}")
        enables = low = 0

    for failure in failures[:40]:
        print(f"check_static: {failure}")
    if len(failures) > 40:
        print(f"check_static: {len(failures) - 40} more problems")
    summary = f"gated {share:.1f}%, SLVT {slvt_share:.1f}%"
    if spares:
        summary += f" ({len(spares)} idle spares apart)"
    if utilization is not None:
        summary += f", utilization {utilization:.1f}%"
    summary += f", {low} of {enables} SRAM enables low when idle"
    if failures:
        print(f"FAIL static: {len(failures)} problems; {summary}")
        return 1
    print(f"PASS static: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
