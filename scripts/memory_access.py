#!/usr/bin/env python3
import argparse
import filecmp
import gzip
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_run import MACRO_MODELS, RunError, core_period_ns, simulate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = "tests/netlist/memory_access.sv"
DUT = "plover_spw_tb.dut."
WINDOWS = (
    ("peak", "workload", "peak_start_ns", "peak_end_ns"),
    ("quarter", "quarter", "quarter_start_ns", "quarter_end_ns"),
    ("idle", "idle", "idle_start_ns", "idle_end_ns"),
)
POWER_LOG_NAMES = {"peak": "full", "quarter": "quarter", "idle": "idle"}
BANKS = 4

# Full-access power of each macro from the specification. A register file's full access is one read
# and one write in every cycle, the single-port memories' one access.
FULL_ACCESS_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 2.0, "fakeregfile_128x64": 1.5}
FULL_ACCESS_PORTS = {"fakeregfile_128x64": 2}

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
WINDOW_LINE = re.compile(r"^ACCESS window (.*)$")
MEMORY_LINE = re.compile(r"^ACCESS memory (.*?) path (.+)$")
ROLE = re.compile(r"(?:^|\.)u_(head|chain|copy|bank)\d+$")
POWER_ROW = re.compile(r"^(\w+)\s+((?:-?[\d.]+\s+){7}-?[\d.]+)(?:\s+[\d.]+)?\s*$")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


# LIBERTY

