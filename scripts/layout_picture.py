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

# Only the signal layers M3 to M7 and the outlines are drawn: the rails, the
# cells' own layers and the M8 and M9 straps would hide the wiring.
shown = {30, 40, 50, 60, 70, 100, 235}
for node in view.each_layer():
    node.visible = node.source_layer in shown

view.save_image(picture, 1200, 620)
