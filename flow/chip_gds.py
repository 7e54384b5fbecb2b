import os
import re
import sys

import pya

# Set on the command line by -rd: def_file, gds_file, top, kit, platform,
# core_lef, core_gds, core_top, seal_ring.
tech_dir = os.path.join(kit, "..", "libs.tech", "klayout", "tech")
cells_dir = os.path.join(kit, "sg13g2_stdcell")
errors = 0


def fail(message):
    global errors
    print("chip gds: " + message)
    errors += 1


# LEF AND DEF READER
# Every LEF is given with its full path, since the kit's technology lists
# its LEFs relative to the DEF's folder and the vias would be lost with no
# more than a warning.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(cells_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(cells_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    core_lef,
]
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
die = top_cell.bbox()


def um(value):
    return int(round(value / layout.dbu))


# CELL LAYOUTS
# The LEF views are emptied and marked as ghost cells, so that each GDS
# read below fills them and skips every cell that already has a layout.
# The top's via cells are renamed first, because the partition's GDS holds
# via cells of the same names with other shapes. The partition's GDS is
# read last, after the fill, so that the fill's searches skip its content.
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = top + "_" + cell.name
    elif not cell.name.endswith("_DEF_FILL"):
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in [
    os.path.join(cells_dir, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]:
    layout.read(gds, merge)

core_cell = layout.cell(core_top)
with open(core_lef) as lef:
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M)
if not match:
    fail("no SIZE in " + core_lef)
    sys.exit(1)
core_size = pya.Box(0, 0, round(float(match.group(1)) / layout.dbu), round(float(match.group(2)) / layout.dbu))
core_instances = [inst for inst in top_cell.each_inst() if inst.cell_index == core_cell.cell_index()]
if len(core_instances) != 1:
    fail("%d instances of %s in the top" % (len(core_instances), core_top))
    sys.exit(1)
core_outline = pya.Region(core_size.transformed(core_instances[0].trans))

# SEAL RING
# The kit's seal ring is copied flat into the top cell, where the decks
# accept shapes that the database does not hold.
seal = pya.Layout()
seal.read(seal_ring)
seal_top = seal.top_cell()
if seal_top.bbox() != die:
    fail("seal ring %s does not match the die %s" % (seal_top.bbox(), die))
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top_cell.shapes(layout.layer(info.layer, info.datatype)).insert(pya.Region(seal_top.begin_shapes_rec(index)))

# SHAPES AROUND THE FILL
# Fill stays out of every cell outline, with the largest distance that the
# fill rules ask for, so only the shapes of the top itself and of its via
# and fill cells are searched: wires, rings, straps and the seal ring. The
# pads alone hold millions of contacts.
def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top_cell.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(top + "*")
    return pya.Region(shapes)


outlines = pya.Region()
for inst in top_cell.each_inst():
    if inst.cell_index != core_cell.cell_index() and not inst.cell.name.startswith(top + "_"):
        outlines.insert(inst.bbox())
outlines.merge()

seal_index = layout.find_layer(39, 0)
seal_inside = pya.Region(top_cell.begin_shapes_rec(seal_index)).merged().holes()
if seal_inside.is_empty():
    fail("no seal ring opening to fill")

# Fill keeps 3 um from the seal ring's opening and from the partition's
# outline, whose GDS is not searched.
fill_area = seal_inside.sized(-um(3.0)) - core_outline.sized(um(3.0)) - outlines
fill_area.merge()


# Shapes on a grid that lie wholly inside the region. Grid points over the
# partition are skipped before the test.
def grid_fill(region, width, height, pitch_x, pitch_y, offset_x=0, offset_y=0):
    boxes = pya.Region()
    box = region.bbox()
    skip = core_outline.bbox()
    x0 = box.left - (box.left % pitch_x) + offset_x
    y0 = box.bottom - (box.bottom % pitch_y) + offset_y
    for y in range(y0, box.top, pitch_y):
        inside_rows = skip.bottom < y and y + height < skip.top
        for x in range(x0, box.right, pitch_x):
            if inside_rows and skip.left < x and x + width < skip.right:
                continue
            boxes.insert(pya.Box(x, y, x + width, y + height))
    return boxes.inside(region)