def liberty_groups(path):
    """The statements of a Liberty file as nested groups."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    body, index = statements(tokens, 0, path)
    if index != len(tokens):
        raise LibertyError(f"{path}: unmatched '}}' at token {index}")
    return body


def statements(tokens, index, path):
    items = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if index >= len(tokens):
            raise LibertyError(f"{path}: file ends after {name}")
        if tokens[index] == ":":
            items.append({"kind": "attr", "name": name, "value": tokens[index + 1].strip('"')})
            index += 2
        elif tokens[index] == "(":
            args = []
            index += 1
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = statements(tokens, index + 1, path)
                if index >= len(tokens):
                    raise LibertyError(f"{path}: group {name}({', '.join(args)}) is not closed")
                index += 1
                items.append({"kind": "group", "name": name, "args": args, "body": body})
            else:
                items.append({"kind": "complex", "name": name, "args": args})
        elif tokens[index] != ";":
            raise LibertyError(f"{path}: unexpected '{tokens[index]}' after {name}")
        while index < len(tokens) and tokens[index] == ";":
            index += 1
    return items, index


def attribute(body, name):
    for item in body:
        if item["kind"] == "attr" and item["name"] == name:
            return item["value"]
    return None


def complex_attribute(body, name):
    for item in body:
        if item["kind"] == "complex" and item["name"] == name:
            return item["args"]
    return None


def groups(body, *names):
    return [item for item in body if item["kind"] == "group" and item["name"] in names]


def table_value(group, where):
    """The one value of an energy table; a table that varies with slew cannot be used without it."""
    values = complex_attribute(group["body"], "values")
    if values is None:
        raise LibertyError(f"{where}: {group['name']} has no values")
    numbers = {float(number) for value in values for number in re.split(r"[,\s]+", value.strip()) if number}
    if len(numbers) != 1:
        raise LibertyError(f"{where}: {group['name']} varies with slew ({sorted(numbers)})")
    return numbers.pop()


def pin_energy(pin, where):
    """Rising and falling energy of a pin, the same under every 'when' condition."""
    found = {"rise_power": set(), "fall_power": set()}
    for power in groups(pin["body"], "internal_power"):
        for table in groups(power["body"], "rise_power", "fall_power"):
            found[table["name"]].add(table_value(table, where))
    for edge, values in found.items():
        if not values:
            raise LibertyError(f"{where}: no internal {edge}")
        if len(values) > 1:
            raise LibertyError(f"{where}: {edge} differs between its conditions ({sorted(values)})")
    return found["rise_power"].pop(), found["fall_power"].pop()


def unit_scale(text, units, where):
    match = re.match(r"^([\d.]+)\s*([a-zA-Z]+)$", text or "")
    if not match or match.group(2) not in units:
        raise LibertyError(f"{where}: unit '{text}' not understood")
    return float(match.group(1)) * units[match.group(2)]


def read_liberty(path):
    """Per macro cell: clock pins' and input pins' energies in pJ an edge, and leakage in mW."""
    if not os.path.isfile(path):
        raise LibertyError(f"missing {path}")
    cells = {}
    for library in groups(liberty_groups(path), "library"):
        body = library["body"]
        volts = unit_scale(attribute(body, "voltage_unit"), {"V": 1.0, "mV": 1e-3}, path)
        capacitance = complex_attribute(body, "capacitive_load_unit")
        if not capacitance or len(capacitance) != 2:
            raise LibertyError(f"{path}: no capacitive_load_unit")
        picofarads = unit_scale(capacitance[0] + capacitance[1].lower(), {"pf": 1.0, "ff": 1e-3}, path)
        leakage_unit = unit_scale(attribute(body, "leakage_power_unit"),
                                  {"W": 1e3, "mW": 1.0, "uW": 1e-3, "nW": 1e-6, "pW": 1e-9}, path)

        # Internal energy is in the units of capacitance times voltage squared.
        energy_unit = picofarads * volts * volts
        for cell in groups(body, "cell"):
            name = cell["args"][0]
            where = f"{path}: {name}"
            leakage = attribute(cell["body"], "cell_leakage_power")
            if leakage is None:
                raise LibertyError(f"{where}: no cell_leakage_power")
            clocks, inputs, buses = {}, {}, []
            for pin in groups(cell["body"], "pin", "bus"):
                if attribute(pin["body"], "direction") != "input":
                    continue
                pin_name = pin["args"][0]
                rise, fall = pin_energy(pin, f"{where} pin {pin_name}")
                target = clocks if attribute(pin["body"], "clock") == "true" else inputs
                target[pin_name] = (rise * energy_unit, fall * energy_unit)
                if pin["name"] == "bus":
                    buses.append(pin_name)
            if not clocks:
                raise LibertyError(f"{where}: no clock pin")
            cells[name] = {"file": path, "clock_pins": clocks, "input_pins": inputs, "bus_pins": buses,
                           "leakage_mw": float(leakage) * leakage_unit}
    if not cells:
        raise LibertyError(f"{path}: no cell")
    return cells


# BENCH RUNS

def design_sources(args, design):
    """The simulated design (the RTL in one file, or the netlist) and the bench files without the macro models."""
    bench = design["bench"]
    models = {os.path.basename(model): model for model in MACRO_MODELS}
    sources = []
    for path in bench["files"]:
        name = os.path.basename(path)
        if name in models:
            if not os.path.isfile(path):
                raise RunError(f"missing {path}")
            if not filecmp.cmp(path, os.path.join(ROOT, models[name]), shallow=False):
                raise RunError(f"{path} differs from {models[name]}, which the simulator is given")
        else:
            sources.append(path)
    if args.netlist:
        return args.netlist, sources
    if design.get("inc"):
        raise RunError(f"{args.design} names include folders, which the simulation command cannot take")
    folder = os.path.join(args.work, "rtl")
    os.makedirs(folder, exist_ok=True)
    merged = os.path.join(folder, f"{design['top']}.v")
    with open(merged, "w") as handle:
        for path in design["files"]:
            if not os.path.isfile(path):
                raise RunError(f"missing {path}")
            with open(path) as source:
                handle.write(source.read() + "\n")
    return merged, sources


def run_plusargs(design, test):
    for line in design["bench"].get("plusargs", []):
        words = line.split()
        if f"+test={test}" in words:
            return words
    raise RunError(f"{design['path']}: the bench has no +test={test} run")


def figures(lines):
    found = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def passed(lines):
    return bool(lines) and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)


def fields(text):
    values = {}
    for word in text.split():
        key, _, value = word.partition("=")
        if not value:
            raise RunError(f"unparsed count '{word}'")
        values[key] = value
    return values


def memory_name(path):
    name = path.replace("\\", "").replace(" ", "")
    if name.startswith(DUT):
        name = name[len(DUT):]
    for suffix in (".u_access", ".u_mem"):
        if name.endswith(suffix):
            name = name[:-len(suffix)]
    return name


def counts(args, name, test, start_key, end_key, netlist, sources, design):
    """Run the window's test twice: once for its FIGURE times, then with the counting harness."""
    plusargs = run_plusargs(design, test) + [f"period_ns={args.period}"]
    lines = simulate(args.simulator, args.work, f"{name}_run", netlist, sources, [design["bench"]["top"]], plusargs)
    if not passed(lines):
        raise RunError(f"{name}: the {' '.join(plusargs)} run did not end with BENCH PASS")
    found = figures(lines)
    if start_key not in found or end_key not in found:
        raise RunError(f"{name}: the run printed no FIGURE {start_key} and {end_key}")
    start, end = found[start_key], found[end_key]
    if end <= start:
        raise RunError(f"{name}: the window ends at {end} ns, not after its start at {start} ns")

    lines = simulate(args.simulator, args.work, f"{name}_access", netlist, sources + [os.path.join(ROOT, HARNESS)],
                     [design["bench"]["top"], "memory_access"],
                     plusargs + [f"access_from_ns={start:.3f}", f"access_to_ns={end:.3f}"])
    if not passed(lines):
        raise RunError(f"{name}: the counting run did not end with BENCH PASS")
    repeat = figures(lines)
    if (repeat.get(start_key), repeat.get(end_key)) != (start, end):
        raise RunError(f"{name}: the counting run put the window at {repeat.get(start_key)} to "
                       f"{repeat.get(end_key)} ns, not {start} to {end}")

    summary, memories = None, {}
    for line in lines:
        window, memory = WINDOW_LINE.match(line), MEMORY_LINE.match(line)
        if window:
            summary = {key: int(value) for key, value in fields(window.group(1)).items()}
        elif memory:
            values = fields(memory.group(1))
            entry = {"macro": values.pop("macro"), "path": memory.group(2).strip(), "clock_cycles": {},
                     "rises": {}, "falls": {}}
            for key, value in values.items():
                group, _, pin = key.partition(".")
                if group == "clock":
                    entry["clock_cycles"][pin] = int(value)
                elif group in ("rise", "fall"):
                    entry[f"{group}s"][pin] = int(value)
                else:
                    entry[key] = int(value)
            memory_key = memory_name(entry["path"])
            if memory_key in memories:
                raise RunError(f"{name}: two memories named {memory_key}")
            memories[memory_key] = entry
    if summary is None:
        raise RunError(f"{name}: the harness printed no counts (ACCESS window)")
    if summary["pipe_gates"] != 1:
        raise RunError(f"{name}: {summary['pipe_gates']} pipe clock gates (u_cg_pipe) found, 1 expected")
    if not memories or len(memories) != summary["memories"]:
        raise RunError(f"{name}: {len(memories)} memories reported, {summary['memories']} probed")
    if summary["core_cycles"] <= 0:
        raise RunError(f"{name}: no core clock cycles in the window")
    expected = (end - start) / float(args.period)
    if abs(summary["core_cycles"] - expected) > 1.5:
        raise RunError(f"{name}: {summary['core_cycles']} core cycles counted in {end - start:.3f} ns, "
                       f"{expected:.1f} expected")
    for key, entry in memories.items():
        if entry["unaligned"]:
            raise RunError(f"{name}: {key} had {entry['unaligned']} clock edges or reads off the core clock's edges")
        entry["role"] = ROLE.search(key).group(1) if ROLE.search(key) else "other"
    for role in ("head", "chain"):
        banks = [key for key, entry in memories.items() if entry["role"] == role]
        if len(banks) != BANKS:
            raise RunError(f"{name}: {len(banks)} {role} banks found, {BANKS} expected")
    return {"test": test, "plusargs": plusargs, "start_ns": start, "end_ns": end, "duration_ns": end - start,
            "core_cycles": summary["core_cycles"], "advancing_cycles": summary["advancing"],
            "pipe_pulses": summary["pipe_pulses"],
            "unit_clock_cycles": summary["unit_clock"], "memories": memories}


