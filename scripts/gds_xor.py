#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def texts(layout, top, index):
    found = []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Geometric XOR of every layer of two GDS files")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layer", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="compare only these layers (all when none is given)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        first, first_top = read(args.first)
        second, second_top = read(args.second)
    except (RuntimeError, ValueError) as error:
        print(f"gds_xor: {error}")
        return 2

    differences = []
    if first_top.name != second_top.name:
        differences.append(f"top cell {first_top.name} against {second_top.name}")
    if first.dbu != second.dbu:
        print(f"gds_xor: database units differ ({first.dbu} and {second.dbu} um)")
        return 1

    # Deep mode keeps both hierarchies, so the XOR is worked out per cell instead of on the flat chip.
    store = db.DeepShapeStore()
    store.threads = args.threads
    first_layers = layer_map(first)
    second_layers = layer_map(second)

    print(f"{'layer':>8} {'polygons':>10} {'texts':>8} {'xor':>6} {'xor area um2':>14}")
    keys = sorted(set(first_layers) | set(second_layers))
    if args.layer:
        wanted = [tuple(int(part) for part in layer.split("/")) for layer in args.layer]
        missing = [layer for layer, key in zip(args.layer, wanted) if key not in keys]
        if missing:
            print(f"gds_xor: layer {', '.join(missing)} is in neither file")
            return 2
        keys = wanted
    for key in keys:
        regions = []
        labels = []
        for layout, top, layers in ((first, first_top, first_layers), (second, second_top, second_layers)):
            if key in layers:
                regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
                labels.append(texts(layout, top, layers[key]))
            else:
                regions.append(db.Region())
                labels.append([])

        xor = regions[0] ^ regions[1]
        count = xor.count()
        area = xor.area() * first.dbu * first.dbu
        name = f"{key[0]}/{key[1]}"
        print(f"{name:>8} {regions[0].count():>10} {len(labels[0]):>8} {count:>6} {area:>14.6f}")
        if count:
            box = xor.bbox().to_dtype(first.dbu)
            differences.append(f"layer {name}: {count} polygons of XOR, {area:.6f} um2, within {box}")
        if labels[0] != labels[1]:
            extra = sorted(set(labels[0]) ^ set(labels[1]))
            differences.append(f"layer {name}: texts differ, {len(extra)} unmatched, first {extra[:1]}")

    for line in differences:
        print(f"gds_xor: {line}")
    if differences:
        print(f"gds_xor: {args.first} and {args.second} differ")
        return 1
    print(f"gds_xor: {args.first} and {args.second} are equal on {'every layer' if not args.layer else ', '.join(args.layer)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
