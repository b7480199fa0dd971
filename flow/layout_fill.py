# Activ and GatPoly fill in tiles around the placed cells, and metal fill where the kit's fill leaves a layer thin
# Run as: klayout -zz -r flow/layout_fill.py -rd input=IN.gds -rd output=OUT.gds
import multiprocessing
import os
import time

import klayout.db as db

start = time.time()
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
micron = 1.0 / layout.dbu
square = micron * micron


def box(left, bottom, right, top_edge):
    return db.Box(round(left * micron), round(bottom * micron), round(right * micron), round(top_edge * micron))


def grow(region, distance):
    return region.sized(round(distance * micron))


def layer_shapes(layers, window):
    indexes = [layout.find_layer(*layer) for layer in layers]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, indexes, window, False))


edge_seal = layout.layer(39, 0)
activ_filler = layout.layer(1, 22)
gate_poly_filler = layout.layer(5, 22)

# Instances that stand for devices
# Vias, fill and the seal ring are left out. The seal ring's inner edge bounds the fill instead.
blocks = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_FILL_CELL") or "sealring" in name:
        continue
    blocks.append(instance)

# Area inside the seal ring
seal = db.Region(top.begin_shapes_rec(edge_seal))
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("no seal ring found: fill is placed only inside one")

# Activ and GatPoly keep-out
# Cell outlines stand in for their devices, so no cell is flattened. The margin covers the fill rules' 1.1 um to
# Activ, GatPoly, contacts and well edges. Activ:filler stays 5 um inside the seal ring, clear of its 4.9 um
# rule for Activ.
keep_out = db.Region()
for instance in blocks:
    keep_out.insert(instance.bbox())
keep_out.merge()
area = grow(inside, -5.0) - grow(keep_out, 1.1)

# Activ and GatPoly tile
# Activ:filler 4.6 x 3.0 um under two GatPoly:filler stripes 1.7 um wide, which cross it with 0.2 um end caps.
# Neighboring tiles keep 1.2 um between Activ and 0.8 um between GatPoly.
tile = layout.create_cell("ACTIV_GATPOLY_FILL_CELL")
tile.shapes(activ_filler).insert(box(0.6, 0.6, 5.2, 3.6))
tile.shapes(gate_poly_filler).insert(box(0.8, 0.4, 2.5, 3.8))
tile.shapes(gate_poly_filler).insert(box(3.3, 0.4, 5.0, 3.8))
footprint = box(0.0, 0.0, 5.8, 4.2)
top.fill_region_multi(area, tile.cell_index(), footprint, db.Vector(footprint.width(), 0),
                      db.Vector(0, footprint.height()), db.Vector(0, 0), db.Region(), db.Box())

activ_area = db.Region(top.begin_shapes_rec(activ_filler)).area() / square
gate_poly_area = db.Region(top.begin_shapes_rec(gate_poly_filler)).area() / square
print("Activ and GatPoly fill: %.0f um2 free, %.0f um2 Activ and %.0f um2 GatPoly added, die %.0f um2, %.0f s" % (
    area.area() / square, activ_area, gate_poly_area, top.bbox().area() / square, time.time() - start))

# Metal fill
# The kit's metal fill keeps 1.5 to 2 um between its squares, so it finds almost no room between the routes over
# the rows. Where a 100 um square stays below 30%, strips along the routing direction are added until it reaches
# that, widest first: 1.36 um fits a gap of five 0.48 um tracks, and each further track adds 0.48 um. The 30%
# keeps the 800 um windows clear of the 25% rule. Shapes keep 0.42 um to drawn metal and to other fill, 1 um to
# TRANS, and stay out of pads and macros that use the layer.
metal_start = time.time()
target = 0.30
step = round(100.0 * micron)
spacing = 0.42
margin = spacing / 2
widths = [4.9, 3.76, 2.8, 2.32, 1.84, 1.36, 1.0]
lengths = [4.9, 2.4, 1.0]
sizes = sorted({(width, length) for width in widths for length in lengths if length >= width},
               key=lambda size: -size[0] * size[1])
metals = [("Metal2", 10, "vertical"), ("Metal3", 30, "horizontal"), ("Metal4", 50, "vertical"),
          ("Metal5", 67, "horizontal")]
