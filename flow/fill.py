import sys
import time
import xml.etree.ElementTree

import pya

# inputs by klayout -rd
input_file = globals()["input"]
output = globals()["output"]
top_name = globals()["top"]
layer_file = globals()["layers"]
macro_names = globals()["macros"].split()

started = time.time()


def log(text):
    print(f"fill: {time.time() - started:6.1f} s  {text}", flush=True)


# layer numbers by name from the kit's layer properties
layer_numbers = {}
for entry in xml.etree.ElementTree.parse(layer_file).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source:
        number, datatype = source.split("@")[0].split("/")
        layer_numbers[name] = (int(number), int(datatype))

layout = pya.Layout()
layout.read(input_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"fill: no cell {top_name} in {input_file}")


def um(value):
    return round(value / layout.dbu)


def layer_index(name):
    number, datatype = layer_numbers[name]
    return layout.layer(number, datatype)


die = top.bbox()
die_area = die.area()

# macros, and the outlines of all placed cells
macros = {}
for name in macro_names:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"fill: no macro {name} in {input_file}")
    macros[cell.cell_index()] = cell
macro_instances = []
cell_outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in macros:
        macro_instances.append(instance)
    if instance.cell_index in macros or not instance.cell.name.startswith("VIA"):
        cell_outlines.insert(instance.bbox())
cell_outlines.merge()
log(f"{len(macro_instances)} macros, cells over {100 * cell_outlines.area() / die_area:.1f}% of the die")


def drawn(names):
    region = pya.Region()
    for name in names:
        iterator = top.begin_shapes_rec(layer_index(name))
        iterator.unselect_cells(list(macros))
        # built by the constructor, since an iterator given to Region.insert leaves overlaps that merge
        # keeps, and the area comes out too large
        region += pya.Region(iterator)
    region.merge()
    return region


def macro_outlines(names):
    region = pya.Region()
    for instance in macro_instances:
        if any(not instance.cell.bbox(layer_index(name)).empty() for name in names):
            region.insert(instance.bbox())
    return region


def fill(region, layer, patterns, tile_space):
    tiles = pya.Region()
    for width, height, space in patterns:
        holder = layout.create_cell("fill_holder")
        tile = layout.create_cell("fill_tile")
        tile_index = tile.cell_index()
        box = pya.Box(0, 0, um(width), um(height))
        tile.shapes(layer).insert(box)
        remaining = pya.Region()
        holder.fill_region(region, tile_index, box, pya.Vector(um(width + space), 0),
                           pya.Vector(0, um(height + space)), None, remaining,
                           pya.Vector(um(space), um(space)), None)
        holder.flatten(True)
        tiles.insert(holder.shapes(layer))
        layout.delete_cell(holder.cell_index())
        if layout.is_valid_cell_index(tile_index):
            layout.delete_cell(tile_index)
        region = remaining

    # Tiles of a later pattern, or of two neighbouring polygons of the free area, can come closer than
    # the kit's fill spacing, so both tiles of every such pair are dropped.
    close = tiles.space_check(um(tile_space)).polygons()
    if not close.is_empty():
        before = tiles.count()
        tiles = tiles.not_interacting(close)
        log(f"{before - tiles.count()} tiles dropped for spacing under {tile_space} um")
    if not tiles.space_check(um(tile_space)).is_empty():
        sys.exit(f"fill: tiles closer than {tile_space} um remain")
    off_grid = tiles.grid_check(um(0.005), um(0.005))
    if not off_grid.is_empty():
        sys.exit(f"fill: {off_grid.count()} tile corners off the 5 nm grid")
    return tiles


# kit's fill rules
# Tiles are 1 to 5 um wide (AFil.a1, AFil.a, MFil.a1, MFil.a2) and 5 to 10 um on TopMetal1 (TM1Fil.a,
# TM1Fil.a1). Tiles keep 0.42 um apart (AFil.b, MFil.b) and 3 um on TopMetal1 (TM1Fil.b).
# Patterns are (width, height, space), tried in turn, each in what the previous one left.
activ_patterns = [(5.0, 5.0, 0.42), (2.5, 2.5, 0.42), (1.0, 1.0, 0.42)]
metal_patterns = [(3.0, 3.0, 0.6), (1.5, 1.5, 0.6)]
# Metal1 tiles are 2.5 um high to fill the free band between the rails of a filler cell.
metal1_patterns = [(2.5, 2.5, 0.8), (1.2, 1.2, 0.6)]
topmetal1_patterns = [(5.0, 5.0, 4.0)]

# spaces to drawn shapes (MFil.c, TM1Fil.c), to TRANS (MFil.d, TM1Fil.d) and between tiles (MFil.b, TM1Fil.b)
metal_layers = [
    ("Metal1", 0.42, 1.0, 0.42, metal1_patterns),
    ("Metal2", 0.42, 1.0, 0.42, metal_patterns),
    ("Metal3", 0.42, 1.0, 0.42, metal_patterns),
    ("Metal4", 0.42, 1.0, 0.42, metal_patterns),
    ("Metal5", 0.42, 1.0, 0.42, metal_patterns),
    ("TopMetal1", 3.0, 4.9, 3.0, topmetal1_patterns),
]

die_region = pya.Region(die)
trans = drawn(["TRANS.drawing"])
no_metal_fill = drawn(["NoMetFiller.drawing"])

# Activ
# Activ fill keeps 1.1 um from every cell outline and from the die edge, which covers its space to
# Activ (AFil.c1), GatPoly and Cont (AFil.c), NWell and nBuLay (AFil.d) and TRANS (AFil.e), and puts no
# device layer over a cell. Global GatPoly density passes without fill (GFil.g), so none is drawn.
activ_space = 1.1
free = (die_region.sized(-um(activ_space)) - cell_outlines.sized(um(activ_space))
        - drawn(["Activ.nofill"]).sized(um(activ_space)) - trans.sized(um(activ_space)))
tiles = fill(free, layer_index("Activ.filler"), activ_patterns, 0.42)
top.shapes(layer_index("Activ.filler")).insert(tiles)
log(f"Activ: {tiles.count()} tiles over {100 * tiles.area() / die_area:.2f}% of the die")

# metals
# A macro that draws on a layer keeps that layer's fill off its whole outline.
for name, space, trans_space, tile_space, patterns in metal_layers:
    keep_layers = [f"{name}.drawing", f"{name}.pin", f"{name}.nofill"]
    shapes = drawn(keep_layers)
    free = (die_region.sized(-um(space)) - shapes.sized(um(space)) - macro_outlines(keep_layers).sized(um(space))
            - trans.sized(um(trans_space)) - no_metal_fill)
    tiles = fill(free, layer_index(f"{name}.filler"), patterns, tile_space)
    top.shapes(layer_index(f"{name}.filler")).insert(tiles)
    log(f"{name}: {tiles.count()} tiles over {100 * tiles.area() / die_area:.2f}% of the die, "
        f"{100 * shapes.area() / die_area:.2f}% drawn outside the macros")

layout.write(output)
log(f"{top_name} written to {output}")
