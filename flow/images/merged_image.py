"""Render a merged GDS to PNG with KLayout, for the README and the run records.

klayout -zz -r flow/images/merged_image.py -rd gds=GDS -rd png=PNG -rd width=PIXELS [-rd def=DEF]

With a DEF, the designed part of the core clock (trunk, H-tree, leaves and tap chains) is read from
its routing and drawn over the layout, since the GDS does not tell clock wires from others.
"""
import re

import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "1200"))
def_file = globals().get("def", "")

DESIGNED_CLOCK = re.compile(r"^clk_core(_trunk_[0-9]+|_htree|_branch_[0-9]|_leaf_[0-9]|_pad_.*|_tap_[0-9])?$")


def clock_segments(path):
    """Wire segments (x0, y0, x1, y1) in DEF units of the designed clock nets."""
    segments = []
    units = 1000
    with open(path) as handle:
        in_nets = False
        taking = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if words[0] == "-":
                taking = bool(DESIGNED_CLOCK.match(words[1]))
            if not taking or "RECT" in words or not ("ROUTED" in words or words[0] == "NEW"):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", line)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    segments.append((last[0], last[1], x, y))
                last = (x, y)
    return segments, units

# LAYERS
# ASAP7 GDS numbers, drawn solid from the lowest layer up: cells on M1 and local routing on M2
# and M3. M4 and the grid's straps above would hide them.
styles = [
    (19, "#b8b8b8"),   # M1, cells
    (20, "#9ec5e8"),   # M2
    (30, "#a8d8a0"),   # M3
]

view = pya.LayoutView()
index = view.load_layout(gds, 0)
view.max_hier()
layout = view.cellview(index).layout()
view.clear_layers()
for number, colour in styles:
    for info in layout.layer_infos():
        if info.layer != number or info.datatype != 0:
            continue
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)

# DESIGNED CLOCK
# Drawn 1.5 um wide, far wider than the wires, so that it shows at the picture's scale.
if def_file:
    segments, units = clock_segments(def_file)
    top = layout.top_cell()
    clock_layer = layout.layer(1000, 0)
    scale = layout.dbu * units
    half = int(0.75 / layout.dbu)
    for x0, y0, x1, y1 in segments:
        start = pya.Point(int(x0 / scale), int(y0 / scale))
        end = pya.Point(int(x1 / scale), int(y1 / scale))
        top.shapes(clock_layer).insert(pya.Path([start, end], 2 * half))
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 0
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
