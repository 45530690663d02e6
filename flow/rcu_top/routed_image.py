import os

import klayout.db as db
import klayout.lay as lay

# LAYOUT
# The routed top's GDS (partitions merged), with the kit's layer numbers for
# M2 to M7.
layout = db.Layout()
layout.read(os.environ["IMAGE_GDS"])
top = layout.top_cell()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

# STYLES
# Layer and datatype, colour, drawn bottom to top.
styles = [
    ((19, 0), 0x4060c0),   # M2
    ((30, 0), 0x40a040),   # M3
    ((40, 0), 0xc08020),   # M4
    ((50, 0), 0xc04040),   # M5
    ((60, 0), 0x8040a0),   # M6
    ((70, 0), 0x20a0a0),   # M7
]
for (layer, datatype), colour in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1000, 410)
