import os

import klayout.db as db
import klayout.lay as lay

# Cell and macro outlines, and the signal routing when PICTURE_ROUTING is set. The supply grid,
# pins and obstructions would hide the rest.
routing = os.environ.get("PICTURE_ROUTING", "") == "1"
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["FLOW_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_obstructions = False
lefdef.produce_routing = routing
lefdef.produce_special_routing = False
lefdef.produce_lef_pins = False
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 800, 540)