# POWER

def derive(window, liberty):
    """Each memory's power from its counts and the Liberty energies, and the window's rates a cycle."""
    duration, cycles = window["duration_ns"], window["core_cycles"]
    totals = {key: 0.0 for key in ("open", "clock_pin_cycles", "reads", "writes", "toggles", "clock_mw", "pins_mw",
                                   "bus_pins_mw", "leakage_mw", "power_mw", "full_access_mw")}
    for key, entry in window["memories"].items():
        cell = liberty.get(entry["macro"])
        if cell is None:
            raise LibertyError(f"no Liberty cell for {entry['macro']} ({key})")
        if set(entry["clock_cycles"]) != set(cell["clock_pins"]):
            raise LibertyError(f"{entry['macro']}: clock pins counted {sorted(entry['clock_cycles'])}, Liberty has "
                               f"{sorted(cell['clock_pins'])}")
        if set(entry["rises"]) != set(cell["input_pins"]) or set(entry["falls"]) != set(cell["input_pins"]):
            raise LibertyError(f"{entry['macro']}: input pins counted {sorted(entry['rises'])}, Liberty has "
                               f"{sorted(cell['input_pins'])}")
        if entry["macro"] not in FULL_ACCESS_MW:
            raise LibertyError(f"no full-access figure for {entry['macro']}")
        clock_pj = sum(count * sum(cell["clock_pins"][pin]) for pin, count in entry["clock_cycles"].items())
        pins_pj = {pin: entry["rises"][pin] * rise + entry["falls"][pin] * fall
                   for pin, (rise, fall) in cell["input_pins"].items()}
        ports = FULL_ACCESS_PORTS.get(entry["macro"], 1)
        entry["clock_pin_cycles"] = sum(entry["clock_cycles"].values())
        entry["toggles"] = sum(entry["rises"].values()) + sum(entry["falls"].values())
        entry["clock_mw"] = clock_pj / duration
        entry["pins_mw"] = sum(pins_pj.values()) / duration
        entry["bus_pins_mw"] = sum(pins_pj[pin] for pin in cell["bus_pins"]) / duration
        entry["leakage_mw"] = cell["leakage_mw"]
        entry["power_mw"] = entry["clock_mw"] + entry["pins_mw"] + entry["leakage_mw"]
        entry["full_access_mw"] = FULL_ACCESS_MW[entry["macro"]] * (entry["reads"] + entry["writes"]) / (ports * cycles)
        for total in totals:
            totals[total] += entry[total]
    window["totals"] = totals

    rates = {}
    for role in ("head", "chain"):
        banks = [entry for entry in window["memories"].values() if entry["role"] == role]
        for figure in ("open", "clock_pin_cycles", "read_advancing", "read_frozen", "read_frozen_first", "writes",
                       "power_mw"):
            value = sum(entry[figure] for entry in banks)
            rates[f"{role}_{figure}"] = value if figure == "power_mw" else value / cycles
    rates["frozen_reads"] = rates["head_read_frozen"] + rates["chain_read_frozen"]
    rates["clock_pin_cycles"] = totals["clock_pin_cycles"] / cycles
    rates["advancing"] = window["advancing_cycles"] / cycles
    window["rates"] = rates


