# ==============================================================================
# picture.py : small PNG of the routed nsu from its GDS
# ==============================================================================
import os
import sys

import klayout.lay as lay

layout, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(layout, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# The upper grid layers hide everything below them, so M8 and M9 are shown as
# outlines only.
for layer in view.each_layer():
    if layer.source_layer in (80, 90):
        layer.dither_pattern = 1
view.zoom_fit()
view.save_image(picture, 1200, 800)
print(f"picture: {picture}")
