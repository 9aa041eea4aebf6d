# Layout picture from a box list (klayout -zz -rd boxes=... -rd png=... [-rd size=...] -r flow/layout_image.py)

import pya

styles = [
    ("die", 1, "#ffffff"),
    ("TopMetal2", 19, "#e8a040"),
    ("TopMetal1", 17, "#c87020"),
    ("Metal5", 15, "#b03030"),
    ("cells", 100, "#40a040"),
    ("srams", 101, "#3050c0"),
    ("pads", 102, "#808080"),
    ("spares", 103, "#e02020"),
]

# Collect the boxes by kind into one flat cell
layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for name, number, _ in styles}
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        if kind in layers:
            canvas.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))
flat = png[: png.rfind(".")] + ".oas"
layout.write(flat)

# Render with fixed colours, cells and macros solid, straps hatched
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(flat, True)
view.clear_layers()
for name, number, color in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = 0x000000 if name == "die" else int(color[1:], 16)
    node.dither_pattern = 0 if name in ("srams", "pads", "cells", "spares") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
size = int(globals().get("size", 900))
view.save_image(png, size, size)
print(f"layout_image: {png}")
