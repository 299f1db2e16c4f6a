#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# The kit's technology LEF: M5 from 15 to 90% in 20 um windows stepped by 10 um.
RULES = {"M5": (50, 0, 15.0, 90.0, 20.0, 10.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", default="M5", choices=sorted(RULES))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    number, datatype, low, high, window, step = RULES[args.layer]
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"metal_density: {args.gds} has no {args.layer} layer ({number}/{datatype})")
        return 1
    metal = db.Region(top.begin_shapes_rec(index)).merged()
    die = top.dbbox()
    dbu = layout.dbu

    counts = {"below": 0, "above": 0, "inside": 0}
    coverages = []
    y = die.bottom
    while y + window <= die.top + 1e-6:
        x = die.left
        while x + window <= die.right + 1e-6:
            box = db.Box(round(x / dbu), round(y / dbu), round((x + window) / dbu), round((y + window) / dbu))
            covered = (metal & db.Region(box)).area() * dbu * dbu
            coverage = 100.0 * covered / (window * window)
            coverages.append(coverage)
            counts["below" if coverage < low else "above" if coverage > high else "inside"] += 1
            x += step
        y += step
    if not coverages:
        print(f"metal_density: no {window} um window fits the die")
        return 1
    print(f"metal_density: {args.layer} in {len(coverages)} windows of {window:g} um stepped by {step:g} um, "
          f"coverage {min(coverages):.1f} to {max(coverages):.1f}%, "
          f"{counts['below']} below {low:g}%, {counts['above']} above {high:g}%, {counts['inside']} within")
    return 0


if __name__ == "__main__":
    sys.exit(main())
