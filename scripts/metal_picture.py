import json
import os
import re

import klayout.db as db
import klayout.lay as lay

# The 1.3 layout with the spares that the change uses marked by yellow squares 3 um wide, and the
# wires of the changed nets drawn in red over the cell outlines in grey.
MARK_UM = 3.0

with open(os.environ["PICTURE_PLAN"]) as handle:
    plan = json.load(handle)
used = {spare["spare"] for spare in plan["spares"]}
changed = set(plan["rerouted_nets"])

with open(os.environ["PICTURE_DEF"]) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# PLACES OF THE USED SPARES
places = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
    if match.group(1) in used:
        places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
if set(places) != used:
    raise SystemExit("metal_picture: %d of %d used spares found in the DEF" % (len(places), len(used)))

# WIRES OF THE CHANGED NETS
# Each routed segment of a changed net, as a path of 0.1 um; vias and patches are left out.
segments = []
section = text[text.index("\nNETS"):text.index("END NETS")]
for statement in section.split(";"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-" or words[1] not in changed:
        continue
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\S*\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\S*\s*\)",
                             statement):
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        segments.append((x1 / units, y1 / units, x2 / units, y2 / units))
if not segments:
    raise SystemExit("metal_picture: no wiring of the changed nets in the DEF")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["FLOW_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
for name in ("placement_blockages", "regions", "via_geometry", "pins", "obstructions", "routing",
             "special_routing", "lef_pins"):
    setattr(lefdef, "produce_" + name, False)
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()


def mark_layer(number, colour):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    return layout.layer(number, 0)


wires = mark_layer(1001, 0xff3030)
for x1, y1, x2, y2 in segments:
    top.shapes(wires).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.4))
marks = mark_layer(1000, 0xffe000)
half = MARK_UM / 2
for x, y in places.values():
    top.shapes(marks).insert(db.DBox(x - half, y - half, x + half, y + half))

view.max_hier()
view.add_missing_layers()

# Cell outlines in grey, so the marks stand out
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source_layer not in (1000, 1001):
        properties.fill_color = 0x282828
        properties.frame_color = 0x484848
        properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 800, 540)
print("metal_picture: %d spares and %d wire segments of %d nets marked" % (len(places), len(segments), len(changed)))