fill_count = {}


def add_fill(name, layer, boxes):
    top_cell.shapes(layout.layer(layer, 22)).insert(boxes)
    fill_count[name] = boxes.count()


# ACTIV AND GATPOLY FILL
# Distances from the kit's filler rules (AFil.c, c1, d, e and GFil.d, e).
# Each GatPoly strip crosses one Activ square, centred, 4.0 um long: its end
# caps of 0.2 um meet GFil.j (0.18 um) and the 0.8 um between strips meets
# GFil.c. Strips on a grid of their own ended over squares (C5: 7,157 GFil.j
# markers).
activ = flat(1, 0)
gatpoly = flat(5, 0)
contact = flat(6, 0)
nwell = flat(31, 0)
trans = flat(26, 0)
activ_keepout = (activ.sized(um(0.42)) + (gatpoly + contact).sized(um(1.1)) + nwell.sized(um(1.0))
                 + trans.sized(um(1.0)) + flat(1, 23) + outlines.sized(um(1.5)))
gatpoly_keepout = ((activ + gatpoly + contact + flat(14, 0) + flat(7, 21) + flat(28, 0)).sized(um(1.1))
                   + nwell.sized(um(1.1)) + trans.sized(um(1.1)) + flat(5, 23) + outlines.sized(um(1.5)))
activ_fill = grid_fill(fill_area - activ_keepout, um(3.6), um(3.6), um(4.8), um(4.8))
gatpoly_strips = pya.Region()
for square in activ_fill.each():
    box = square.bbox()
    gatpoly_strips.insert(pya.Box(box.left - um(0.2), box.bottom + um(1.1), box.right + um(0.2), box.bottom + um(2.5)))
add_fill("Activ", 1, activ_fill)
add_fill("GatPoly", 5, gatpoly_strips.inside(fill_area - gatpoly_keepout))

# METAL FILL
# Shapes of 5 x 2 um along the preferred direction, 1.2 um apart and 1.2 um
# from other metal, as in the database's fill. TopMetal1 and TopMetal2 take
# 5 x 10 um shapes 3.05 um from other metal, as in the kit's own fill script.
metals = [
    ("Metal1", 8, "horizontal"), ("Metal2", 10, "vertical"), ("Metal3", 30, "horizontal"),
    ("Metal4", 50, "vertical"), ("Metal5", 67, "horizontal"),
]
for name, layer, direction in metals:
    existing = flat(layer, 0) + flat(layer, 2) + flat(layer, 22)
    keepout = (existing + outlines).sized(um(1.2)) + flat(layer, 23) + flat(160, 0)
    if direction == "horizontal":
        boxes = grid_fill(fill_area - keepout, um(5.0), um(2.0), um(6.2), um(3.2))
    else:
        boxes = grid_fill(fill_area - keepout, um(2.0), um(5.0), um(3.2), um(6.2))
    add_fill(name, layer, boxes)

for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    existing = flat(layer, 0) + flat(layer, 2) + flat(layer, 22)
    keepout = (existing + outlines).sized(um(3.05)) + trans.sized(um(4.9)) + flat(layer, 23) + flat(160, 0)
    add_fill(name, layer, grid_fill(fill_area - keepout, um(5.0), um(10.0), um(8.05), um(13.05)))

print("chip gds: fill outside the partition, " + ", ".join("%s %d" % item for item in fill_count.items()))

# PARTITION
layout.read(core_gds, merge)
if core_cell.bbox() != core_size:
    fail("%s GDS spans %s, its LEF %s" % (core_top, core_cell.bbox(), core_size))

# WRITE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# The SRAM layouts hold some empty bit-cell placeholders of their own.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        fail("cell %s has no layout" % cell.name)
    if cell.name != top and cell.parent_cells() == 0:
        fail("cell %s is not placed" % cell.name)

result.write(gds_file)
print("chip gds: %s written, %d cells, %d errors" % (gds_file, result.cells(), errors))
sys.exit(1 if errors else 0)
