#!/usr/bin/env python3
"""Writes the [power] sources of the sign-off configuration from a layout's M9 straps.

The bumps stand at 25 + 50 i um from the die origin in both directions, VDD in even columns and
VSS in odd ones, each a 16 um pad. Every vertical M9 strap of a net that lies under one of that
net's pads gets three source points on its centre line: at the pad's centre and 6 um above and
below it. The output is the two TOML lines for the [power] table.
"""
import argparse
import re
import sys

BUMP_OFFSET = 25.0
BUMP_PITCH = 50.0
PAD_HALF = 8.0
ROW_POINTS = (-6.0, 0.0, 6.0)


def read_straps(path):
    """Return the die size and {net: [x of each vertical M9 strap]} in um."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            for found in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line):
                x1, y1 = int(found.group(2)), int(found.group(3))
                x2 = x1 if found.group(4) == "*" else int(found.group(4))
                y2 = y1 if found.group(5) == "*" else int(found.group(5))
                if x1 == x2 and y1 != y2:
                    straps.setdefault(net, set()).add(x1)
    if units is None or die is None:
        sys.exit("power_sources: no UNITS or DIEAREA in %s" % path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, {name: sorted(x / units for x in xs) for name, xs in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    width, height, straps = read_straps(args.def_file)
    rows = []
    y = BUMP_OFFSET
    while y < height:
        rows.append(y)
        y += BUMP_PITCH
    for net, parity in (("VDD", 0), ("VSS", 1)):
        points = []
        column = parity
        while BUMP_OFFSET + column * BUMP_PITCH < width:
            centre = BUMP_OFFSET + column * BUMP_PITCH
            under = [x for x in straps.get(net, []) if abs(x - centre) <= PAD_HALF]
            if not under:
                sys.exit("power_sources: no %s strap under the bump column at %.1f um" % (net, centre))
            for x in under:
                for row in rows:
                    for step in ROW_POINTS:
                        points.append('["M9", %.3f, %.3f]' % (x, row + step))
            column += 2
        print("sources.%s = [%s]" % (net, ", ".join(points)))


if __name__ == "__main__":
    main()
