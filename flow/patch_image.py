# Picture of a metal-only revision's wiring against its base
# (klayout -zz -rd base=... -rd revised=... -rd png=... -rd box=x0,y0,x1,y1 [-rd size=...] -r flow/patch_image.py)
# The revision's Metal1 to Metal5 inside the box is drawn in grey, and what differs from the base on those layers in red.

import pya

size = int(globals().get("size", "800"))
x0, y0, x1, y1 = (float(value) for value in box.split(","))
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]


# Read one layer of a GDS, flattened, inside the box
def layer_region(path, number):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    clip = pya.Box(int(x0 / dbu), int(y0 / dbu), int(x1 / dbu), int(y1 / dbu))
    index = layout.find_layer(number, 0)
    if index is None:
        return pya.Region(), dbu
    iterator = pya.RecursiveShapeIterator(layout, top, index, clip)
    return pya.Region(iterator) & pya.Region(clip), dbu


# Collect the context and the changes into one layout
picture = pya.Layout()
context_layer = picture.layer(1, 0)
change_layer = picture.layer(2, 0)
cell = picture.create_cell("patch")
changed_area = 0.0
for name, number in metals:
    revised_region, dbu = layer_region(revised, number)
    base_region, _ = layer_region(base, number)
    picture.dbu = dbu
    difference = revised_region ^ base_region
    changed_area += difference.area() * dbu * dbu
    cell.shapes(context_layer).insert(revised_region)
    cell.shapes(change_layer).insert(difference)
    print(f"Patch picture: {name} {difference.area() * dbu * dbu:.2f} um2 changed in the box")

# Draw it
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for number, color in ((1, 0xc8c8c8), (2, 0xd02020)):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
height = int(size * (y1 - y0) / (x1 - x0))
view.save_image(png, size, height)
print(f"Patch picture: {png}, {changed_area:.1f} um2 of changed metal in the box")
