# Picture of the routed block for the README, drawn by KLayout from the GDS
import os

import klayout.db as db
import klayout.lay as lay

gds = os.environ["CHEST_PICTURE_GDS"]
picture = os.environ["CHEST_PICTURE"]
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Only M4 (blue), M5 (red), M6 (green), M7 (yellow) and the die outline are
# drawn. The rails, the cells' own layers and the M8 and M9 straps would hide
# the wiring.
colours = {40: 0x3060ff, 50: 0xff4040, 60: 0x40c040, 70: 0xffd020, 235: 0xffffff}
for node in view.each_layer():
    node.visible = node.source_layer in colours
    if node.visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 1

view.save_image(picture, 1200, 620)
