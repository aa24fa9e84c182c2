# ============================================================================
# fill_gds.py
# Density fill of the sealed chip, in its top cell
# ============================================================================
#
# Run by KLayout in batch mode with -rd input= and -rd output=.

import time

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


# Kit cells are left out of the drawn shapes: their outlines keep the fill
# away instead, which spares flattening some millions of cell shapes.
def routed_region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells("*")
    shapes.select_cells("VIA*")
    shapes.select_cells(top.name)
    region = pya.Region(shapes)
    region.merge()
    return region


# ----------------------------------------------------------------------------
# Fill area inside the seal ring
# ----------------------------------------------------------------------------
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inner = pya.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inner.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inner.is_empty():
    raise RuntimeError("fill: no seal ring (EdgeSeal) with an inner edge in the top cell")
inner = inner.sized(-um(2.0))

# Every cell outline keeps device fill and Metal1 fill out. The kit's
# macros, pads and bond pads keep all metal fill out, while standard cells
# take fill above Metal1. The pad ring's fillers and corners carry no
# Metal2, so they take Metal2 fill and keep out the other metals. The SRAMs
# hold no Metal5, and their grid's stripes alone left Metal5 short of its
# 25% in ten 800 um windows (run S5), so they take Metal5 fill.
cell_outlines = pya.Region()
hard_outlines = pya.Region()
sram_outlines = pya.Region()
ring_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.startswith("VIA"):
        continue
    cell_outlines.insert(instance.bbox())
    if name.startswith(("sg13g2_Filler", "sg13g2_Corner")):
        ring_outlines.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13_"):
        sram_outlines.insert(instance.bbox())
    elif not name.startswith("sg13g2_") or name.startswith("sg13g2_IO"):
        hard_outlines.insert(instance.bbox())
cell_outlines.merge()
hard_outlines.merge()
sram_outlines.merge()
ring_outlines.merge()

# ----------------------------------------------------------------------------
# Device fill zones
# ----------------------------------------------------------------------------
# Activ and GatPoly fill share the space outside the cells, in upright
# stripes whose widths are whole numbers of their fill pitches, so that no
# stripe loses a column. The gap between stripes keeps the two fills 1.1 um
# apart. The stripe widths follow what each layer lacks of its density.
device_area = inner - cell_outlines.sized(um(1.1))
stripe_columns = {"Activ": 4, "GatPoly": 5}

# ----------------------------------------------------------------------------
# Fill patterns: layer, GDS layer, size, pitch, spacing to drawn shapes
# ----------------------------------------------------------------------------
# Metal2 fill stands closer than the others: at a 4 um pitch the 800 um
# window at (1200, 800) of release 2.0 held 24.75% of Metal2, under the 25%
# of rule M2Fil.h (run S9).
patterns = [
    ("Activ",     1,   4.0, 5.0,  1.1),
    ("GatPoly",   5,   5.0, 5.8,  1.1),
    ("Metal1",    8,   3.0, 4.0,  0.42),
    ("Metal2",    10,  3.0, 3.6,  0.42),
    ("Metal3",    30,  3.0, 4.0,  0.42),
    ("Metal4",    50,  3.0, 4.0,  0.42),
    ("Metal5",    67,  3.0, 4.0,  0.42),
    ("TopMetal1", 126, 6.0, 10.0, 3.0),
    ("TopMetal2", 134, 6.0, 10.0, 3.0),
]

pitches = {name: pitch for name, number, size, pitch, spacing in patterns}
stripe_gap = um(0.2)
stripes = {name: [] for name in stripe_columns}
x = die.left
while x < die.right:
    for name in stripe_columns:
        width = um(stripe_columns[name] * pitches[name])
        stripes[name].append(pya.Box(x, die.bottom, x + width, die.top))
        x += width + stripe_gap

for name, number, size, pitch, spacing in patterns:
    start = time.time()
    fill_cell = layout.create_cell(f"fill_{name.lower()}")
    margin = (pitch - size) / 2.0
    fill_cell.shapes(layout.layer(number, 22)).insert(
        pya.Box(um(margin), um(margin), um(margin + size), um(margin + size)))
    footprint = pya.Box(0, 0, um(pitch), um(pitch))

    if name in stripes:
        for stripe in stripes[name]:
            top.fill_region(device_area & pya.Region(stripe), fill_cell.cell_index(), footprint,
                            pya.Point(stripe.left, die.bottom))
    else:
        if name == "Metal1":
            outlines = cell_outlines
        elif name == "Metal2":
            outlines = hard_outlines + sram_outlines
        elif name == "Metal5":
            outlines = hard_outlines + ring_outlines
        else:
            outlines = hard_outlines + sram_outlines + ring_outlines
        area = inner - outlines.sized(um(spacing)) - routed_region(number, 0).sized(um(spacing))
        top.fill_region(area, fill_cell.cell_index(), footprint, die.p1)

    count = 0
    for instance in top.each_inst():
        if instance.cell_index == fill_cell.cell_index():
            count += max(instance.na, 1) * max(instance.nb, 1)
    share = 100.0 * count * um(size) * um(size) / die.area()
    print(f"fill: {name:9s} {count:8d} shapes, {share:5.2f}% of the die ({time.time() - start:.0f} s)", flush=True)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"fill: {output} written")
