# NETLIST SIMULATION (poppy)
# The checks in scripts/ hand their benches, tops and plusargs to this wrapper, which writes the
# simulator's command line: zero delay, four states, three threads, and a SAIF window on request.
NETLIST_SIMULATOR = python3 tools/netlist_sim.py
