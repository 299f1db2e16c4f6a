#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import re
import sys

from netlist import Netlist, NetlistError, lef_pins

GROUP = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_\d+$")
REPEATER_REACH_UM = 50.0  # longest run a BUFx2 spare drives, against the transition limit at SS


class PlanError(Exception):
    pass


# CELL FUNCTIONS
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():pin.end() + 4000])
                following = re.search(r"\bpin\s*\(", body[pin.end():])
                if found and (following is None or found.start() < following.start()):
                    expression = found.group(1)
                    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    python = python.replace("^", " != ")
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = (
                        compile(python.strip(), expression, "eval"), sorted(set(re.findall(r"[A-Za-z_]\w*", expression))))
    return functions


class Logic:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pins(self, instance):
        return self.netlist.instances[instance][1]

    def value(self, net, inputs, memo):
        if net in inputs:
            return inputs[net]
        if net in memo:
            return memo[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise PlanError("net %s is reached with no driver" % net)
        instance, pin = driver
        if self.sequential(instance):
            raise PlanError("net %s comes from register %s, which is not a variable" % (net, instance))
        function = self.functions.get(self.master(instance), {}).get(pin)
        if function is None:
            raise PlanError("net %s is driven by %s (%s), which has no function" % (net, instance, self.master(instance)))
        code, names = function
        values = {name: self.value(self.pins(instance)[name], inputs, memo) for name in names}
        memo[net] = bool(eval(code, {}, values))
        return memo[net]

    def table(self, net, variables):
        result = []
        for values in itertools.product((False, True), repeat=len(variables)):
            result.append(self.value(net, dict(zip(variables, values)), {}))
        return tuple(result)

    def cone(self, net, stop=()):
        """Nets of the combinational cone behind net, with the nets where it ends."""
        seen, leaves, work = set(), set(), [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if current in stop or driver is None or self.sequential(driver[0]):
                leaves.add(current)
                continue
            work.extend(other for pin, other in self.pins(driver[0]).items() if other != current)
            if len(seen) > 5000:
                raise PlanError("the cone behind %s is too large" % net)
        return seen, leaves

    def fanout(self, net, depth):
        found, front = set(), {net}
        for _ in range(depth):
            following = set()
            for current in front:
                for instance, pin in self.netlist.loads.get(current, []):
                    for out_pin, other in self.pins(instance).items():
                        if self.netlist.drivers.get(other) == (instance, out_pin) and not self.sequential(instance):
                            following.add(other)
            found |= following
            front = following
        return found

    def sequential(self, instance):
        return bool(re.match(r"(S?DFF|SDF|DHL|DLL|ICG|fake)", self.master(instance)))


def register(logic, prefix):
    names = [name for name in logic.netlist.instances if name.startswith(prefix + "$")]
    if len(names) != 1:
        raise PlanError("register %s found %d times" % (prefix, len(names)))
    return names[0]


def find_net(logic, candidates, variables, wanted, what):
    """The candidate nets whose function over variables is wanted, as a list."""
    matches = []
    for net in sorted(candidates):
        try:
            if logic.table(net, variables) == wanted:
                matches.append(net)
        except PlanError:
            continue
    if not matches:
        raise PlanError("no net holds %s" % what)
    return matches


def table_of(variables, rule):
    return tuple(bool(rule(dict(zip(variables, values)))) for values in itertools.product((False, True), repeat=len(variables)))


# PLACES
def components(path):
    places = {}
    with open(path) as handle:
        inside, text = False, ""
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += line
            if ";" in line:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if found:
                    places[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)) / 1000.0,
                                                                 int(found.group(4)) / 1000.0)
                text = ""
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Spares:
    def __init__(self, logic, places):
        self.free = {}
        self.places = places
        idle = logic.netlist.idle_spares()
        for name in sorted(idle):
            found = GROUP.match(name)
            if found and found.group(2) != "tielo":
                self.free.setdefault(found.group(2), []).append(name)
        self.used = []

    def take(self, kind, near, purpose):
        choices = self.free.get(kind, [])
        if not choices:
            raise PlanError("no idle %s spare is left" % kind)
        best = min(choices, key=lambda name: (distance(self.places[name][1:], near), name))
        choices.remove(best)
        self.used.append({"spare": best, "kind": kind, "group": GROUP.match(best).group(1), "purpose": purpose,
                          "x_um": self.places[best][1], "y_um": self.places[best][2]})
        return best


