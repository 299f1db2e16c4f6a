import argparse
import json
import math
import re
import sys

import numpy

from def_pins import DefError, read_point, section, statements

# GROUP
# Kind, cell and count of a spare group, in placement order. The tie-low cell comes first, so that it
# sits nearest the grid point with the inputs that it holds around it.
GROUP = [
    ("tielo", "TIELOx1_ASAP7_75t_R", 1),
    ("dff", "SDFHx1_ASAP7_75t_R", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x2_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("inv", "INVx1_ASAP7_75t_R", 2),
]
SPARES_PER_GROUP = sum(count for kind, _, count in GROUP if kind != "tielo")

# Registers of the units that get a group of their own beside them. The compressor's control is its
# state, page and group counters and its pipeline valid bits, not its lanes and tables.
UNITS = {
    "u_regs": r"u_regs\.",
    "u_axi_wr": r"u_axi_wr\.",
    "u_pack": r"u_pack\.",
    "u_lz control": r"u_lz\.(state|clear_row|gap_count|page_tag|next_group|win_word|highest|highest_none|skip"
                    r"|fill_q|win_read_q|copy_read_q|dec_valid_q|busy_q|active_q)\b",
}

FILL = re.compile(r"FILLER(xp5)?_ASAP7_75t_")

# ACCESS
# A new M1 pin is reached by a V1 on one of the row's M2 tracks. Its landing, long enough for the
# M2 minimum area, and a stub of 100 nm either way along the track must keep the M2 end-of-line
# keep-out of 31 nm from every wire and via of release 1.1. A flip-flop also draws on M2, pins and
# obstructions, which must keep that distance from 1.1's M2, and its M2 pins need a free M3 track
# above them.
M2_TRACKS = (45, 81, 117, 153, 189, 225)
LANDING_HALF = 19
STUB = 100
KEEP_OUT = 31
SPACING = 18
HALF_WIDTH = 9
M3_PITCH = 36
M3_OFFSET = 9
LAYERS = ("M2", "M3")


def read_lef(paths, wanted):
    """Size, signal pin shapes and obstructions of each wanted cell, and the M2 and M3 shapes of each via."""
    cells, vias = {}, {}
    for path in paths:
        name = via = pin = layer = None
        use = "SIGNAL"
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1] if words[1] in wanted else None
                if name:
                    cells[name] = {"size": None, "pins": {}, "obstructions": []}
            elif words[0] == "VIA" and len(words) > 1:
                via, layer = words[1], None
                vias[via] = []
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif name and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif name and pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                box = [round(float(value) * 1000) for value in words[1:5]]
                if name and pin and use in ("SIGNAL", "CLOCK") and layer in ("M1", "M2"):
                    cells[name]["pins"].setdefault(pin, []).append((layer, box))
                elif name and not pin and layer in LAYERS:
                    cells[name]["obstructions"].append((layer, box))
                elif via and not name and layer in LAYERS:
                    vias[via].append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if name and words[1] == pin:
                    pin = None
                elif name and words[1] == name:
                    name = None
                elif via and words[1] == via:
                    via = None
            elif words[0] == "OBS":
                pin = None
    missing = [cell for cell in wanted if cell not in cells or cells[cell]["size"] is None]
    if missing:
        raise DefError("no LEF view of %s" % ", ".join(missing))
    return cells, vias


def read_def(path, vias):
    """Rows, components, the soft blockages and every M2 and M3 shape of the nets' wiring."""
    rows, components, blockages = [], [], []
    shapes = {layer: [] for layer in LAYERS}
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[4]), int(words[3]), words[5], int(words[7]), int(words[11])))
            elif line.startswith("VIAS"):
                for tokens in statements(section(handle, "VIAS")):
                    vias[tokens[1]] = via_shapes(" ".join(tokens))
            elif line.startswith("COMPONENTS"):
                for tokens in statements(section(handle, "COMPONENTS")):
                    place = tokens.index("(")
                    components.append((tokens[1], tokens[2], int(tokens[place + 1]), int(tokens[place + 2]),
                                       tokens[place + 4]))
            elif line.startswith("BLOCKAGES"):
                for tokens in statements(section(handle, "BLOCKAGES")):
                    if "PLACEMENT" in tokens:
                        place = tokens.index("RECT")
                        x1, y1, _, index = read_point(tokens, place + 1)
                        x2, y2, _, _ = read_point(tokens, index)
                        blockages.append((x1, y1, x2, y2))
            elif line.startswith("SPECIALNETS"):
                for tokens in statements(section(handle, "SPECIALNETS")):
                    for layer, box in special_shapes(tokens):
                        shapes[layer].append(box)
            elif line.startswith("NETS"):
                for tokens in statements(section(handle, "NETS")):
                    for layer, box in net_shapes(tokens, vias):
                        shapes[layer].append(box)
    if not rows or not components or die is None:
        raise DefError("%s has no rows, components or die" % path)
    return rows, components, blockages, shapes


