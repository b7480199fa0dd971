# GatPoly fill in tiles around the placed cells, inside the seal ring
# Run as: klayout -zz -r flow/gatpoly_fill.py -rd input=IN.gds -rd output=OUT.gds
import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
micron = 1.0 / layout.dbu

edge_seal = layout.layer(39, 0)
gate_poly_filler = layout.layer(5, 22)


def box(left, bottom, right, top_edge):
    return db.Box(round(left * micron), round(bottom * micron), round(right * micron), round(top_edge * micron))


# Keep-out
# Cell outlines stand in for their devices, so no cell is flattened. Vias and metal fill have no devices and are
# left out, and so is the seal ring, whose inner edge bounds the fill instead. The margin covers the fill rules'
# 1.1 um to Activ, GatPoly, contacts and well edges.
keep_out = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_FILL_CELL") or "sealring" in name:
        continue
    keep_out.insert(instance.bbox())
keep_out.merge()
keep_out.size(round(1.1 * micron))

# Area inside the seal ring, 2 um clear of it
seal = db.Region(top.begin_shapes_rec(edge_seal))
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("no seal ring found: fill is placed only inside one")
inside.size(round(-2.0 * micron))
area = inside - keep_out

# Tile
# The fill cells in the rows are mostly Activ and bring little GatPoly, whose global minimum is 15%, so the
# tiles outside the rows are GatPoly alone: 5.0 x 3.4 um, the largest allowed, 0.8 um apart.
tile = layout.create_cell("GATPOLY_FILL_CELL")
tile.shapes(gate_poly_filler).insert(box(0.4, 0.4, 5.4, 3.8))
footprint = box(0.0, 0.0, 5.8, 4.2)

top.fill_region(area, tile.cell_index(), footprint, db.Point(0, 0))

square = micron * micron
gate_poly_area = db.Region(top.begin_shapes_rec(gate_poly_filler)).area() / square
print("GatPoly fill: %.0f um2 free, %.0f um2 of GatPoly added, die %.0f um2" % (
    area.area() / square, gate_poly_area, top.bbox().area() / square))

layout.write(output)
