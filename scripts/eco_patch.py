#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, lef_pins  # noqa: E402

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
CONSTANT = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0}
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


# LIBERTY
def block_end(text, start):
    """Index just past the brace that closes the group opened at text[start - 1]."""
    depth = 1
    index = start
    while depth:
        index = text.index("}", index) if text.find("{", index) < 0 else min(
            text.find("{", index), text.index("}", index))
        depth += 1 if text[index] == "{" else -1
        index += 1
    return index


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():block_end(text, match.end())]
            outputs, inputs, functions = set(), set(), {}
            position = 0
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                if pin.start() < position:
                    continue
                position = block_end(body, pin.end())
                pin_body = body[pin.end():position]
                # Attributes of the pin itself, outside its timing and power groups
                top = re.sub(r"\{[^{}]*\}", "", pin_body)
                while re.search(r"\{[^{}]*\}", top):
                    top = re.sub(r"\{[^{}]*\}", "", top)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", top)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    outputs.add(pin.group(1))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
                    if function:
                        functions[pin.group(1)] = function.group(1)
                else:
                    inputs.add(pin.group(1))
            if name not in cells:
                cells[name] = (outputs, inputs, functions)
    return cells


def compile_function(text):
    """A Liberty function as a Python function of a pin dictionary, over bit vectors."""
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    code = compile(expression.strip(), text, "eval")
    return lambda pins: eval(code, {}, {"pins": pins}) & MASK


# SIMULATION
class Simulation:
    """Random values on every net of a netlist, with leaves keyed by name so that two
    netlists of one design draw the same value for the same register, port or macro pin."""

    def __init__(self, netlist, cells, pin_sets, leaf_values):
        self.netlist = netlist
        self.cells = cells
        self.pin_sets = pin_sets
        self.leaf_values = leaf_values
        self.values = {}
        self.functions = {}
        self.structures = {}

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random.getrandbits(WIDTH)
        return self.leaf_values[key]

    def leaf_key(self, net):
        """Key of the leaf that drives net, or None where a gate drives it."""
        if self.netlist.ports.get(net) == "input":
            return "port:" + net
        if net not in self.netlist.drivers:
            return "open:" + net
        instance, pin = self.netlist.drivers[net]
        master = self.netlist.instances[instance][0]
        if master in CONSTANT:
            return "constant:%d" % CONSTANT[master]
        if SEQUENTIAL.match(master):
            return "%s/%s" % (instance, pin)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        key = self.leaf_key(net)
        if key is None:
            instance, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[instance]
            function = self.function(master, pin)
            inputs = {name: self.value(other) for name, other in pins.items() if name in self.pin_sets[master][1]}
            result = function(inputs)
        elif key.startswith("constant:"):
            result = MASK if key.endswith("1") else 0
        else:
            result = self.leaf(key)
        self.values[net] = result
        return result

    def structure(self, net):
        """A hash of the gates and leaves behind net: equal hashes mean equal functions."""
        if net in self.structures:
            return self.structures[net]
        key = self.leaf_key(net)
        if key is None:
            instance, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[instance]
            inputs = sorted((name, self.structure(other)) for name, other in pins.items()
                            if name in self.pin_sets[master][1])
            text = "%s|%s" % (self.cells[master][2].get(pin), inputs)
            key = hashlib.sha1(text.encode()).hexdigest()
        self.structures[net] = key
        return key

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            text = self.cells[master][2].get(pin)
            if text is None:
                raise PatchError("no function for %s/%s" % (master, pin))
            self.functions[(master, pin)] = compile_function(text)
        return self.functions[(master, pin)]


