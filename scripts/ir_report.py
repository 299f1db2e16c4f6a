#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_run import RunError, def_instances  # noqa: E402

NETS = ("VDD", "VSS")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
LOG_FIGURE = re.compile(r"^(Total power|Supply voltage|Worstcase voltage|Average voltage|Average IR drop|"
                        r"Worstcase IR drop|Percentage drop)\s*:\s*([-\d.e+]+)")
ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def read_log(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = LOG_FIGURE.match(line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    for key in ("Supply voltage", "Worstcase IR drop", "Average IR drop", "Total power"):
        if key not in found:
            raise RunError(f"{path} gives no '{key}'")
    return found


def drops(path, net, supply):
    """Worst drop of each instance over its supply pins, in volts, with the pin's place."""
    worst = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise RunError(f"{path}: unexpected header {header}")
        for instance, _, layer, x, y, voltage in reader:
            instance = re.sub(r"\\(.)", r"\1", instance)
            drop = supply - float(voltage) if net == "VDD" else float(voltage)
            if instance not in worst or drop > worst[instance][0]:
                worst[instance] = (drop, layer, float(x), float(y))
    if not worst:
        raise RunError(f"{path} holds no instance")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout sign-off read")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the bump sources")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(os.path.join(args.signoff, "report.json")) as handle:
            check = json.load(handle)["checks"].get("ir")
        if not check:
            raise RunError(f"{args.signoff}/report.json has no ir check")
        items = {item["name"]: item for item in check["items"]}
        with open(args.config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        masters = def_instances(args.def_file)

        figures, worst = {}, {}
        for net in NETS:
            figures[net] = read_log(os.path.join(args.signoff, "ir", f"{net}.log"))
            supply = figures[net]["Supply voltage"]
            worst[net] = drops(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"), net, supply)
            unknown = sorted(set(worst[net]) - set(masters))
            if unknown:
                raise RunError(f"{net}: {len(unknown)} instances of the voltage file are not in {args.def_file}, "
                               f"such as {unknown[0]}")
            name, (drop, _, x, y) = max(worst[net].items(), key=lambda item: item[1][0])

            # The worst pin must be the one that the log and the check's verdict name.
            if abs(drop - figures[net]["Worstcase IR drop"]) > 0.5e-4:
                raise RunError(f"{net}: the voltage file's worst drop {drop * 1e3:.3f} mV is not the log's "
                               f"{figures[net]['Worstcase IR drop'] * 1e3:.3f} mV")
            item = items.get(f"drop/{net}")
            match = ITEM.match(item["text"]) if item else None
            if not match:
                raise RunError(f"{net}: the ir check's item drop/{net} is missing or unreadable")
            # Cells on one rail node share its drop, and the check may name any of them.
            tied = {other for other, figure in worst[net].items() if figure[0] == drop}
            if match.group(4) in tied:
                name = match.group(4)
                _, _, x, y = worst[net][name]
            if match.group(4) != name or abs(float(match.group(3)) - drop * 1e3) > 0.05:
                raise RunError(f"{net}: the ir check names {match.group(4)} at {match.group(3)} mV, "
                               f"the voltage file {name} at {drop * 1e3:.3f} mV")
            figures[net]["status"] = item["status"]
            figures[net]["limit_pct"] = float(match.group(2))
            figures[net]["at"] = (name, x, y)
    except (RunError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"ir_report: {error}")
        print("FAIL IR report")
        return 1

    lines = [
        "Static IR drop of plover_spw",
        f"Generated by scripts/ir_report.py (make handoff) from {args.signoff}. Do not edit.",
        "",
        "Sign-off's ir check solves each supply net of the routed grid at the power of the peak window",
        "(SS corner), fed by ideal sources at the bump points of [power] sources in the sign-off",
        "configuration. The drops per instance below are sign-off's own results, the worst supply pin of",
        "each instance in ir/VDD.voltage.csv and ir/VSS.voltage.csv. Memory power is an estimate, so",
        "the drops are estimates too.",
        "",
        "SUMMARY",
        f"{'net':<5} {'sources':>7} {'supply':>7} {'power':>8} {'worst':>8} {'worst':>6} {'limit':>6} {'average':>8} "
        f"{'check':<6} worst instance",
        f"{'':<5} {'':>7} {'V':>7} {'mW':>8} {'mV':>8} {'%':>6} {'%':>6} {'mV':>8} {'':<6}",
    ]
    # Both nets' drops are shares of the supply voltage, as in the check.
    supply = figures["VDD"]["Supply voltage"]
    for net in NETS:
        figure = figures[net]
        name, x, y = figure["at"]
        drop = worst[net][name][0]
        lines.append(f"{net:<5} {len(sources.get(net, [])):>7} {figure['Supply voltage']:7.3f} "
                     f"{figure['Total power'] * 1e3:8.2f} {drop * 1e3:8.2f} "
                     f"{100 * drop / supply:6.2f} {figure['limit_pct']:6.2f} "
                     f"{figure['Average IR drop'] * 1e3:8.2f} {figure['status']:<6} {name} ({x:.2f}, {y:.2f})")
    for note in check.get("notes", []):
        lines.append(f"Sign-off's note: {note}")

    for net in NETS:
        placed = [(name, entry) for name, entry in worst[net].items()
                  if not PHYSICAL.match(masters[name])]
        placed.sort(key=lambda item: (-item[1][0], item[0]))
        lines += [
            "",
            f"WORST INSTANCES, {net} ({'drop below the supply' if net == 'VDD' else 'rise above ground'}; "
            "fillers and taps left out)",
            f"{'instance':<34} {'cell':<24} {'x um':>9} {'y um':>9} {'mV':>7} {'%':>6}",
        ]
        for name, (drop, _, x, y) in placed[:args.count]:
            lines.append(f"{name:<34} {masters[name]:<24} {x:9.3f} {y:9.3f} {drop * 1e3:7.2f} "
                         f"{100 * drop / supply:6.2f}")

    lines += [
        "",
        "MEMORIES",
        f"{'instance':<34} {'macro':<24} {'VDD mV':>8} {'VSS mV':>8}",
    ]
    memories = sorted(name for name, master in masters.items() if master.startswith("fake"))
    for name in memories:
        lines.append(f"{name:<34} {masters[name]:<24} {worst['VDD'][name][0] * 1e3:8.2f} "
                     f"{worst['VSS'][name][0] * 1e3:8.2f}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = lines.index("SUMMARY")
    print("\n".join(lines[summary:summary + 3 + len(NETS)]))
    print(f"ir_report: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