def power_log(path):
    """The macros column per window of the own power check's table."""
    if not os.path.isfile(path):
        raise RunError(f"missing {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = POWER_ROW.match(line.strip())
            if match and match.group(1) in POWER_LOG_NAMES.values():
                numbers = [float(value) for value in match.group(2).split()]
                found[match.group(1)] = {"start_ns": numbers[0], "end_ns": numbers[1], "macro_mw": numbers[7]}
    return found


# TABLES

def print_liberty(liberty, period):
    for name, cell in sorted(liberty.items()):
        clocks = ", ".join(f"{pin} {rise:.3f}/{fall:.3f} pJ an edge ({rise + fall:.3f} pJ a cycle, "
                           f"{(rise + fall) / period:.3f} mW at {period} ns)"
                           for pin, (rise, fall) in sorted(cell["clock_pins"].items()))
        energies = sorted({energy for pair in cell["input_pins"].values() for energy in pair})
        print(f"memory_access: {name}: clock pin {clocks}; input pins "
              f"{', '.join(f'{energy:.3f}' for energy in energies)} pJ a toggle; leakage {cell['leakage_mw']:.4f} mW "
              f"({os.path.basename(cell['file'])})")


def print_window(name, window):
    rates = window["rates"]
    print()
    print(f"{name} window, {' '.join(window['plusargs'])}: {window['start_ns']:.3f} to {window['end_ns']:.3f} ns, "
          f"{window['core_cycles']} core cycles, pipeline advancing in {window['advancing_cycles']} "
          f"({100.0 * rates['advancing']:.1f}%), compressor clock on in {window['unit_clock_cycles']}")
    if window["pipe_pulses"] != window["advancing_cycles"]:
        print(f"memory_access: {name}: the pipe gate's enable was high at {window['advancing_cycles']} edges "
              f"but its clock pulsed at {window['pipe_pulses']}")
    print(f"{'memory':<20} {'macro':<18} {'open':>6} {'pin cyc':>7} {'reads':>6} {'writes':>6} {'rd adv':>6} "
          f"{'rd frz':>6} {'1st frz':>7} {'toggles':>8} {'clock mW':>8} {'pins mW':>7} {'leak mW':>7} "
          f"{'total mW':>8} {'spec mW':>7}")
    for key in sorted(window["memories"], key=lambda key: (window["memories"][key]["role"], key)):
        entry = window["memories"][key]
        kinds = (f"{entry['read_advancing']:>6} {entry['read_frozen']:>6} {entry['read_frozen_first']:>7}"
                 if entry["role"] in ("head", "chain") else f"{'':>6} {'':>6} {'':>7}")
        print(f"{key:<20} {entry['macro']:<18} {entry['open']:>6} {entry['clock_pin_cycles']:>7} {entry['reads']:>6} "
              f"{entry['writes']:>6} {kinds} {entry['toggles']:>8} {entry['clock_mw']:>8.3f} {entry['pins_mw']:>7.3f} "
              f"{entry['leakage_mw']:>7.3f} {entry['power_mw']:>8.3f} {entry['full_access_mw']:>7.3f}")
    totals = window["totals"]
    print(f"{'total':<20} {len(window['memories']):<18} {int(totals['open']):>6} {int(totals['clock_pin_cycles']):>7} "
          f"{int(totals['reads']):>6} {int(totals['writes']):>6} {'':>6} {'':>6} {'':>7} {int(totals['toggles']):>8} "
          f"{totals['clock_mw']:>8.3f} {totals['pins_mw']:>7.3f} {totals['leakage_mw']:>7.3f} "
          f"{totals['power_mw']:>8.3f} {totals['full_access_mw']:>7.3f}")
    print(f"{'a cycle':<20} {'open':>6} {'pin cyc':>7} {'rd adv':>7} {'rd frz':>7} {'1st frz':>7} {'writes':>7} "
          f"{'mW':>7}")
    for role in ("head", "chain"):
        print(f"{role + ' banks':<20} {rates[role + '_open']:>6.3f} {rates[role + '_clock_pin_cycles']:>7.3f} "
              f"{rates[role + '_read_advancing']:>7.3f} {rates[role + '_read_frozen']:>7.3f} "
              f"{rates[role + '_read_frozen_first']:>7.3f} {rates[role + '_writes']:>7.3f} "
              f"{rates[role + '_power_mw']:>7.3f}")
    print(f"{'all memories':<20} {totals['open'] / window['core_cycles']:>6.3f} {rates['clock_pin_cycles']:>7.3f} "
          f"{'':>7} {'':>7} {'':>7} {totals['writes'] / window['core_cycles']:>7.3f} {totals['power_mw']:>7.3f}")
    print(f"head and chain reads in frozen cycles: {rates['frozen_reads']:.3f} a cycle")


def compared_figures(window):
    rows = [("clock-pin cycles a cycle, all memories", window["rates"]["clock_pin_cycles"]),
            ("memory clock-pin power mW", window["totals"]["clock_mw"]),
            ("memory power mW", window["totals"]["power_mw"]),
            ("full-access power mW", window["totals"]["full_access_mw"]),
            ("pipeline advancing, share of cycles", window["rates"]["advancing"])]
    for role in ("head", "chain"):
        for figure, label in (("open", "open cycles"), ("clock_pin_cycles", "clock-pin cycles"),
                              ("read_advancing", "reads advancing"), ("read_frozen", "reads frozen"),
                              ("read_frozen_first", "reads first frozen"), ("writes", "writes")):
            rows.append((f"{role} {label} a cycle", window["rates"][f"{role}_{figure}"]))
    rows.append(("head and chain frozen reads a cycle", window["rates"]["frozen_reads"]))
    return rows


def print_compare(results, other, other_path):
    print()
    print(f"against {other_path} ({other.get('netlist') or other.get('design')})")
    print(f"{'window':<8} {'figure':<40} {'this':>8} {'other':>8} {'change':>8}")
    shared = [name for name, _, _, _ in WINDOWS if name in results and name in other.get("windows", {})]
    for name in shared:
        theirs = dict(compared_figures(other["windows"][name]))
        for label, value in compared_figures(results[name]):
            if label in theirs:
                print(f"{name:<8} {label:<40} {value:>8.3f} {theirs[label]:>8.3f} {value - theirs[label]:>+8.3f}")
    print(f"{'window':<8} {'memory':<20} {'pin cyc':>8} {'other':>8} {'change':>8} {'mW':>8} {'other':>8} "
          f"{'change':>8}")
    for name in shared:
        mine, theirs = results[name], other["windows"][name]
        for key in sorted(mine["memories"], key=lambda key: (mine["memories"][key]["role"], key)):
            if key not in theirs["memories"]:
                continue
            values = [mine["memories"][key]["clock_pin_cycles"] / mine["core_cycles"],
                      theirs["memories"][key]["clock_pin_cycles"] / theirs["core_cycles"],
                      mine["memories"][key]["power_mw"], theirs["memories"][key]["power_mw"]]
            print(f"{name:<8} {key:<20} {values[0]:>8.3f} {values[1]:>8.3f} {values[0] - values[1]:>+8.3f} "
                  f"{values[2]:>8.3f} {values[3]:>8.3f} {values[2] - values[3]:>+8.3f}")


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description: bench files, runs, clock")
    parser.add_argument("--netlist", help="gate netlist to simulate in place of the design's RTL")
    parser.add_argument("--liberty", nargs="+", help="memory Liberty files, the kit's by default")
    parser.add_argument("--simulator", default=f"{sys.executable} {os.path.join(ROOT, 'tools', 'netlist_sim.py')}",
                        help="simulation command (tools/checks.mk)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", help="write the counts and power here")
    parser.add_argument("--compare", help="JSON of another run to set against this one")
    parser.add_argument("--max-frozen-reads", type=float,
                        help="limit on head and chain reads in frozen cycles, a cycle over the eight banks")
    parser.add_argument("--max-frozen-window", default="quarter", choices=[name for name, _, _, _ in WINDOWS])
    parser.add_argument("--macro-power-log", help="output of the own power check on the same design")
    parser.add_argument("--closed-window", choices=[name for name, _, _, _ in WINDOWS],
                        help="a window in which no memory clock pin may run")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    failures = []

    # INPUTS
    design, liberty = None, {}
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        design["path"] = args.design
        args.period = core_period_ns(args.design)
    except (OSError, ValueError, KeyError, RunError) as error:
        failures.append(f"design {args.design}: {error}")
    if design is not None and not args.liberty:
        flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        args.liberty = [os.path.join(flow, "platforms", design.get("platform", "asap7"), "lib", "NLDM", f"{macro}.lib")
                        for macro in design.get("macros", [])]
        if not args.liberty:
            failures.append(f"{args.design} names no macros, and no --liberty was given")
    for path in args.liberty or []:
        try:
            liberty.update(read_liberty(path))
        except (LibertyError, OSError, IndexError, ValueError) as error:
            failures.append(str(error))
    if args.netlist and not os.path.isfile(args.netlist):
        failures.append(f"missing {args.netlist}")
    if liberty and design is not None:
        print_liberty(liberty, float(args.period))

    # COUNTS
    results = {}
    if not failures:
        try:
            netlist, sources = design_sources(args, design)
            for name, test, start_key, end_key in WINDOWS:
                results[name] = counts(args, name, test, start_key, end_key, netlist, sources, design)
        except (RunError, OSError, KeyError) as error:
            failures.append(str(error))
    if results and len({tuple(sorted(window["memories"])) for window in results.values()}) != 1:
        failures.append("the windows report different sets of memories")

    # POWER
    for name, window in results.items():
        try:
            derive(window, liberty)
        except LibertyError as error:
            failures.append(f"{name}: {error}")
            break
    derived = {name: window for name, window in results.items() if "totals" in window}
    if derived:
        source = f"netlist {args.netlist}" if args.netlist else f"RTL of {args.design}"
        count = len(next(iter(derived.values()))["memories"])
        print(f"memory_access: {source}, clock period {args.period} ns, {count} memories")
    for name, _, _, _ in WINDOWS:
        if name in derived:
            print_window(name, derived[name])

    # OWN POWER CHECK
    # The own check's timer was seen to count the scalar input pins' internal energy but not the bus
    # pins' (address, data, mask), so the derived figure is also given without the bus pins.
    if args.macro_power_log and derived:
        try:
            logged = power_log(args.macro_power_log)
            print()
            print(f"{'window':<8} {'derived mW':>10} {'less buses':>10} {'own check macros mW':>19} "
                  f"{'difference':>10}  window")
            for name, window in derived.items():
                row = logged.get(POWER_LOG_NAMES[name])
                if row is None:
                    failures.append(f"{args.macro_power_log} has no {POWER_LOG_NAMES[name]} row")
                    continue
                same = max(abs(row["start_ns"] - window["start_ns"]), abs(row["end_ns"] - window["end_ns"])) < 0.002
                note = "same" if same else f"own check {row['start_ns']:.3f} to {row['end_ns']:.3f}"
                scalar = window["totals"]["power_mw"] - window["totals"]["bus_pins_mw"]
                print(f"{name:<8} {window['totals']['power_mw']:>10.3f} {scalar:>10.3f} {row['macro_mw']:>19.3f} "
                      f"{window['totals']['power_mw'] - row['macro_mw']:>+10.3f}  {note}")
        except RunError as error:
            failures.append(str(error))

    # COMPARISON
    if args.compare:
        try:
            with open(args.compare) as handle:
                other = json.load(handle)
            print_compare(derived, other, args.compare)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"--compare {args.compare}: {error}")

    # TARGET
    verdict = ""
    if args.max_frozen_reads is not None:
        window = derived.get(args.max_frozen_window)
        if window is None:
            failures.append(f"no {args.max_frozen_window} window to hold against the frozen-read target")
        else:
            value = window["rates"]["frozen_reads"]
            verdict = (f"{args.max_frozen_window} head and chain frozen reads {value:.3f} a cycle "
                       f"(at most {args.max_frozen_reads:g})")
            print(f"memory_access: {verdict}")
            if value > args.max_frozen_reads:
                failures.append(f"{args.max_frozen_window}: {value:.3f} frozen reads a cycle, above "
                                f"{args.max_frozen_reads:g}")

    if args.closed_window:
        window = derived.get(args.closed_window)
        if window is None:
            failures.append(f"no {args.closed_window} window to hold closed")
        else:
            open_memories = [key for key, memory in sorted(window["memories"].items()) if memory["clock_pin_cycles"]]
            print(f"memory_access: {args.closed_window} window, {len(open_memories)} memories clocked")
            for key in open_memories:
                failures.append(f"{args.closed_window}: {key} clocked in "
                                f"{window['memories'][key]['clock_pin_cycles']} pin cycles")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"design": args.design, "netlist": args.netlist, "period_ns": getattr(args, "period", None),
                       "liberty": liberty, "windows": results, "failures": failures}, handle, indent=1)

    elapsed = time.time() - started
    for failure in failures:
        print(f"memory_access: {failure}")
    if failures or len(derived) != len(WINDOWS):
        print(f"FAIL memory access: {max(1, len(failures))} problems ({elapsed:.0f} s)")
        return 1
    summary = ", ".join(f"{name} {derived[name]['rates']['clock_pin_cycles']:.2f} clock-pin cycles a cycle, "
                        f"{derived[name]['totals']['power_mw']:.2f} mW" for name, _, _, _ in WINDOWS)
    print(f"PASS memory access: {summary}{'; ' + verdict if verdict else ''} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
