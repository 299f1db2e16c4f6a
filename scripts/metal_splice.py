import argparse
import json
import sys

from spare_splice import SpliceError, name_of, sections, statements


def main():
    parser = argparse.ArgumentParser(description="Release 1.2's DEF with the nets of the metal-only change replaced")
    parser.add_argument("--base", required=True, help="routed DEF of release 1.2")
    parser.add_argument("--scratch", required=True, help="DEF of the metal stage, whose unchanged nets are special")
    parser.add_argument("--plan", required=True, help="report of the change's plan")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    routed = set(plan["rerouted_nets"])
    removed = set(plan["removed_nets"])
    added = set(plan["new_nets"])

    base = sections(args.base)
    scratch = dict((name, lines) for name, lines in sections(args.scratch) if name)
    base_named = dict((name, lines) for name, lines in base if name)

    for name in ("NONDEFAULTRULES", "PINS", "BLOCKAGES"):
        if base_named.get(name) != scratch.get(name):
            raise SpliceError("the stage changed the %s section" % name)

    # CELLS
    # Not one cell, fill included, may differ: the change is in metal alone.
    old = {name_of(s): s for s in statements(base_named["COMPONENTS"])}
    new = {name_of(s): s for s in statements(scratch["COMPONENTS"])}
    if old != new:
        changed = sorted(set(old) ^ set(new)) + sorted(name for name in set(old) & set(new) if old[name] != new[name])
        raise SpliceError("the stage changed %d cells, first %s" % (len(changed), ", ".join(changed[:5])))

    # VIAS
    # The router may define vias of its own for the new wiring; those are added, none is changed.
    old_vias = {name_of(s): s for s in statements(base_named["VIAS"])} if "VIAS" in base_named else {}
    new_vias = {name_of(s): s for s in statements(scratch["VIAS"])} if "VIAS" in scratch else {}
    for name, text in old_vias.items():
        if new_vias.get(name) != text:
            raise SpliceError("the stage changed or dropped via %s" % name)
    extra_vias = [text for name, text in new_vias.items() if name not in old_vias]

    # NETS
    # Unchanged nets are copied from the base, so their wiring stays exactly as routed.
    # Held nets stand in the stage's NETS section too, as connections whose wiring went to SPECIALNETS.
    stage_all = {name_of(s): s for s in statements(scratch["NETS"])}
    routed_there = {name for name, text in stage_all.items() if " ROUTED " in text or "+ ROUTED" in text}
    if routed_there != routed:
        extra, short = sorted(routed_there - routed), sorted(routed - routed_there)
        raise SpliceError("the stage routed %d nets that the plan does not name (%s) and left %d unrouted (%s)" % (
            len(extra), ", ".join(extra[:5]), len(short), ", ".join(short[:5])))
    stage_nets = {name: stage_all[name] for name in routed}
    for name, text in stage_nets.items():
        if "ROUTED" not in text:
            raise SpliceError("net %s has no wiring" % name)
    base_nets = statements(base_named["NETS"])
    base_names = {name_of(s) for s in base_nets}
    if removed - base_names or added & base_names:
        raise SpliceError("the plan's removed or new nets do not match the 1.2 DEF")
    nets = []
    for text in base_nets:
        name = name_of(text)
        if name in removed:
            continue
        nets.append(stage_nets[name] if name in routed else text)
    nets.extend(stage_nets[name] for name in sorted(added))

    with open(args.output, "w") as handle:
        for name, lines in base:
            if name == "NETS":
                handle.write("NETS %d ;\n" % len(nets))
                handle.writelines(nets)
                handle.write(lines[-1])
            elif name == "VIAS" and extra_vias:
                handle.write("VIAS %d ;\n" % (len(old_vias) + len(extra_vias)))
                handle.writelines(lines[1:-1])
                handle.writelines(extra_vias)
                handle.write(lines[-1])
            else:
                handle.writelines(lines)
    counts = {"nets_replaced": len(routed - added), "nets_added": len(added), "nets_removed": len(removed),
              "vias_added": len(extra_vias), "cells_kept": len(old)}
    with open(args.report, "w") as handle:
        json.dump(counts, handle, indent=1)
    print("metal_splice: %(nets_replaced)d nets rerouted, %(nets_added)d added and %(nets_removed)d removed, "
          "%(vias_added)d vias defined, %(cells_kept)d cells as in release 1.2" % counts)


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError, KeyError) as error:
        sys.exit("metal_splice: %s" % error)
