# ------------------------------------------------------------------
# stream_gds.py  Routed DEF to GDS with the kit's layouts
# ------------------------------------------------------------------
# Run by KLayout: klayout -zz -r flow/stream_gds.py -rd def_file=... -rd out=... -rd tech=... -rd layer_map=...
#   -rd lefs="..." -rd cells="..." -rd top=NAME

import os
import sys

import pya

# Arguments from -rd
def_file = os.path.abspath(def_file)  # noqa: F821
out_file = os.path.abspath(out)  # noqa: F821
tech_file = os.path.abspath(tech)  # noqa: F821
map_file = os.path.abspath(layer_map)  # noqa: F821
lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
cell_files = [os.path.abspath(path) for path in cells.split()]  # noqa: F821
top_name = top  # noqa: F821


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Layers and datatypes from the kit's stream map: drawing and pin purpose of each metal
def read_map(path):
    drawing = {}
    pin = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, purposes, number, datatype = fields
            purposes = purposes.split(",")
            if "NET" in purposes:
                drawing[name] = (int(number), int(datatype))
            elif purposes == ["PIN", "LEFPIN"]:
                pin[name] = (int(number), int(datatype))
    return {name: (pin[name], drawing[name]) for name in pin if name in drawing}


# DEF with the LEF views; LEF paths are given absolute, so the DEF's folder does not matter
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    fail(f"no cell {top_name} in {def_file}")

# Cell views from LEF are replaced by the kit's layouts; generated via cells stay
used = {layout.cell(index).name for index in top_cell.each_child_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
# Each file is read on its own and its used cells are copied with their own trees, because the kit's SRAM
# layouts share subcell names with different contents, which one merged read would join
for path in cell_files:
    if not os.path.isfile(path):
        fail(f"missing cell layout {path}")
    library = pya.Layout()
    library.read(path)
    for name in used:
        source = library.cell(name)
        if source is not None and not name.startswith("VIA"):
            if not layout.cell(name).is_empty():
                fail(f"cell {name} is in more than one cell layout")
            layout.cell(name).copy_tree(source)

# Every placed cell must now have a layout
empty = sorted(name for name in used if not name.startswith("VIA") and layout.cell(name).is_empty())
if empty:
    fail(f"cells without a layout: {' '.join(empty)}")

# Pin shapes of the block's own ports are copied to the drawing datatype, so the deck sees them as metal
copied = 0
for name, (pin_purpose, drawing_purpose) in read_map(map_file).items():
    source = layout.find_layer(*pin_purpose)
    if source is None:
        continue
    target = layout.layer(*drawing_purpose)
    for shape in top_cell.shapes(source).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top_cell.shapes(target).insert(shape)
            copied += 1
print(f"stream_gds: {len(used)} cell masters, {copied} pin shapes copied to drawing")

# ------------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------------

# Fill goes on each metal's filler datatype and never on a device layer, because every row is taken by cells. The
# SRAMs draw Metal1 to Metal4 at over 35% themselves and get no fill on those layers. Past the squares, strips along
# the routing direction take the channels between wires.
# layer: tiles by pass (um), space between tiles, space to drawn metal and to the die edge, kept off the SRAMs
FILL_RULES = {
    "Metal1":    ([(4.0, 2.0), (1.2, 2.0), (1.2, 1.2)], 0.50, 0.50, True),
    "Metal2":    ([(2.4, 2.4), (1.0, 4.8), (1.2, 1.2)], 0.50, 0.50, True),
    "Metal3":    ([(2.4, 2.4), (4.8, 1.0), (1.2, 1.2)], 0.50, 0.50, True),
    "Metal4":    ([(2.4, 2.4), (1.0, 4.8), (1.2, 1.2)], 0.50, 0.50, True),
    "Metal5":    ([(2.4, 2.4), (4.8, 1.0), (1.2, 1.2)], 0.50, 0.50, False),
    "TopMetal1": ([(5.0, 10.0)],                        3.10, 3.10, False),
    "TopMetal2": ([(10.0, 5.0)],                        3.10, 3.10, False),
}


# Layer and datatype of each line of the stream map, by name and purpose list
def read_purposes(path):
    purposes = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#"):
                purposes[(fields[0], fields[1])] = (int(fields[2]), int(fields[3]))
    return purposes


# Block macros in the LEF files: the SRAMs
def block_macros(paths):
    names = set()
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and fields[:2] == ["CLASS", "BLOCK"]:
                    names.add(macro)
    return names


def um(value):
    return int(round(value / layout.dbu))


def region_of(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    return pya.Region() if index is None else pya.Region(top_cell.begin_shapes_rec(index))


# One pass of tiles where they fit whole; returns what is left, one space off the tiles
def place_tiles(holder, region, layer_datatype, width, height, space):
    tile = layout.create_cell(f"fill_{layer_datatype[0]}_{width}x{height}")
    footprint = pya.Box(0, 0, um(width), um(height))
    tile.shapes(layout.layer(*layer_datatype)).insert(footprint)
    row = pya.Vector(um(width + space), 0)
    column = pya.Vector(0, um(height + space))
    margin = pya.Vector(um(space), um(space))
    parts = pya.Region()
    untouched = pya.Region()
    holder.fill_region(region, tile.cell_index(), footprint, row, column, None, parts, margin, untouched)
    return parts + untouched


purposes = read_purposes(map_file)
metals = read_map(map_file)
die = region_of(purposes[("DIEAREA", "ALL")]).bbox()
if die.empty():
    fail(f"no die area in {def_file}")

sram_names = block_macros(lef_files)
sram_boxes = pya.Region()
for instance in top_cell.each_inst():
    if instance.cell.name in sram_names:
        sram_boxes.insert(instance.bbox())
if sram_boxes.is_empty():
    fail(f"no SRAM instance in {top_name}")
print(f"stream_gds: {sram_boxes.count()} SRAMs kept clear of fill on the layers they draw")

# Each polygon gets its own tile origin, so tiles of neighbouring polygons can come closer than the space: any tile
# that does, or that touches another, is dropped. The rest go into the top cell as plain shapes, so the GDS has no
# cell that the database lacks.
for name, (tiles, space, clearance, off_srams) in FILL_RULES.items():
    fill_layer = purposes[(name, "FILL")]
    pin_layer, drawing_layer = metals[name]
    drawn = (region_of(drawing_layer) + region_of(pin_layer)).merged()
    blocked = drawn.sized(um(clearance))
    if off_srams:
        blocked += sram_boxes
    free = pya.Region(die.enlarged(-um(clearance), -um(clearance))) - blocked
    holder = layout.create_cell(f"fill_{name}")
    for width, height in tiles:
        free = place_tiles(holder, free, fill_layer, width, height, space)

    placed = pya.Region(holder.begin_shapes_rec(layout.layer(*fill_layer)))
    placed.merged_semantics = False
    merged = placed.merged()
    crowded = merged.space_check(um(space)).edges() + merged.interacting(placed, 2).edges()
    kept = placed.not_interacting(crowded)
    top_cell.shapes(layout.layer(*fill_layer)).insert(kept)
    print(f"stream_gds: {name:<9} {100.0 * drawn.area() / die.area():5.1f}% drawn, "
          f"{100.0 * (drawn.area() + kept.area()) / die.area():5.1f}% with fill, "
          f"{placed.count() - kept.count()} of {placed.count()} tiles dropped for space")
    holder.prune_cell()

# Only the design's tree goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"stream_gds: wrote {out_file}")
