# Metal fill

import os
import sys
import time

import pya

# Kit layers
METALS = [("Metal1", 8, "horizontal"), ("Metal2", 10, "vertical"), ("Metal3", 30, "horizontal"),
          ("Metal4", 50, "vertical"), ("Metal5", 67, "horizontal")]
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]
DRAWING = 0
FILL = 22
NO_FILL = 23
SLIT = 24
TRANS = (26, 0)
SRAM = (25, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
PR_BOUNDARY = (189, 0)
EDGE_SEAL_BOUNDARY = (39, 4)

# Fill rules, in nm
# MFil.a1 and MFil.a2 hold a fill shape between 1 and 5 um, MFil.b and MFil.c keep it 0.42 um from other fill and
# from drawn metal, MFil.d 1 um from TRANS.
FILL_SPACE = 420
TRANS_SPACE = 1000

# Tile sizes, across and along the layer's routing direction, largest first
# Each pass fills what the earlier ones left. Bars along the routes fit the channels between them, so they come
# before the bars across.
PASSES = [(4000, 4000), (2000, 5000), (5000, 2000), (1000, 5000), (5000, 1000), (1000, 2500), (2500, 1000),
          (1000, 1000)]

# Density windows of MFil.h and MFil.k, in um and percent
WINDOW = 800
WINDOW_STEP = 400
WINDOW_LIMITS = (25.0, 75.0)
GLOBAL_LIMITS = (35.0, 60.0)
TOP_GLOBAL_LIMITS = (25.0, 70.0)

# Fill only windows under this density, 7 points over MFil.h
TARGET = 32.0

# Tiles of the measuring and keep-out passes, in um
TILE = 100.0
TILE_BORDER = 2.0


def fail(message):
    print(f"Metal fill: {message}")
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if callable(value):
        return default
    return value


def shapes_of(layout, cell, pairs):
    indexes = [layout.find_layer(*pair) for pair in pairs]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, cell, indexes))


