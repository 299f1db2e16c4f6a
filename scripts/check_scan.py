#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, lef_pins  # noqa: E402
from netlist_run import RunError, lef_files, simulate, snapshot  # noqa: E402

CHAINS = 16
RING_CHAIN = 15
BENCH = "tests/netlist/scan_shift_tb.sv"
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) inverted ([01]) compared (\d+) known (\d+)$")
NO_MATCH = re.compile(r"^SCAN chain (\d+) length none known (\d+)$")
DONE = re.compile(r"^SCAN done cycles (\d+) period_ns (\d+)$")


def trace_chain(netlist, chain):
    """Follow scan_in[chain] through SI pins, buffers and inverters to scan_out[chain]."""
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        # Next chain element behind this net, through any buffers and inverters on the way
        reached = []
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            if current == end:
                reached.append(("end", None, parity))
            for instance, pin in netlist.loads.get(current, []):
                master = netlist.instances[instance][0]
                if pin == "SI" and master.startswith("SDF"):
                    reached.append(("flop", instance, parity))
                elif pin == "A" and re.match(r"(BUF|HB\d|INV|CKINV)", master):
                    output = netlist.instances[instance][1].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, parity ^ (1 if "INV" in master else 0)))
        if len(reached) != 1:
            places = ", ".join(name or "scan_out" for _, name, _ in reached) or "nothing"
            raise NetlistError(f"chain {chain}: after {len(flops)} flip-flops the chain reaches {places}")
        kind, instance, parity = reached[0]
        inversions += parity
        if kind == "end":
            return flops, inversions
        if instance in flops:
            raise NetlistError(f"chain {chain} loops at {instance}")
        flops.append(instance)
        inversions += 1
        net = netlist.instances[instance][1].get("QN")
        if net is None:
            raise NetlistError(f"chain {chain}: {instance} drives nothing from QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="netlist simulation command (tools/checks.mk)")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = []

    # CHAINS IN THE NETLIST
    traced = {}
    netlist_name = args.netlist
    try:
        args.netlist = snapshot(args.work, args.netlist)[0]
        netlist = Netlist(args.netlist)
        netlist.connect(lef_pins(lef_files()))
        # Idle spare flip-flops are scan cells outside every chain, with all their inputs tied low.
        spares = netlist.idle_spares()
        scan_flops = {name for name, (master, _) in netlist.instances.items()
                      if master.startswith("SDF") and name not in spares}
        spare_flops = sum(1 for name in spares if netlist.instances[name][0].startswith("SDF"))
        for chain in range(CHAINS):
            try:
                traced[chain] = trace_chain(netlist, chain)
            except NetlistError as error:
                failures.append(str(error))
        for chain, (flops, _) in traced.items():
            wanted = "clk_ring" if chain == RING_CHAIN else "clk_core"
            strays = [flop for flop in flops if netlist.clock_source(flop)[0] != wanted]
            if strays:
                failures.append(f"chain {chain}: {len(strays)} flip-flops not on {wanted}, such as {strays[0]}")
        on_chains = sum(len(flops) for flops, _ in traced.values())
        print(f"check_scan: {len(scan_flops)} scan flip-flops in {netlist_name}, {on_chains} on traced chains, "
              f"{spare_flops} idle spare flip-flops apart")
        for chain, (flops, _) in traced.items():
            if spares & set(flops):
                failures.append(f"chain {chain} passes the spare {sorted(spares & set(flops))[0]}")
        if len(traced) == CHAINS and on_chains != len(scan_flops):
            failures.append(f"{len(scan_flops) - on_chains} scan flip-flops are on no chain")
    except (NetlistError, RunError, OSError) as error:
        failures.append(f"netlist: {error}")
    longest = max((len(flops) for flops, _ in traced.values()), default=1000)

    # SHIFT SIMULATION
    measured = {}
    cycles = longest + 256
    try:
        lines = simulate(args.simulator, args.work, "scan_shift", args.netlist, [BENCH], ["scan_shift_tb"],
                         [f"cycles={cycles}", "period_ns=10"])
        done = False
        for line in lines:
            if not line.startswith("SCAN"):
                continue
            result, missing, finished = RESULT.match(line), NO_MATCH.match(line), DONE.match(line)
            if result:
                chain, length, inverted, compared, known = map(int, result.groups())
                measured[chain] = (length, inverted, compared)
            elif missing:
                failures.append(f"chain {missing.group(1)}: the pattern never appears at scan_out "
                                f"({missing.group(2)} known samples)")
                measured[int(missing.group(1))] = None
            elif finished:
                done = int(finished.group(1)) == cycles
            else:
                failures.append(f"unparsed line: {line}")
        if not done:
            failures.append("the shift bench did not finish its cycles")
    except RunError as error:
        failures.append(str(error))

    # COMPARISON
    print(f"{'chain':>5} {'domain':>8} {'traced':>7} {'inverters':>9} {'shifted':>8} {'inverted':>8}")
    for chain in range(CHAINS):
        flops, inversions = traced.get(chain, (None, None))
        result = measured.get(chain)
        domain = "clk_ring" if chain == RING_CHAIN else "clk_core"
        print(f"{chain:>5} {domain:>8} {len(flops) if flops is not None else '-':>7} "
              f"{inversions - len(flops) if flops is not None else '-':>9} "
              f"{result[0] if result else '-':>8} {result[1] if result else '-':>8}")
        if chain not in measured:
            failures.append(f"chain {chain}: no result from the shift bench")
        if result and flops is not None:
            if result[0] != len(flops):
                failures.append(f"chain {chain}: shifts through {result[0]} stages, traced {len(flops)} flip-flops")
            if result[1] != inversions % 2:
                failures.append(f"chain {chain}: output inverted {result[1]}, traced {inversions} inversions")
            if result[2] < 64:
                failures.append(f"chain {chain}: only {result[2]} samples compared")

    total = sum(result[0] for result in measured.values() if result)
    for failure in failures:
        print(f"check_scan: {failure}")
    if failures:
        print(f"FAIL scan: {len(failures)} problems, {total} flip-flops shifted")
        return 1
    print(f"PASS scan: {CHAINS} chains, {total} flip-flops shifted, longest {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