def roots(netlist, pin_sets):
    """Pins whose function the patch must keep: inputs of registers, gates and macros, and outputs."""
    found = {}
    for instance, (master, pins) in netlist.instances.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if pin in pin_sets[master][1]:
                    found["%s/%s" % (instance, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found["port:" + port] = port
    return found


# PLACED DESIGN
def read_def_components(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section, re.S):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_liberty(args.liberty)
    pin_sets = lef_pins(args.lef)
    old = Netlist(args.old, "plover_spw")
    new = Netlist(args.new, "plover_spw")
    layout = Netlist(args.layout, "plover_spw")
    for netlist in (old, new, layout):
        for master, _ in netlist.instances.values():
            if master not in pin_sets and re.match(r"(FILLER|TAPCELL|DECAP)", master):
                pin_sets[master] = (set(), set())
        netlist.connect(pin_sets)

    # CHANGED ROOTS
    # Both synthesized netlists are simulated on one set of random leaf values. A root whose
    # value differs, or that only the patched netlist has, gets the patched netlist's cone.
    leaf_values = {}
    old_sim = Simulation(old, cells, pin_sets, leaf_values)
    new_sim = Simulation(new, cells, pin_sets, leaf_values)
    old_roots = roots(old, pin_sets)
    new_roots = roots(new, pin_sets)
    changed = []
    for key, net in sorted(new_roots.items()):
        if key not in old_roots or new_sim.value(net) != old_sim.value(old_roots[key]):
            changed.append(key)
    new_registers = sorted(name for name, (master, _) in new.instances.items()
                           if SEQUENTIAL.match(master) and name not in old.instances)

    # CUT POINTS
    # A net of the patched cone that has the same gates and leaves behind it as a net of the frozen
    # netlist, which the database still drives from the same gate, is taken from the database
    # instead of copied. Equal simulated values alone are not enough: a write to AXI_ATTR happens
    # in about one vector of 260,000, so nets that differ only then look equal.
    by_structure = {}
    for net in old.drivers:
        by_structure.setdefault(old_sim.structure(net), []).append(net)

    def layout_net(old_net):
        """The database net that carries old_net's signal, or None."""
        key = old_sim.leaf_key(old_net)
        if key is not None and key.startswith("port:"):
            return layout_input(old_net)
        if old_net not in old.drivers:
            return None
        instance, pin = old.drivers[old_net]
        if instance not in layout.instances:
            return None
        old_master = old.instances[instance][0]
        layout_master, pins = layout.instances[instance]
        if pin not in pins:
            return None
        same = (SEQUENTIAL.match(old_master) and SEQUENTIAL.match(layout_master)) or \
            cells[old_master][2].get(pin) == cells[layout_master][2].get(pin)
        return pins[pin] if same else None

    def layout_input(port):
        """An input port's net behind its input buffer."""
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and layout.instances[loads[0][0]][0].startswith("BUF"):
            return layout.instances[loads[0][0]][1]["Y"]
        return port

    # COPY OF THE CONES
    created_cells = {}     # name -> (master, {pin: net})
    created_nets = set()
    resolved = {}

    def new_net_name(net):
        return "eco_net_" + re.sub(r"[^\w]", "_", net).strip("_")

    def resolve(net):
        """Database net for a net of the patched netlist, copying gates as needed."""
        if net in resolved:
            return resolved[net]
        key = new_sim.leaf_key(net)
        result = None
        if key is not None:
            if key.startswith("port:"):
                result = layout_input(net)
            elif key.startswith("constant:"):
                result = ("constant", int(key[-1]))
            elif key.startswith("open:"):
                raise PatchError("net %s of the patched netlist has no driver" % net)
            else:
                instance, pin = key.rsplit("/", 1)
                if instance in new_registers:
                    result = new_net_name(net)
                    created_nets.add(result)
                else:
                    pins = layout.instances[instance][1]
                    if pin not in pins:
                        raise PatchError("%s has no pin %s in the database" % (instance, pin))
                    result = pins[pin]
        else:
            for candidate in by_structure.get(new_sim.structure(net), []):
                found = layout_net(candidate)
                if found is not None:
                    result = found
                    break
            if result is None:
                instance, pin = new.drivers[net]
                master, pins = new.instances[instance]
                name = "eco_" + re.sub(r"[^\w]", "_", instance).strip("_")
                connections = {}
                for other_pin, other_net in pins.items():
                    if other_pin in pin_sets[master][0]:
                        connections[other_pin] = new_net_name(other_net)
                        created_nets.add(connections[other_pin])
                    else:
                        connections[other_pin] = resolve(other_net)
                created_cells[name] = (master, connections)
                result = new_net_name(net)
        resolved[net] = result
        return result

    # ROOT CONNECTIONS
    reconnect = []         # (instance, pin, net)
    registers = {}         # name -> {pin: net}
    for key in changed:
        if key.startswith("port:"):
            port = key[5:]
            driver = layout.drivers.get(port)
            if driver is None or not layout.instances[driver[0]][0].startswith("BUF"):
                raise PatchError("output %s has no output buffer in the database" % port)
            reconnect.append((driver[0], "A", resolve(new_roots[key])))
            continue
        instance, pin = key.rsplit("/", 1)
        if instance in new_registers:
            registers.setdefault(instance, {})[pin] = new_roots[key]
            continue
        if pin == "CLK":
            raise PatchError("the clock of %s changed, which the patch does not handle" % instance)
        reconnect.append((instance, pin, resolve(new_roots[key])))
    for name in new_registers:
        master, pins = new.instances[name]
        if not master.startswith("DFFHQN"):
            raise PatchError("new register %s is a %s" % (name, master))
        registers[name] = {"D": resolve(pins["D"]), "QN": new_net_name(pins["QN"]), "CLK": pins["CLK"]}
        created_nets.add(registers[name]["QN"])

    # CONSTANTS
    # Each constant input gets a tie cell of its own next to its load.
    ties = 0
    for name, (master, connections) in list(created_cells.items()):
        for pin, net in connections.items():
            if isinstance(net, tuple):
                ties += 1
                tie = "eco_tie_%d" % ties
                tie_net = "eco_net_tie_%d" % ties
                created_cells[tie] = ("TIEHIx1_ASAP7_75t_R" if net[1] else "TIELOx1_ASAP7_75t_R",
                                      {"H" if net[1] else "L": tie_net})
                created_nets.add(tie_net)
                connections[pin] = tie_net
    for index, (instance, pin, net) in enumerate(reconnect):
        if isinstance(net, tuple):
            raise PatchError("%s/%s would be tied to a constant" % (instance, pin))
    for name, pins in registers.items():
        if isinstance(pins["D"], tuple):
            raise PatchError("new register %s has a constant input" % name)

    # SWEEP
    # Gates of the database whose outputs lose every load once the roots move are removed, and
    # then the gates that fed only those, and so on.
    loads = {net: set(pins) for net, pins in layout.loads.items()}
    for instance, pin, _ in reconnect:
        net = layout.instances[instance][1].get(pin)
        if net is not None:
            loads[net].discard((instance, pin))
    for name, (master, connections) in created_cells.items():
        for pin, net in connections.items():
            if pin in pin_sets[master][1]:
                loads.setdefault(net, set()).add((name, pin))
    for name, pins in registers.items():
        loads.setdefault(pins["D"], set()).add((name, "D"))
    removed = []
    pending = [layout.instances[instance][1].get(pin) for instance, pin, _ in reconnect]
    while pending:
        net = pending.pop()
        if net is None or net in layout.ports or loads.get(net) or net not in layout.drivers:
            continue
        instance, _ = layout.drivers[net]
        master, pins = layout.instances[instance]
        if SEQUENTIAL.match(master) or instance in removed:
            continue
        outputs = [other for pin, other in pins.items() if pin in pin_sets[master][0]]
        if any(loads.get(other) or other in layout.ports for other in outputs):
            continue
        removed.append(instance)
        for pin, other in pins.items():
            if pin in pin_sets[master][1]:
                loads[other].discard((instance, pin))
                pending.append(other)

    # PLACES
    # Each new cell starts at the mean place of the database cells that it connects to; cells
    # that reach only other new cells take theirs after a few rounds.
    places = read_def_components(args.def_path)
    net_cells = {}
    for name, (master, connections) in created_cells.items():
        for net in connections.values():
            net_cells.setdefault(net, set()).add(name)
    for name, pins in registers.items():
        for pin in ("D", "QN"):
            net_cells.setdefault(pins[pin], set()).add(name)
    for instance, pin, net in reconnect:
        net_cells.setdefault(net, set()).add(instance)

    def neighbours_of_net(net):
        found = set(net_cells.get(net, ()))
        if net in layout.drivers:
            found.add(layout.drivers[net][0])
        found.update(instance for instance, _ in loads.get(net, ()))
        return found

    new_names = list(created_cells) + list(registers)
    location = {}
    for _ in range(8):
        for name in new_names:
            nets = created_cells[name][1].values() if name in created_cells else \
                [registers[name]["D"], registers[name]["QN"]]
            points = []
            for net in nets:
                for other in neighbours_of_net(net):
                    if other == name:
                        continue
                    if other in places:
                        points.append(places[other])
                    elif other in location:
                        points.append(location[other])
            if points:
                location[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    missing = [name for name in new_names if name not in location]
    if missing:
        raise PatchError("no place found for %s" % " ".join(missing[:10]))

    # SCAN AND CLOCK OF THE NEW REGISTERS
    # Each new register joins the clock net and the scan chain of the nearest register behind the
    # same clock gate, ahead of it in its chain, so the chain gains one stage there.
    def gate_of(netlist, instance):
        _, gates = netlist.clock_source(instance)
        return gates[0] if gates else None

    stitched = {}
    taken = set()
    for name in sorted(registers):
        gate = gate_of(new, name)
        if gate is None:
            raise PatchError("new register %s is behind no clock gate" % name)
        best = None
        for other, (master, pins) in layout.instances.items():
            if not master.startswith("SDF") or other in taken or "SI" not in pins:
                continue
            if gate_of(layout, other) != gate:
                continue
            x, y = places[other]
            distance = abs(x - location[name][0]) + abs(y - location[name][1])
            if best is None or distance < best[0]:
                best = (distance, other)
        if best is None:
            raise PatchError("no scan register behind %s near %s" % (gate, name))
        neighbour = best[1]
        taken.add(neighbour)
        pins = layout.instances[neighbour][1]
        stitched[name] = {"neighbour": neighbour, "CLK": pins["CLK"], "SE": pins["SE"], "SI": pins["SI"],
                          "gate": gate}

    # TCL
    def tcl_name(text):
        return "{%s}" % text

    lines = ["# Generated by scripts/eco_patch.py; do not edit by hand.", ""]
    lines.append("# NETS")
    for net in sorted(created_nets):
        lines.append("eco_net %s" % tcl_name(net))
    lines.append("")
    lines.append("# NEW GATES")
    for name in sorted(created_cells):
        master, connections = created_cells[name]
        x, y = location[name]
        lines.append("eco_cell %s %s %.3f %.3f {%s}" % (tcl_name(name), master, x, y, " ".join(
            "%s %s" % (pin, tcl_name(net)) for pin, net in sorted(connections.items()))))
    lines.append("")
    lines.append("# NEW REGISTERS")
    for name in sorted(registers):
        pins = registers[name]
        scan = stitched[name]
        x, y = location[name]
        lines.append("eco_cell %s %s %.3f %.3f {D %s QN %s CLK %s SE %s SI %s}" % (
            tcl_name(name), args.scan_master, x, y, tcl_name(pins["D"]), tcl_name(pins["QN"]), tcl_name(scan["CLK"]),
            tcl_name(scan["SE"]), tcl_name(scan["SI"])))
        lines.append("eco_connect %s SI %s" % (tcl_name(scan["neighbour"]), tcl_name(pins["QN"])))
    lines.append("")
    lines.append("# ROOTS")
    for instance, pin, net in reconnect:
        lines.append("eco_connect %s %s %s" % (tcl_name(instance), pin, tcl_name(net)))
    lines.append("")
    lines.append("# SWEPT GATES")
    for name in sorted(removed):
        lines.append("eco_remove %s" % tcl_name(name))
    lines.append("")
    lines.append("# ENDPOINTS OF THE CHANGED CONES")
    endpoints = ["%s/%s" % (instance, pin) for instance, pin, _ in reconnect if not instance.startswith("_")]
    endpoints += ["%s/D" % name for name in sorted(registers)]
    ports = [key[5:] for key in changed if key.startswith("port:")]

    def escaped(names):
        return " ".join(name.replace("[", "\\[").replace("]", "\\]") for name in names)

    lines.append("set eco_endpoints [concat [get_pins {%s}] [get_ports {%s}]]" % (escaped(endpoints), escaped(ports)))
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    report = {
        "changed_roots": changed,
        "new_registers": sorted(registers),
        "stitched": {name: {"before": scan["neighbour"], "gate": scan["gate"]} for name, scan in stitched.items()},
        "new_gates": len(created_cells),
        "new_nets": len(created_nets),
        "reconnected": ["%s/%s" % (instance, pin) for instance, pin, _ in reconnect],
        "removed": sorted(removed),
        "removed_masters": {name: layout.instances[name][0] for name in sorted(removed)},
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print("eco_patch: %d changed roots, %d new registers, %d new gates, %d gates swept" % (
        len(changed), len(registers), len(created_cells), len(removed)))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit("eco_patch: %s" % error)