def tiling(frame):
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = frame.to_dtype(layout.dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_border(TILE_BORDER, TILE_BORDER)
    return processor


def window_starts(low, high):
    size = WINDOW * 1000
    step = WINDOW_STEP * 1000
    count = max(1 + (high - low - size) // step, 1)
    starts = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(high - size)
    return starts


def percent(area, box):
    return 100.0 * area / box.area()


def summary(name, densities, limits):
    low, high = limits
    worst = min(densities, key=densities.get)
    highest = max(densities.values())
    inside = densities[worst] >= low and highest <= high
    return (f"{name} windows {densities[worst]:.2f} to {highest:.2f}%, worst at {worst.p1.to_dtype(0.001)}, "
            f"{'within' if inside else 'OUTSIDE'} {low:.0f} to {high:.0f}%")


start = time.time()
input_path = argument("input")
output_path = argument("output")
top_name = argument("top")
threads = int(argument("threads", "4"))
if not input_path or not output_path:
    fail("give -rd input=<layout> -rd output=<layout> [-rd top=<cell>] [-rd threads=<count>]")
if not os.path.isfile(input_path):
    fail(f"no file {input_path}")

# Read the layout
layout = pya.Layout()
try:
    layout.read(input_path)
except RuntimeError as error:
    fail(f"cannot read {input_path}: {error}")
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"{input_path} has a database unit of {layout.dbu} um, not 1 nm")
if top_name:
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {input_path}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{input_path} has {len(tops)} top cells, name one with -rd top=<cell>")
    top = tops[0]
print(f"Metal fill: read {input_path}, top {top.name}, {time.time() - start:.0f} s")

# Take the chip area and the windows the kit's density deck uses
chip = shapes_of(layout, top, [PR_BOUNDARY])
if chip.is_empty():
    chip = shapes_of(layout, top, [EDGE_SEAL_BOUNDARY])
chip_box = chip.bbox() if not chip.is_empty() else top.bbox()
windows = [pya.Box(x, y, x + WINDOW * 1000, y + WINDOW * 1000) & chip_box
           for x in window_starts(chip_box.left, chip_box.right)
           for y in window_starts(chip_box.bottom, chip_box.top)]
print(f"Metal fill: chip {chip_box.to_dtype(layout.dbu)}, {len(windows)} windows of {WINDOW} um")

# Bound the fill by the seal ring's inner edge, else by the chip
seal_ring = shapes_of(layout, top, [EDGE_SEAL]).merged()
inside = seal_ring.holes() if not seal_ring.is_empty() else pya.Region(chip_box)

# Find the macros by the kit's SRAM layer
# Fill stays off a macro's outline on the layers its layout draws, since the macro was characterised without it.
sram_index = layout.find_layer(*SRAM)
macros = {}
for instance in top.each_inst():
    cell = instance.cell
    if sram_index is not None and not cell.bbox(sram_index).empty():
        macros.setdefault(instance.cell_index, pya.Region()).insert(instance.bbox())
print(f"Metal fill: {sum(region.count() for region in macros.values())} macros of {len(macros)} kinds")

# Collect the keep-outs common to all layers
common_keep_out = shapes_of(layout, top, [TRANS]).sized(TRANS_SPACE) + shapes_of(layout, top, [NO_METAL_FILL])
common_keep_out.merge()

store = pya.DeepShapeStore()
store.threads = threads
results = []
for name, number, direction in METALS:
    layer_start = time.time()
    drawing = layout.find_layer(number, DRAWING)
    if drawing is None:
        print(f"Metal fill: {name} has no shapes, skipped")
        continue
    density_pairs = [(number, DRAWING), (number, FILL)]
    other_pairs = [(number, index) for index in range(256) if index not in (DRAWING, FILL, NO_FILL, SLIT)]
    density_layers = [layout.find_layer(*pair) for pair in density_pairs]
    density_layers = [index for index in density_layers if index is not None]
    other_layers = [index for index in (layout.find_layer(*pair) for pair in other_pairs) if index is not None]

    # Split the macros that draw this layer from the rest
    drawn_macros = [index for index in macros if not layout.cell(index).bbox(drawing).empty()]
    macro_outlines = pya.Region()
    for index in drawn_macros:
        macro_outlines += macros[index]
    slits = shapes_of(layout, top, [(number, SLIT)])

    # Measure each kind of macro once in its own frame
    # Wires of the top cell over a macro's outline are left out, which errs low by the pins they land on.
    macro_density = dict.fromkeys(windows, 0)
    macro_area = 0
    for index in drawn_macros:
        cell = layout.cell(index)
        own = pya.Region(pya.RecursiveShapeIterator(layout, cell, density_layers), store).merged()
        for instance in top.each_inst():
            if instance.cell_index != index:
                continue
            for trans in instance.cell_inst.each_cplx_trans():
                macro_area += own.area()
                for window in windows:
                    if window.overlaps(instance.bbox()):
                        macro_density[window] += own.area(window.transformed(trans.inverted()))

    # Measure the rest in tiles
    density_processor = tiling(chip_box)
    metal = pya.RecursiveShapeIterator(layout, top, density_layers)
    metal.unselect_cells(drawn_macros)
    density_processor.input("metal", metal)
    density_processor.input("macros", macro_outlines)
    density_processor.input("slits", slits)
    rest = pya.Region()
    density_processor.output("rest", rest)
    density_processor.queue("_output(rest, (metal & _tile).merged - slits - macros);")
    density_processor.execute(f"{name} density")
    rest.merged_semantics = False
    densities = {window: percent(rest.area(window) + macro_density[window], window) for window in windows}
    before = dict(densities)
    print(f"Metal fill: {summary(name, densities, WINDOW_LIMITS)}, {time.time() - layer_start:.0f} s")

    # Find the free room in the windows under the target
    short = [window for window in windows if densities[window] < TARGET]
    added = 0
    if short:
        short_area = pya.Region()
        for window in short:
            short_area.insert(window)
        short_area = short_area.merged() & inside
        keep_out_processor = tiling(short_area.bbox())
        metal = pya.RecursiveShapeIterator(layout, top, density_layers + other_layers)
        metal.unselect_cells(drawn_macros)
        keep_out_processor.input("metal", metal)
        keep_out_processor.input("macros", macro_outlines)
        keep_out_processor.input("blocked", common_keep_out + slits + shapes_of(layout, top, [(number, NO_FILL)]))
        keep_out_processor.input("room", short_area)
        free = pya.Region()
        keep_out_processor.output("free", free)
        keep_out_processor.var("space", FILL_SPACE)
        keep_out_processor.var("half_space", FILL_SPACE // 2)
        keep_out_processor.queue("""
            var keep_out = metal.sized(space) + macros.sized(space) + blocked;
            _output(free, ((room & _tile.sized(-half_space)) - keep_out).merged, false);
        """)
        keep_out_processor.execute(f"{name} keep-out")
        free.merged_semantics = False
        print(f"Metal fill: {name} has {free.area() * 1e-12:.3f} mm2 free in {len(short)} windows, "
              f"{time.time() - layer_start:.0f} s")

    # Place tiles pass by pass in the windows still under the target
    layer_tiles = pya.Region()
    for across, along in PASSES:
        if not short or free.is_empty():
            break
        width, height = (along, across) if direction == "horizontal" else (across, along)
        tile = layout.create_cell(f"{top.name}_{name.lower()}_tile_{width}x{height}")
        tile.shapes(layout.layer(number, FILL)).insert(pya.Box(0, 0, width, height))
        placed = layout.create_cell(f"{top.name}_{name.lower()}_fill_{width}x{height}")
        remaining = pya.Region()
        unfilled = pya.Region()
        placed.fill_region(free, tile.cell_index(), pya.Box(0, 0, width, height), pya.Vector(width + FILL_SPACE, 0),
                           pya.Vector(0, height + FILL_SPACE), None, remaining, pya.Vector(FILL_SPACE, FILL_SPACE),
                           unfilled)
        tiles = pya.Region()
        tiles.insert(placed.begin_shapes_rec(layout.layer(number, FILL)))
        tiles.merged_semantics = False
        placed.clear_insts()
        layout.delete_cell(tile.cell_index())

        # Drop tiles that come closer than MFil.b to another tile
        # The fill puts each part of a free polygon on a grid of its own, so tiles of neighbouring parts can touch or
        # come closer than 0.42 um. One tile of each such pair goes.
        count = tiles.count()
        for _ in range(3):
            joined = tiles.merged()
            crowded = joined.space_check(FILL_SPACE).first_edges()
            if not layer_tiles.is_empty():
                crowded += tiles.separation_check(layer_tiles, FILL_SPACE).first_edges()
            overlaps = joined.non_rectangles() + joined.with_bbox_max(max(width, height) + 1, None)
            if crowded.is_empty() and overlaps.is_empty():
                break
            tiles = tiles.not_interacting(crowded).not_interacting(overlaps)
            tiles.merged_semantics = False
        else:
            fail(f"{name} tiles still too close after three rounds")
        placed.shapes(layout.layer(number, FILL)).insert(tiles)
        top.insert(pya.CellInstArray(placed.cell_index(), pya.Trans()))
        layer_tiles += tiles
        layer_tiles.merged_semantics = False
        for window in windows:
            densities[window] += percent(tiles.area(window), window)
        added += tiles.area()
        print(f"Metal fill: {name} {width / 1000:g} x {height / 1000:g} um tiles in {len(short)} windows, "
              f"{tiles.count()} placed, {count - tiles.count()} dropped, {time.time() - layer_start:.0f} s")

        # Carry what is left into the next pass, only in windows still short
        # The tiles of this pass come out of the room with their spacing, so later tiles keep clear of them.
        free = remaining + unfilled
        still_short = [window for window in short if densities[window] < TARGET]
        if len(still_short) < len(short) and still_short:
            short_area = pya.Region()
            for window in still_short:
                short_area.insert(window)
            free = free & short_area
        short = still_short
        free.merged_semantics = False

    print(f"Metal fill: {name} added {added * 1e-12:.3f} mm2, {summary(name, densities, WINDOW_LIMITS)}")
    chip_share = 100.0 * (rest.area(chip_box) + macro_area + added) / chip_box.area()
    results.append((name, min(before.values()), min(densities.values()), max(densities.values()), chip_share))

# Check the global densities of the top metals, which are not filled here
for name, number in TOP_METALS:
    share = 100.0 * shapes_of(layout, top, [(number, DRAWING), (number, FILL)]).merged().area() / chip_box.area()
    low, high = TOP_GLOBAL_LIMITS
    print(f"Metal fill: {name} covers {share:.1f}% of the chip, "
          f"{'within' if low <= share <= high else 'OUTSIDE'} the kit's {low:.0f} to {high:.0f}%")

# Report the windows and the chip per layer
low, high = GLOBAL_LIMITS
print("Metal fill: layer     worst before  worst after  highest after  chip after")
for name, low_before, low_after, high_after, share in results:
    verdict = "within" if low <= share <= high else "OUTSIDE"
    print(f"Metal fill: {name:<9} {low_before:>11.2f}% {low_after:>11.2f}% {high_after:>13.2f}% {share:>10.2f}%, "
          f"chip {verdict} {low:.0f} to {high:.0f}%")

# Write the result without timestamps, so that an equal layout gives an equal file
options = pya.SaveLayoutOptions()
options.set_format_from_filename(output_path)
options.gds2_write_timestamps = False
try:
    layout.write(output_path, options)
except RuntimeError as error:
    fail(f"cannot write {output_path}: {error}")
print(f"Metal fill: wrote {output_path}, {time.time() - start:.0f} s")