def via_shapes(text):
    """M2 and M3 shapes of a DEF via, drawn or generated from its rule."""
    shapes = []
    for layer, *box in re.findall(r"RECT (M[23]) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.append((layer, [int(value) for value in box]))
    match = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\w+) \w+ (\w+) .*CUTSPACING (\d+) (\d+) "
                      r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*ROWCOL (\d+) (\d+)", text)
    if match:
        cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, nrow, ncol = match.groups()
        for layer, enclose_x, enclose_y in ((bottom, bx, by), (top, tx, ty)):
            if layer in LAYERS:
                width = int(ncol) * int(cut_x) + (int(ncol) - 1) * int(space_x) + 2 * int(enclose_x)
                height = int(nrow) * int(cut_y) + (int(nrow) - 1) * int(space_y) + 2 * int(enclose_y)
                shapes.append((layer, [-width // 2, -height // 2, width // 2, height // 2]))
    return shapes


def special_shapes(tokens):
    """M2 and M3 shapes of a special net, whose paths end flush with their points."""
    shapes = []
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "NEW") and tokens[index + 1] in LAYERS:
            layer = tokens[index + 1]
            half = int(tokens[index + 2]) // 2
            index += 3
            while tokens[index] == "+":
                index += 3
            points = []
            while index < len(tokens) and tokens[index] == "(":
                x, y, _, index = read_point(tokens, index, points[-1] if points else None)
                points.append((x, y))
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                shapes.append((layer, (min(xa, xb) - (half if xa == xb else 0), min(ya, yb) - (half if ya == yb else 0),
                                       max(xa, xb) + (half if xa == xb else 0), max(ya, yb) + (half if ya == yb else 0))))
        else:
            index += 1
    return shapes


def net_shapes(tokens, vias):
    """M2 and M3 shapes of one net's regular wiring: paths extended by half their width, patches and vias."""
    shapes = []
    half = HALF_WIDTH * (2 if "NONDEFAULTRULE" in tokens else 1)
    index = 0
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            previous = None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "VIRTUAL":
            x, y, _, index = read_point(tokens, index + 1, previous)
            previous = (x, y)
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(" and layer:
            x, y, _, index = read_point(tokens, index, previous)
            if previous is not None and layer in LAYERS:
                xa, ya = previous
                shapes.append((layer, (min(xa, x) - half, min(ya, y) - half, max(xa, x) + half, max(ya, y) + half)))
            previous = (x, y)
        elif token == "RECT" and layer:
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            if layer in LAYERS and previous is not None:
                shapes.append((layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
            index += 7
        elif token in vias and previous is not None:
            for via_layer, (x1, y1, x2, y2) in vias[token]:
                shapes.append((via_layer, (previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2)))
            index += 1
        elif token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 1
        elif token == "+":
            layer = None
            index += 2
        else:
            index += 1
    return shapes


def transform(box, orient, width, height):
    x1, y1, x2, y2 = box
    if orient == "N":
        return x1, y1, x2, y2
    if orient == "FS":
        return x1, height - y2, x2, height - y1
    if orient == "FN":
        return width - x2, y1, width - x1, y2
    if orient == "S":
        return width - x2, height - y2, width - x1, height - y1
    raise DefError("row orientation %s is not handled" % orient)


class Floor:
    """Free sites of the 1.1 layout: fill only, outside macro halos, pin blockages and tap columns."""

    def __init__(self, rows, components, blockages, halo, sizes):
        self.sizes = sizes
        # Rows are cut at the macros, so one line of sites may hold several rows.
        self.site = rows[0][4]
        self.x0 = min(row[1] for row in rows)
        orients = {}
        for y, _, orient, _, _ in rows:
            orients[y] = orient
        self.row_y = sorted(orients)
        self.orient = [orients[y] for y in self.row_y]
        self.height = self.row_y[1] - self.row_y[0]
        columns = max((row[1] - self.x0) // self.site + row[3] for row in rows)
        self.free = numpy.zeros((len(self.row_y), columns), dtype=bool)
        for y, x, _, count, _ in rows:
            first = (x - self.x0) // self.site
            self.free[self.row_of(y), first:first + count] = True
        self.fill = numpy.zeros((len(self.row_y), columns), dtype=bool)
        self.macros = []
        self.taps = set()
        for name, master, x, y, orient in components:
            if master.startswith(("fakeram", "fakeregfile")):
                self.macros.append((name, master, x, y))
                continue
            if master.startswith("TAPCELL"):
                self.taps.add(x)
            self.mark(x, y, master, FILL.match(master) is not None)
        self.blockages = blockages
        self.halo = halo

    def span(self, x, width):
        first = (x - self.x0) // self.site
        return first, first + -(-width // self.site)

    def row_of(self, y):
        low = numpy.searchsorted(self.row_y, y)
        if low >= len(self.row_y) or self.row_y[low] != y:
            raise DefError("no row at y=%d" % y)
        return low

    def mark(self, x, y, master, fill):
        width = self.sizes[master][0]
        row = self.row_of(y)
        first, last = self.span(x, width)
        if fill:
            self.fill[row, first:last] = True
        else:
            self.free[row, first:last] = False

    def block(self, x1, y1, x2, y2):
        for row, y in enumerate(self.row_y):
            if y + self.height > y1 and y < y2:
                first = max(0, (x1 - self.x0) // self.site)
                last = max(0, -(-(x2 - self.x0) // self.site))
                self.free[row, first:last] = False

    def close(self, macro_boxes, tap_width):
        for x1, y1, x2, y2 in macro_boxes:
            self.block(x1 - self.halo, y1 - self.halo, x2 + self.halo, y2 + self.halo)
        for box in self.blockages:
            self.block(*box)
        for x in self.taps:
            self.block(x, self.row_y[0], x + tap_width, self.row_y[-1] + self.height)
        self.free &= self.fill | self.free


def overlaps(box, others):
    x1, y1, x2, y2 = box
    return any(a < x2 and x1 < c and b < y2 and y1 < d for a, b, c, d in others)


class Access:
    """M2 and M3 shapes of release 1.1, bucketed by row."""

    def __init__(self, shapes, floor):
        self.floor = floor
        self.buckets = {}
        for layer, boxes in shapes.items():
            for box in boxes:
                first = (box[1] - floor.row_y[0]) // floor.height
                last = (box[3] - floor.row_y[0]) // floor.height
                for row in range(first, last + 1):
                    self.buckets.setdefault((layer, row), []).append(box)

    def blocked(self, layer, box):
        low = (box[1] - self.floor.row_y[0]) // self.floor.height
        high = (box[3] - self.floor.row_y[0]) // self.floor.height
        return any(overlaps(box, self.buckets.get((layer, row), [])) for row in range(low - 1, high + 2))

    def m1_pin_free(self, rects, row):
        """One V1 landing with its M2 stub on a track of the row over a vertical M1 part of the pin."""
        y0 = self.floor.row_y[row]
        for x1, y1, x2, y2 in rects:
            if y2 - y1 < x2 - x1:
                continue
            x = (x1 + x2) // 2
            for track in M2_TRACKS:
                y = y0 + track
                if not (y1 + 11 <= y <= y2 - 11):
                    continue
                reach = LANDING_HALF + KEEP_OUT + STUB
                if not self.blocked("M2", (x - reach, y - HALF_WIDTH - SPACING + 1, x + reach, y + HALF_WIDTH + SPACING - 1)):
                    return True
        return False

    def m2_pin_free(self, rects):
        """A free M3 track over an M2 part of the pin, for a V2 from above."""
        for x1, y1, x2, y2 in rects:
            y = (y1 + y2) // 2
            x = x1 + (M3_OFFSET - x1) % M3_PITCH
            while x <= x2:
                keep_out = (x - HALF_WIDTH - KEEP_OUT + 1, y - STUB, x + HALF_WIDTH + KEEP_OUT - 1, y + STUB)
                if not self.blocked("M3", keep_out):
                    return True
                x += M3_PITCH
        return False

    def clear(self, layer, box):
        """No 1.1 shape of the layer within the keep-out of a new cell's own shape."""
        x1, y1, x2, y2 = box
        return not self.blocked(layer, (x1 - KEEP_OUT + 1, y1 - SPACING + 1, x2 + KEEP_OUT - 1, y2 + SPACING - 1))


def main():
    parser = argparse.ArgumentParser(description="Candidate sites of the spare-cell groups on a routed layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch in um")
    parser.add_argument("--halo", type=float, required=True, help="macro halo of the floorplan in um")
    parser.add_argument("--channel", type=float, default=10.0, help="narrowest channel between macro columns in um")
    parser.add_argument("--candidates", type=int, default=4)
    parser.add_argument("--share", type=float, default=0.01, help="spare cells per layout cell")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, vias = read_lef(args.lef, {cell for _, cell, _ in GROUP})
    rows, components, blockages, shapes = read_def(args.def_path, vias)
    sizes = read_sizes(args.lef)
    floor = Floor(rows, components, blockages, round(args.halo * 1000), sizes)
    macro_boxes = []
    for name, master, x, y in floor.macros:
        width, height = sizes[master]
        macro_boxes.append((x, y, x + width, y + height))
    floor.close(macro_boxes, sizes["TAPCELL_ASAP7_75t_R"][0])
    access = Access(shapes, floor)

    # COUNT
    layout_cells = sum(1 for _, master, *_ in components if not FILL.match(master))
    wanted = round(args.share * layout_cells / SPARES_PER_GROUP)

    # GRID
    # Points stand at the pitch from half a pitch inside the core. Below the macro band they are kept
    # where they fall; in the band only the channels between macro columns hold points, at their
    # centre line. The band is that of the macros flush with the north edge, since a derivative
    # may stand other macros in the strip below it.
    pitch = round(args.pitch * 1000)
    core = (floor.x0, floor.row_y[0], floor.x0 + floor.free.shape[1] * floor.site, floor.row_y[-1] + floor.height)
    band = [box for box in macro_boxes if box[3] == core[3]]
    if not band:
        raise DefError("no macro is flush with the north edge of the core")
    band_floor = min(box[1] for box in band) - floor.halo
    columns = sorted({(box[0], box[2]) for box in band})
    merged = []
    for x1, x2 in columns:
        if merged and x1 <= merged[-1][1] + 2 * floor.halo:
            merged[-1][1] = max(merged[-1][1], x2)
        else:
            merged.append([x1, x2])
    channels = []
    for (_, east), (west, _) in zip(merged, merged[1:]):
        if west - east >= round(args.channel * 1000) and not any(
                b[0] <= east + 1 and b[2] >= west - 1 for b in blockages):
            channels.append((east + west) // 2)
    points = []
    y = core[1] + pitch // 2
    while y < core[3] - pitch // 4:
        if y < band_floor:
            x = core[0] + pitch // 2
            while x < core[2] - pitch // 4:
                points.append(("grid", x, y))
                x += pitch
        else:
            points.extend(("channel", x, y) for x in channels)
        y += pitch

    # UNIT GROUPS
    for unit, pattern in UNITS.items():
        places = [(x, y) for name, master, x, y, _ in components
                  if re.match(pattern, name.replace("\\", "")) and master.startswith(("SDFH", "DFF"))]
        if not places:
            raise DefError("no registers of %s" % unit)
        points.append((unit, sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places)))

    if abs(len(points) - wanted) > 0.1 * wanted:
        raise DefError("%d groups on the grid and beside the units, but 1%% of %d cells asks for about %d"
                       % (len(points), layout_cells, wanted))

    # CANDIDATES
    # Each cell takes the free run nearest its anchor where it clears 1.1's M2 and all its pins have
    # access. The first anchor is the grid point, the next ones lie on rings 3 um apart around it,
    # turning by 90 degrees, until the group has its candidates.
    taken = numpy.zeros_like(floor.free)
    groups = []
    anchors = [(0, 0)] + [(3000 * ring * round(math.cos(turn * math.pi / 2)), 3000 * ring * round(math.sin(turn * math.pi / 2)))
                          for ring in range(1, 5) for turn in range(4)]
    for number, (where, gx, gy) in enumerate(points):
        candidates = []
        for dx, dy in anchors:
            if len(candidates) == args.candidates:
                break
            placed = place_group(number, gx + dx, gy + dy, floor, access, cells, taken)
            if placed:
                candidates.append(placed)
        if not candidates:
            raise DefError("group %d at (%.2f, %.2f) has no candidate site" % (number, gx / 1000, gy / 1000))
        groups.append({"group": number, "kind": where, "x": gx / 1000, "y": gy / 1000, "candidates": candidates})

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/spare_sites.py from %s; do not edit by hand.\n" % args.def_path)
        handle.write("set spare_groups {\n")
        for group in groups:
            handle.write("  {g%02d {%s} {\n" % (group["group"], group["kind"]))
            for candidate in group["candidates"]:
                handle.write("    {%s}\n" % " ".join("{%s %s %.3f %.3f %s}" % cell for cell in candidate))
            handle.write("  }}\n")
        handle.write("}\n")
    summary = {
        "layout_cells": layout_cells,
        "spares_per_group": SPARES_PER_GROUP,
        "groups_wanted": wanted,
        "groups": len(groups),
        "grid_points": sum(1 for g in groups if g["kind"] == "grid"),
        "channel_points": sum(1 for g in groups if g["kind"] == "channel"),
        "channels_um": [x / 1000 for x in channels],
        "candidates": [len(g["candidates"]) for g in groups],
        "points": [[g["kind"], g["x"], g["y"]] for g in groups],
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("spare_sites: %d groups (%d grid, %d channel, %d beside units) for %d layout cells, %d to %d candidates each"
          % (len(groups), summary["grid_points"], summary["channel_points"],
             len(groups) - summary["grid_points"] - summary["channel_points"], layout_cells,
             min(summary["candidates"]), max(summary["candidates"])))


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                master = None
    return sizes


def place_group(number, ax, ay, floor, access, cells, taken):
    """Sites of one group around an anchor, or None where a cell finds no free run with access."""
    claimed = []
    picks = []
    anchor_row = int(numpy.clip(numpy.searchsorted(floor.row_y, ay) - 1, 0, len(floor.row_y) - 1))
    anchor_column = (ax - floor.x0) // floor.site
    for kind, master, count in GROUP:
        width, height = cells[master]["size"]
        sites = -(-width // floor.site)
        for index in range(count):
            best = None
            for distance in range(0, 12):
                for row in sorted({anchor_row - distance, anchor_row + distance}):
                    if row < 0 or row >= len(floor.row_y):
                        continue
                    low = max(0, anchor_column - 120)
                    high = min(floor.free.shape[1] - sites, anchor_column + 120)
                    window = floor.free[row, low:high + sites] & ~taken[row, low:high + sites]
                    for column, _ in claimed_in(claimed, row):
                        window[max(0, column[0] - low):max(0, column[1] - low)] = False
                    if window.size < sites:
                        continue
                    runs = numpy.lib.stride_tricks.sliding_window_view(window, sites).all(axis=1)
                    starts = numpy.nonzero(runs)[0] + low
                    if not len(starts):
                        continue
                    order = numpy.argsort(numpy.abs(starts + sites // 2 - anchor_column))
                    for start in starts[order][:40]:
                        cost = abs(int(start) + sites // 2 - anchor_column) * floor.site + distance * floor.height
                        if best is not None and cost >= best[0]:
                            break
                        x = floor.x0 + int(start) * floor.site
                        y = floor.row_y[row]
                        orient = floor.orient[row]
                        ok = fits(cells[master], x, y, orient, row, access)
                        if ok:
                            best = (cost, row, int(start), x, y, orient)
                            break
                if best is not None and distance * floor.height > best[0]:
                    break
            if best is None:
                return None
            _, row, start, x, y, orient = best
            claimed.append(((start, start + sites), row))
            picks.append(("spare_g%02d_%s_%d" % (number, kind, index), master, x / 1000, y / 1000, orient))
    for (first, last), row in claimed:
        taken[row, first:last] = True
    return picks


def fits(cell, x, y, orient, row, access):
    """Every shape of the cell clear of 1.1's M2, and every signal pin with a free access."""
    width, height = cell["size"]
    for layer, box in cell["obstructions"]:
        if layer == "M2" and not access.clear("M2", shift(transform(box, orient, width, height), x, y)):
            return False
    for pin, parts in cell["pins"].items():
        m1 = [shift(transform(box, orient, width, height), x, y) for layer, box in parts if layer == "M1"]
        m2 = [shift(transform(box, orient, width, height), x, y) for layer, box in parts if layer == "M2"]
        if any(not access.clear("M2", box) for box in m2):
            return False
        if m1 and not access.m1_pin_free(m1, row):
            return False
        if not m1 and not access.m2_pin_free(m2):
            return False
    return True


def claimed_in(claimed, row):
    return [(span, r) for span, r in claimed if r == row]


def shift(box, x, y):
    return box[0] + x, box[1] + y, box[2] + x, box[3] + y


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit("spare_sites: %s" % error)
