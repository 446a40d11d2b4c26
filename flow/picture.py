# ==============================================================================
# picture.py : small PNG of the routed nsu from its GDS
# ==============================================================================
# The signal layers M4 to M7 are drawn solid, each in a colour of its own
# (M4 brown, M5 blue, M6 red, M7 green), and the grid's M8 and M9 as outlines,
# on black. Cells, M1 to M3 and vias are left out: at this size they cover
# everything else.
import os
import sys

import klayout.lay as lay

layout, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(layout, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

COLOURS = {40: 0x806000, 50: 0x2060FF, 60: 0xE03030, 70: 0x20C040, 80: 0x909090, 90: 0x909090}
for layer in view.each_layer():
    source = layer.source_layer
    if source in COLOURS and layer.source_datatype == 0:
        layer.visible = True
        layer.fill_color = COLOURS[source]
        layer.frame_color = COLOURS[source]
        layer.dither_pattern = 1 if source in (80, 90) else 0
        layer.transparent = False
    else:
        layer.visible = False
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(picture, 1200, 800)
print(f"picture: {picture}")
