import os
import re

import klayout.db as db
import klayout.lay as lay

# The 1.2 layout with each spare group marked by a green square 4 um wide, drawn over the cell
# outlines, so that the grid, the channel groups and the groups beside the units show at this scale.
MARK_UM = 4.0


def groups(path):
    """Centre in um of each spare group's cells in a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+spare_g(\d+)_\w+\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section):
        number, x, y = match.groups()
        places.setdefault(number, []).append((int(x) / units, int(y) / units))
    return {number: (sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
            for number, cells in places.items()}


found = groups(os.environ["PICTURE_DEF"])
if not found:
    raise SystemExit("spare_picture: no spare cells in %s" % os.environ["PICTURE_DEF"])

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

# MARKS
half = MARK_UM / 2
layer = layout.layer(1000, 0)
for x, y in found.values():
    top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))
properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0x00ff40
properties.frame_color = 0x003010
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 800, 540)
print("spare_picture: %d groups marked" % len(found))
