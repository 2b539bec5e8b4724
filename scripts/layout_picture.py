# Layout picture for the README, drawn by KLayout from a DEF or GDS
# klayout -zz -r scripts/layout_picture.py -rd layout=build/pilchard_dpl/6_final.def -rd picture=doc/layout.png
import os

import pya

flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow, "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_obstructions = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# The grid's straps above M4 hide the cells, so the picture keeps the cells'
# first metal, the lower routing layers, the macros, regions and blockages.
shown = ("OUTLINE", "M1", "M4", "REGIONS", "PLACEMENT_BLK")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in shown
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.save_image(picture, 1200, 620)
