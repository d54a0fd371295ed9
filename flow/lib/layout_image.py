# Picture of a routed layout: the die's outline and the five metal layers of the GDS, drawn by KLayout.
# Usage: python3 flow/lib/layout_image.py LAYOUT.gds OUT.png WIDTH HEIGHT
import sys

import klayout.lay as lay

gds, out, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# The kit's GDS numbers: the outline (prBoundary) and met1 to met5 drawing
LAYERS = [
    ((235, 4), 0x000000, 1),
    ((68, 20), 0x6FA0FF, 0),
    ((69, 20), 0xFF7070, 0),
    ((70, 20), 0x50C050, 0),
    ((71, 20), 0xD0A040, 0),
    ((72, 20), 0xA060E0, 0),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(gds, 0)
view.clear_layers()
for (layer, datatype), color, pattern in LAYERS:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, width, height)