inside_metal = grow(inside, -margin)
scratch = layout.create_cell("METAL_FILL_SCRATCH")

# Strip cells
strips = {}
for metal_name, number, direction in metals:
    filler = layout.layer(number, 22)
    strips[number] = []
    for width, length in sizes:
        strip_width, strip_height = (width, length) if direction == "vertical" else (length, width)
        name = "%s_%dx%d_FILL_CELL" % (metal_name.upper(), round(strip_width * 1000), round(strip_height * 1000))
        strip = layout.create_cell(name)
        strip.shapes(filler).insert(box(margin, margin, margin + strip_width, margin + strip_height))
        strip_footprint = box(0.0, 0.0, strip_width + spacing, strip_height + spacing)
        coverage = strip_width * strip_height * square / strip_footprint.area()
        strips[number].append((strip.cell_index(), strip_footprint, coverage))

# Pads and macros on each layer
macros = {}
for _, number, _ in metals:
    drawn = layout.find_layer(number, 0)
    macros[number] = db.Region()
    for instance in blocks:
        if drawn is not None and not instance.cell.bbox_per_layer(drawn).empty():
            macros[number].insert(instance.bbox())
    macros[number] = grow(macros[number], margin)


def fill_window(job):
    number, left, bottom, right, top_edge = job
    window = db.Box(left, bottom, right, top_edge)
    halo = window.enlarged(round(2 * micron), round(2 * micron))
    metal = layer_shapes([(number, 0), (number, 22)], halo)
    metal.merge()
    present = (metal & db.Region(window)).area()
    if present >= target * window.area():
        return number, 0.0, []

    obstacles = metal + layer_shapes([(number, 23), (number, 24), (160, 0)], halo)
    free = (inside_metal & db.Region(window)) - grow(obstacles, spacing - margin)
    free -= grow(layer_shapes([(26, 0)], halo), 1.0 - margin)
    free -= macros[number] & db.Region(halo)
    added = 0.0
    scratch.clear_insts()
    for cell_index, strip_footprint, coverage in strips[number]:
        if free.is_empty() or present + added >= target * window.area():
            break
        rest = db.Region()
        scratch.fill_region_multi(free, cell_index, strip_footprint, db.Vector(strip_footprint.width(), 0),
                                  db.Vector(0, strip_footprint.height()), db.Vector(0, 0), rest, db.Box())
        added += (free.area() - rest.area()) * coverage
        free = rest

    placements = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        placements.append((array.cell_index, array.trans.disp.x, array.trans.disp.y, array.a.x, array.a.y,
                           array.b.x, array.b.y, array.na, array.nb))
    return number, added, placements


# Windows are filled in processes forked from this one, as many as the CPUs it may use. Fill stays inside its own
# window, so no window needs another's result, and the placements come back to be inserted here.
die = top.bbox()
jobs = [(number, x, y, min(x + step, die.right), min(y + step, die.top))
        for _, number, _ in metals
        for y in range(die.bottom, die.top, step)
        for x in range(die.left, die.right, step)]
with multiprocessing.get_context("fork").Pool(len(os.sched_getaffinity(0))) as pool:
    results = pool.map(fill_window, jobs, chunksize=4)

added = {number: 0.0 for _, number, _ in metals}
for number, window_added, placements in results:
    added[number] += window_added
    for cell_index, x, y, ax, ay, bx, by, na, nb in placements:
        if na * nb == 1:
            top.insert(db.CellInstArray(cell_index, db.Trans(db.Vector(x, y))))
        else:
            top.insert(db.CellInstArray(cell_index, db.Trans(db.Vector(x, y)), db.Vector(ax, ay),
                                        db.Vector(bx, by), na, nb))
for metal_name, number, _ in metals:
    print("%s fill: %.0f um2 added" % (metal_name, added[number] / square))
print("Metal fill: %d windows, %.0f s" % (len(jobs), time.time() - metal_start))

# Unused cells
layout.delete_cell(scratch.cell_index())
for number in strips:
    for cell_index, _, _ in strips[number]:
        if layout.cell(cell_index).parent_cells() == 0:
            layout.delete_cell(cell_index)

layout.write(output)
print("Fill done in %.0f s" % (time.time() - start))
