import argparse
import json
import re
import sys

FILL = re.compile(r"FILLER(xp5)?_ASAP7_75t_")


class SpliceError(Exception):
    pass


def sections(path):
    """The DEF as a list of (name, lines), where name is a section's keyword or '' for lines between."""
    parts = []
    current, lines = "", []
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].rstrip("\n")
            if current == "" and word in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                          "SPECIALNETS", "NETS"):
                parts.append(("", lines))
                current, lines = word, [line]
            elif current and line.startswith("END " + current):
                lines.append(line)
                parts.append((current, lines))
                current, lines = "", []
            else:
                lines.append(line)
    parts.append(("", lines))
    return parts


def statements(lines):
    """'- NAME ...;' statements of a section body, each as its text."""
    text, found = [], []
    for line in lines[1:-1]:
        text.append(line)
        if line.rstrip().endswith(";"):
            found.append("".join(text))
            text = []
    return found


def name_of(statement):
    return statement.split()[1]


def main():
    parser = argparse.ArgumentParser(description="Release 1.1's DEF with the spare cells and their tie nets added")
    parser.add_argument("--base", required=True, help="routed DEF of release 1.1")
    parser.add_argument("--scratch", required=True, help="DEF of the spare-cell stage, whose 1.1 nets are special")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    scratch = dict((name, lines) for name, lines in sections(args.scratch) if name)
    base_named = dict((name, lines) for name, lines in base if name)

    # Everything but the cells and the nets must come back unchanged.
    for name in ("VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES"):
        if base_named.get(name) != scratch.get(name):
            raise SpliceError("the stage changed the %s section" % name)

    # CELLS
    # Every 1.1 cell but fill stands as it stood; new cells are spares or fill.
    old = {name_of(s): s for s in statements(base_named["COMPONENTS"])}
    new = {name_of(s): s for s in statements(scratch["COMPONENTS"])}
    counts = {"spares_added": 0, "fill_removed": 0, "fill_added": 0, "cells_kept": 0}
    for name, text in old.items():
        fill = FILL.search(text.split()[2])
        if name not in new:
            if not fill:
                raise SpliceError("%s of release 1.1 was removed" % name)
            counts["fill_removed"] += 1
        elif new[name] != text:
            if fill:
                counts["fill_removed"] += 1
                counts["fill_added"] += 1
            else:
                raise SpliceError("%s of release 1.1 was moved or changed" % name)
        elif not fill:
            counts["cells_kept"] += 1
    for name, text in new.items():
        if name in old:
            continue
        if name.startswith(args.prefix):
            counts["spares_added"] += 1
        elif FILL.search(text.split()[2]):
            counts["fill_added"] += 1
        else:
            raise SpliceError("%s is new and neither a spare nor fill" % name)

    # NETS
    # The 1.1 nets are copied from the base, so their wiring stays exactly as routed. The tie nets
    # come from the stage and may touch spare cells alone.
    ties = [s for s in statements(scratch["NETS"]) if name_of(s).startswith(args.prefix)]
    old_nets = statements(base_named["NETS"])
    if any(name_of(s).startswith(args.prefix) for s in old_nets):
        raise SpliceError("release 1.1 already has nets named %s*" % args.prefix)
    for tie in ties:
        head = tie.split("+", 1)[0]
        cells = re.findall(r"\( (\S+) \S+ \)", head)
        if not cells or any(not cell.startswith(args.prefix) for cell in cells):
            raise SpliceError("tie net %s reaches a cell that is not a spare" % name_of(tie))
        if "ROUTED" not in tie:
            raise SpliceError("tie net %s has no wiring" % name_of(tie))
    counts["tie_nets"] = len(ties)

    with open(args.output, "w") as handle:
        for name, lines in base:
            if name == "COMPONENTS":
                handle.writelines(scratch["COMPONENTS"])
            elif name == "NETS":
                handle.write("NETS %d ;\n" % (len(old_nets) + len(ties)))
                handle.writelines(lines[1:-1])
                handle.writelines(ties)
                handle.write(lines[-1])
            else:
                handle.writelines(lines)
    with open(args.report, "w") as handle:
        json.dump(counts, handle, indent=1)
    print("spare_splice: %(spares_added)d spare cells and %(tie_nets)d tie nets added, %(fill_removed)d fill cells "
          "removed and %(fill_added)d added, %(cells_kept)d cells of release 1.1 kept in place" % counts)


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        sys.exit("spare_splice: %s" % error)
