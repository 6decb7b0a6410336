# Activ, GatPoly and metal fill
import os
import sys
import time
import pya

started = time.time()


def elapsed():
    return f"{time.time() - started:.0f} s"


def shapes_of(*layers):
    found = pya.Region()
    for number, datatype in layers:
        found.insert(top.begin_shapes_rec(layout.layer(number, datatype)))
    return found


def box(left, bottom, right, upper):
    return pya.DBox(left, bottom, right, upper).to_itype(dbu)


def step(x, y):
    return pya.DVector(x, y).to_itype(dbu)


# Read the sealed layout
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
print(f"fill: read {input}, top cell {top.name}")

# Find the area inside the seal ring
frame = shapes_of((39, 0)).holes().merged()
if frame.is_empty():
    print("fill: no seal ring in the layout, so there is nothing to fill inside")
    sys.exit(1)

# Collect cell, macro, pad and bond pad outlines
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_") and instance.cell.name != "sealring":
        outlines.insert(instance.bbox())

# Keep Activ and GatPoly fill off the outlines
# The margin is the widest front-end fill rule (AFil.i, 1.5 um to a PWell:block edge), so nothing drawn inside
# an outline has to be read.
margin = round(1.5 / dbu)
blocked = shapes_of((1, 23), (5, 23), (26, 0)).sized(margin)
front_end = frame.sized(-margin) - outlines.sized(margin) - blocked
print(f"fill: {outlines.count()} outlines, {front_end.area() * dbu * dbu / 1e6:.3f} mm2 open to Activ and GatPoly")

# Place Activ and GatPoly tiles
# The two shapes of a tile lie side by side, so no gate is formed and GFil.j never applies.
active_tile = layout.create_cell("FILL_ACTIV_GATPOLY")
active_tile.shapes(layout.layer(1, 22)).insert(box(0, 0, 1.8, 4.38))
active_tile.shapes(layout.layer(5, 22)).insert(box(2.4, 0.19, 4.4, 4.19))
top.fill_region(front_end, active_tile.cell_index(), box(0, 0, 4.4, 4.38), step(5.0, 0), step(0, 4.8), pya.Point())
print(f"fill: Activ and GatPoly placed, {elapsed()}")

# Metal fill settings
# (layer, space to metal, space to TRANS, large and small tiles as (size, pitch) in um)
# TopMetal tiles stand 3.05 um apart, as in the kit's own fill, whose notes report stray TM1Fil.b markers at
# exactly 3.0.
metals = {
    "Metal1": (8, 0.42, 1.0, (3.5, 5.0), (1.0, 1.42)),
    "Metal2": (10, 0.42, 1.0, (3.5, 5.0), (1.0, 1.42)),
    "Metal3": (30, 0.42, 1.0, (3.5, 5.0), (1.0, 1.42)),
    "Metal4": (50, 0.42, 1.0, (3.5, 5.0), (1.0, 1.42)),
    "Metal5": (67, 0.42, 1.0, (3.5, 5.0), (1.0, 1.42)),
    "TopMetal1": (126, 3.0, 4.9, (5.0, 8.05), None),
    "TopMetal2": (134, 3.0, 4.9, (5.0, 8.05), None),
}

# Find the open area of each metal in tiles
tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.threads = int(os.environ.get("THREADS", "4"))
tiles.tile_size(200, 200)
tiles.tile_border(6, 6)
tiles.input("frame", frame)
tiles.input("trans", layout, top.cell_index(), layout.layer(26, 0))
tiles.input("no_fill", layout, top.cell_index(), layout.layer(160, 0))
open_area = {}
for name, (number, space, trans_space, *_) in metals.items():
    layers = [layout.layer(number, datatype) for datatype in (0, 2, 22, 23, 24)]
    tiles.input(name, pya.RecursiveShapeIterator(layout, top, layers))
    open_area[name] = pya.Region()
    tiles.output(f"{name}_open", open_area[name])
    tiles.queue(f"_output({name}_open, (frame & _tile) - {name}.sized({round(space / dbu)})"
                f" - trans.sized({round(trans_space / dbu)}) - no_fill)")
tiles.execute("metal keep-outs")
print(f"fill: metal keep-outs found, {elapsed()}")

# Fill each metal
# Large tiles go on one grid. What they leave takes small tiles in rounds, each round on one grid shifted by a
# quarter pitch and kept one space from all tiles placed before. A grid per polygon, as fill_region_multi
# chooses, put tiles of neighbouring polygons closer than M2Fil.b allows and off the 5 nm grid.
for name, (number, space, _, large, small) in metals.items():
    margin = step(space, space)
    left = pya.Region()
    cell = layout.create_cell(f"FILL_{name.upper()}_LARGE")
    cell.shapes(layout.layer(number, 22)).insert(box(0, 0, large[0], large[0]))
    top.fill_region(open_area[name].merged(), cell.cell_index(), box(0, 0, large[0], large[0]), step(large[1], 0),
                    step(0, large[1]), pya.Point(), left, margin, left)
    if small:
        cell = layout.create_cell(f"FILL_{name.upper()}_SMALL")
        cell.shapes(layout.layer(number, 22)).insert(box(0, 0, small[0], small[0]))
        for x in range(4):
            for y in range(4):
                origin = pya.DPoint(x * small[1] / 4, y * small[1] / 4).to_itype(dbu)
                rest = pya.Region()
                top.fill_region(left, cell.cell_index(), box(0, 0, small[0], small[0]), step(small[1], 0),
                                step(0, small[1]), origin, rest, margin, rest)
                left = rest
    area = shapes_of((number, 22)).area() * dbu * dbu / 1e6
    print(f"fill: {name} {area:.3f} mm2 of fill, {elapsed()}")

# Write the filled layout
layout.write(output)
print(f"fill: wrote {output}, {elapsed()}")
