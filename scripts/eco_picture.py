import os
import re

import klayout.db as db
import klayout.lay as lay

# The ECO's layout with the cells that it added in red and those that it removed in blue, each
# drawn 3 um wide so that single gates show at this scale. Cell outlines are the background.
MARK_UM = 3.0


def components(path):
    """Instance name, master and lower-left corner in um of every placed component of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        if master.startswith("FILLER"):
            continue
        found[name] = (master, int(x) / units, int(y) / units)
    return found


before = components(os.environ["PICTURE_BASE_DEF"])
after = components(os.environ["PICTURE_DEF"])
added = [after[name] for name in after if name not in before]
removed = [before[name] for name in before if name not in after]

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
for layer_number, cells, colour in ((1000, added, 0xff3030), (1001, removed, 0x40a0ff)):
    layer = layout.layer(layer_number, 0)
    for _, x, y in cells:
        top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layer_number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 800, 540)
print("eco_picture: %d cells added, %d removed" % (len(added), len(removed)))
