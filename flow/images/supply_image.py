"""Render the top's supply grid above the partitions (M7, M8, M9) and its bumps to PNG with KLayout.

klayout -zz -r flow/images/supply_image.py -rd gds=GDS -rd sources=TOML -rd png=PNG -rd width=PIXELS
    [-rd radius=UM]
"""
import tomllib

import pya

gds = globals()["gds"]
sources = globals()["sources"]
png = globals()["png"]
width = int(globals().get("width", "1200"))
radius_um = float(globals().get("radius", "10"))

# LAYERS
# ASAP7 GDS numbers, from M7 up, with the bumps' landings drawn as outlines on top.
styles = [
    (70, "#f0b070"),   # M7
    (80, "#90b8e0"),   # M8
    (90, "#c090d0"),   # M9
]

view = pya.LayoutView()
index = view.load_layout(gds, 0)
view.max_hier()
layout = view.cellview(index).layout()
view.clear_layers()
for number, colour in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

# BUMPS
# A circle around each feed point, by default the 20 um landing: VDD red, VSS black. A supply file
# with many points a bump reads better with a small radius.
with open(sources, "rb") as handle:
    points = tomllib.load(handle)["power"]["sources"]
top = layout.top_cell()
for layer_number, (net, colour) in enumerate((("VDD", 0xd02020), ("VSS", 0x000000)), 1001):
    layer = layout.layer(layer_number, 0)
    radius = int(radius_um / layout.dbu)
    for _, x, y in points[net]:
        centre = pya.Point(int(x / layout.dbu), int(y / layout.dbu))
        top.shapes(layer).insert(pya.Polygon.ellipse(pya.Box(centre.x - radius, centre.y - radius,
                                                             centre.x + radius, centre.y + radius), 32))
    node = pya.LayerPropertiesNode()
    node.source = f"{layer_number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
bbox = layout.top_cell().dbbox()
height = int(width * bbox.height() / bbox.width())
view.zoom_box(bbox)
view.save_image(png, width, height)