def centre(places, names):
    points = [places[name][1:] for name in names]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="Connections of the release 1.3 metal-only change, found by query")
    parser.add_argument("--netlist", required=True, help="netlist of the release 1.2 layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the release 1.2 layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    netlist.connect(lef_pins(args.lef))
    logic = Logic(netlist, liberty_functions(args.liberty))
    places = components(args.def_file)
    spares = Spares(logic, places)
    drivers = netlist.drivers

    moves = []          # (instance, pin, old net, new net)
    new_nets = []
    removed_nets = []

    def connect(instance, pin, net):
        old = logic.pins(instance).get(pin)
        moves.append({"instance": instance, "pin": pin, "from": old, "to": net})
        logic.pins(instance)[pin] = net

    def new_net(name):
        if name in drivers or name in netlist.loads:
            raise PlanError("net %s exists already" % name)
        new_nets.append(name)
        return name

    def driver_place(net):
        return places[drivers[net][0]][1:]

    # WRITE CHANNEL TERMS
    counts = [register(logic, "u_axi_wr.outstanding_q[%d]" % bit) for bit in range(3)]
    count_qn = [logic.pins(name)["QN"] for name in counts]
    count_d = [logic.pins(name)["D"] for name in counts]
    fire = register(logic, "u_axi_wr.b_fire_q")
    fire_qn = logic.pins(fire)["QN"]

    # The registers hold the count itself, so QN reads its complement.
    zero = find_net(logic, logic.fanout(count_qn[0], 3), count_qn, table_of(count_qn, lambda v: all(v.values())),
                    "the count-is-zero term")[0]

    cold = "u_clk_ctrl.u_cold_sync.u_rst_mux"
    cold_net = logic.pins(cold)["Y"]
    _, cold_leaves = logic.cone(cold_net)
    cold_leaves = sorted(cold_leaves)
    cold_table = logic.table(cold_net, cold_leaves)
    not_cold_candidates = logic.fanout(cold_net, 2)
    not_cold = find_net(logic, not_cold_candidates, cold_leaves, tuple(not value for value in cold_table),
                        "the complement of the cold reset")
    axi_anchor = centre(places, counts + [fire])
    not_cold = min(not_cold, key=lambda net: distance(driver_place(net), axi_anchor))

    # STRAY PULSE
    # stray = b_fire & count_zero & ~cold, from the registered handshake's QN
    def take(kind, near, purpose):
        return spares.take(kind, near, purpose)

    zero_cold_n = new_net("metal_zero_live_n")
    nand = take("nand2", centre(places, [drivers[zero][0], drivers[not_cold][0]]), "~(count_zero & ~cold)")
    connect(nand, "A", zero)
    connect(nand, "B", not_cold)
    connect(nand, "Y", zero_cold_n)

    stray = new_net("metal_stray")
    nor = take("nor2", centre(places, [fire, nand]), "stray response: b_fire & count_zero & ~cold")
    stray_driver = nor
    connect(nor, "A", fire_qn)
    connect(nor, "B", zero_cold_n)
    connect(nor, "Y", stray)

    # COUNT
    # A stray leaves the count at aw_load: bit 0 flips, bits 1 and 2 clear.
    bit0 = new_net("metal_count_d0")
    xor = take("xor2", places[counts[0]][1:], "outstanding_q[0] next ^ stray")
    connect(xor, "A", count_d[0])
    connect(xor, "B", stray)
    connect(xor, "Y", bit0)
    connect(counts[0], "D", bit0)

    bit1_n = new_net("metal_count_d1_n")
    inverter = take("inv", places[counts[1]][1:], "~outstanding_q[1] next")
    connect(inverter, "A", count_d[1])
    connect(inverter, "Y", bit1_n)
    bit1 = new_net("metal_count_d1")
    nor = take("nor2", places[counts[1]][1:], "outstanding_q[1] next & ~stray")
    connect(nor, "A", bit1_n)
    connect(nor, "B", stray)
    connect(nor, "Y", bit1)
    connect(counts[1], "D", bit1)

    # ~stray is b_fire_qn | ~(count_zero & ~cold), so the AOI22 needs no inverted stray.
    bit2_n = new_net("metal_count_d2_n")
    aoi = take("aoi22", places[counts[2]][1:], "~(outstanding_q[2] next & ~stray)")
    connect(aoi, "A1", count_d[2])
    connect(aoi, "A2", fire_qn)
    connect(aoi, "B1", count_d[2])
    connect(aoi, "B2", zero_cold_n)
    connect(aoi, "Y", bit2_n)
    bit2 = new_net("metal_count_d2")
    inverter = take("inv", places[counts[2]][1:], "outstanding_q[2] next & ~stray")
    connect(inverter, "A", bit2_n)
    connect(inverter, "Y", bit2)
    connect(counts[2], "D", bit2)

    # REGISTER INTERFACE TERMS
    sync = register(logic, "u_regs.u_req_sync.sync_q")
    clock_port, gates = netlist.clock_source(sync)
    if gates:
        raise PlanError("the request synchronizer's clock passes through %s" % ", ".join(gates))
    address = [logic.pins(register(logic, "u_ring.rq_addr[%d]" % bit))["QN"] for bit in range(8)]
    write_qn = logic.pins(register(logic, "u_ring.rq_we"))["QN"]
    ack_qn = logic.pins(register(logic, "u_regs.rq_ack"))["QN"]
    seen_qn = logic.pins(register(logic, "u_regs.seen_low"))["QN"]
    sync_qn = logic.pins(sync)["QN"]
    request = address + [write_qn, ack_qn, sync_qn, seen_qn]

    def request_table(rule):
        def evaluate(values):
            number = sum((not values[address[bit]]) << bit for bit in range(8))
            access = values[ack_qn] and not values[sync_qn] and not values[seen_qn]
            return rule(number, not values[write_qn], access)
        return table_of(request, evaluate)

    error_bits = [register(logic, "u_regs.error_q[%d]" % bit) for bit in range(5)]
    read_bits = {bit: register(logic, "u_regs.rq_rdata[%d]" % bit) for bit in (1, 5)}
    regs_anchor = centre(places, [sync] + list(read_bits.values()))
    error_cone = set()
    for name in error_bits:
        error_cone |= logic.cone(logic.pins(name)["D"], set(request))[0]
    read_cone = set()
    for bit in range(6):
        read_cone |= logic.cone(logic.pins(register(logic, "u_regs.rq_rdata[%d]" % bit))["D"], set(request))[0]

    error_write = find_net(logic, error_cone, request, request_table(lambda number, write, access: access and write and number == 3),
                           "the write strobe of ERROR")[0]
    not_error = find_net(logic, read_cone, request, request_table(lambda number, write, access: number != 3),
                         "the complement of the ERROR address decode")[0]
    not_id = find_net(logic, read_cone, request, request_table(lambda number, write, access: number != 0),
                      "the complement of the ID address decode")[0]

    reset = "u_clk_ctrl.u_core_sync.u_rst_mux"
    reset_net = logic.pins(reset)["Y"]
    _, reset_leaves = logic.cone(reset_net)
    reset_leaves = sorted(reset_leaves)
    reset_table = logic.table(reset_net, reset_leaves)
    reset_candidates = set()
    for name in error_bits:
        reset_candidates |= logic.cone(logic.pins(name)["D"], set(reset_leaves))[0]
    reset_copy = find_net(logic, reset_candidates, reset_leaves, reset_table, "the core reset in the ERROR bits")
    reset_copy = min(reset_copy, key=lambda net: distance(driver_place(net), regs_anchor))

    data_register = register(logic, "u_ring.rq_wdata[5]")
    data_qn = logic.pins(data_register)["QN"]
    data_5 = find_net(logic, logic.fanout(data_qn, 1), [data_qn], (True, False), "write data bit 5")
    data_5 = min(data_5, key=lambda net: distance(driver_place(net), regs_anchor))

    # REPEATERS
    # The pulse runs from the write channel to the register bank through BUFx2 spares.
    destination = regs_anchor
    position = places[stray_driver][1:]
    net = stray
    hop = 0
    while distance(position, destination) > REPEATER_REACH_UM:
        reachable = [name for name in spares.free.get("buf", [])
                     if distance(places[name][1:], position) <= REPEATER_REACH_UM
                     and distance(places[name][1:], destination) < distance(position, destination)]
        if not reachable:
            raise PlanError("no BUFx2 spare within %.0f um of (%.1f, %.1f)" % (REPEATER_REACH_UM, *position))
        best = min(reachable, key=lambda name: (distance(places[name][1:], destination), name))
        spares.free["buf"].remove(best)
        hop += 1
        spares.used.append({"spare": best, "kind": "buf", "group": GROUP.match(best).group(1),
                            "purpose": "stray pulse repeater %d" % hop, "x_um": places[best][1], "y_um": places[best][2]})
        following = new_net("metal_stray_r%d" % hop)
        connect(best, "A", net)
        connect(best, "Y", following)
        net, position = following, places[best][1:]
    stray_near = net

    # STRAY BIT
    # A set wins over a clear: next = ~rst & (stray | (bit & ~(error_write & wdata[5]))).
    flop = take("dff", regs_anchor, "ERROR.AXI_STRAY register")
    bit_qn = new_net("metal_stray_qn")
    keep_n = new_net("metal_stray_clear_n")
    nand = take("nand2", regs_anchor, "~(ERROR write & wdata[5])")
    connect(nand, "A", error_write)
    connect(nand, "B", data_5)
    connect(nand, "Y", keep_n)
    bit = new_net("metal_stray_q")
    inverter = take("inv", regs_anchor, "ERROR.AXI_STRAY")
    connect(inverter, "A", bit_qn)
    connect(inverter, "Y", bit)
    hold_n = new_net("metal_stray_next_n")
    aoi = take("aoi22", regs_anchor, "~(stray | bit & ~clear)")
    connect(aoi, "A1", bit)
    connect(aoi, "A2", keep_n)
    connect(aoi, "B1", stray_near)
    connect(aoi, "B2", stray_near)
    connect(aoi, "Y", hold_n)
    next_bit = new_net("metal_stray_d")
    nor = take("nor2", regs_anchor, "ERROR.AXI_STRAY next, with the core reset")
    connect(nor, "A", hold_n)
    connect(nor, "B", reset_copy)
    connect(nor, "Y", next_bit)

    # Clock from the request synchronizer's leaf; scan in ahead of the synchronizer on that leaf.
    connect(flop, "CLK", logic.pins(sync)["CLK"])
    connect(flop, "D", next_bit)
    connect(flop, "SE", logic.pins(sync)["SE"])
    connect(flop, "SI", logic.pins(sync)["SI"])
    connect(flop, "QN", bit_qn)
    connect(sync, "SI", bit_qn)

    # READ DATA
    # rq_rdata[b] loads access & read & data | hold; the data terms gain the new bit and the ID's revision.
    def data_term(bit):
        load = logic.pins(read_bits[bit])["D"]
        gate = drivers[load][0]
        if not logic.master(gate).startswith("AO32"):
            raise PlanError("rq_rdata[%d] is loaded through %s, not an AO32" % (bit, logic.master(gate)))
        return gate, logic.pins(gate)["A1"]

    gate5, term5 = data_term(5)
    term5_n = new_net("metal_rdata5_term_n")
    inverter = take("inv", places[gate5][1:], "~read data bit 5")
    connect(inverter, "A", term5)
    connect(inverter, "Y", term5_n)
    term5_new = new_net("metal_rdata5_term")
    oai = take("oai22", places[gate5][1:], "read data bit 5 | ERROR & AXI_STRAY")
    connect(oai, "A1", not_error)
    connect(oai, "A2", bit_qn)
    connect(oai, "B1", term5_n)
    connect(oai, "B2", term5_n)
    connect(oai, "Y", term5_new)
    connect(gate5, "A1", term5_new)

    gate1, term1 = data_term(1)
    inverse = drivers[term1]
    if not logic.master(inverse[0]).startswith("INV"):
        raise PlanError("read data bit 1 has no inverted term to reuse")
    term1_n = logic.pins(inverse[0])["A"]
    term1_new = new_net("metal_rdata1_term")
    nand = take("nand2", places[gate1][1:], "read data bit 1 | ID")
    connect(nand, "A", term1_n)
    connect(nand, "B", not_id)
    connect(nand, "Y", term1_new)
    connect(gate1, "A1", term1_new)
    # The old inverter loses its only load; its output is left open, as a spare's is.
    connect(inverse[0], "Y", None)
    removed_nets.append(term1)

    # RESULT
    changed = set(new_nets)
    for move in moves:
        changed |= {net for net in (move["from"], move["to"]) if net}
    ties = sorted({move["from"] for move in moves if move["from"] and move["from"].startswith("spare_")})
    rerouted = sorted(changed - set(removed_nets))
    report = {
        "queries": {"count_zero": zero, "not_cold": not_cold, "b_fire_qn": fire_qn, "error_write": error_write,
                    "not_error_address": not_error, "not_id_address": not_id, "core_reset": reset_copy,
                    "write_data_5": data_5, "clock_leaf": logic.pins(sync)["CLK"], "clock_port": clock_port,
                    "scan_enable": logic.pins(sync)["SE"], "read_term_1": term1, "read_term_5": term5},
        "spares": spares.used,
        "moves": moves,
        "new_nets": new_nets,
        "removed_nets": removed_nets,
        "tie_nets": ties,
        "rerouted_nets": rerouted,
        "counts": {"spares_used": len(spares.used), "pins_moved": len(moves), "new_nets": len(new_nets),
                   "tie_nets": len(ties), "nets_rerouted": len(rerouted), "nets_removed": len(removed_nets)},
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/metal_plan.py from the release 1.2 netlist and DEF; do not edit by hand.\n")
        for name in new_nets:
            handle.write("metal_net %s\n" % name)
        for move in moves:
            handle.write("metal_move {%s} %s {%s}\n" % (move["instance"], move["pin"], move["to"] or ""))
        for name in removed_nets:
            handle.write("metal_remove %s\n" % name)
        handle.write("set metal_nets {%s}\n" % " ".join(rerouted))
    print("metal_plan: %(spares_used)d spares, %(pins_moved)d pin moves, %(new_nets)d new nets, %(tie_nets)d tie nets, "
          "%(nets_rerouted)d nets to route, %(nets_removed)d removed" % report["counts"])


if __name__ == "__main__":
    try:
        main()
    except (PlanError, NetlistError, OSError) as error:
        sys.exit("metal_plan: %s" % error)
