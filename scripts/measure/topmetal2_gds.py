# TopMetal2 wide-line spacing in the GDS
#
# The same geometry as the kit's TM2.bR: lines left by an opening of 5 um are wide, and every TopMetal2
# edge closer than 5 um to a wide one with a projection over 50 um is a violation. Inductor areas are
# left out, as in the kit. Exit status 0 on a pass, 1 on a violation, 2 when the GDS cannot be read.
import os
import sys

import klayout.db as db

target = "topmetal2_gds"
gds_file = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("MEASURE_GDS", "")
if not gds_file or not os.path.isfile(gds_file):
    print(f"ERROR {target}: no GDS file '{gds_file}'")
    sys.exit(2)

wide = 5.0
spacing = 5.0
run = 50.0
topmetal2 = (134, 0)
inductor = (27, 0)

# Read the layout
print(f"{target}: reading {gds_file}")
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    print(f"ERROR {target}: {error}")
    sys.exit(2)
if layout.top_cells() is None or len(layout.top_cells()) != 1:
    print(f"ERROR {target}: expected one top cell, found {len(layout.top_cells())}")
    sys.exit(2)
top = layout.top_cell()
dbu = layout.dbu


def layer_region(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


lines = layer_region(topmetal2) - layer_region(inductor)
lines.merge()
if lines.is_empty():
    print(f"ERROR {target}: no TopMetal2 shape in {top.name}")
    sys.exit(2)

# Open the lines by half the width limit to keep the wide parts
half = round(wide / 2 / dbu)
wide_lines = lines.sized(-half).sized(half)
print(f"{target}: {lines.count()} TopMetal2 polygons, {wide_lines.count()} with parts wider than {wide} um")

# Check the wide parts against every line, and look twice as far to report the closest run. Shielding is
# off because a line's own edge, which lies on its wide part, otherwise hides every neighbour.
projection = round(run / dbu) + 1
pairs = lines.separation_check(wide_lines, round(2 * spacing / dbu), False, db.Metrics.Euclidian,
                               None, projection, None, False)
distances = sorted((pair.distance() * dbu, pair) for pair in pairs.each() if pair.distance() > 0)
violations = [(distance, pair) for distance, pair in distances if distance < spacing - dbu / 2]
for distance, pair in violations[:10]:
    box = pair.bbox()
    print(f"{target}: too close: {distance:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")

limit = f"limit {spacing:.0f} um where one line is wider than {wide:.0f} um over {run:.0f} um"
if distances:
    box = distances[0][1].bbox()
    closest = f"closest run beside a wide line {distances[0][0]:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
else:
    closest = f"no run beside a wide line within {2 * spacing:.0f} um"
verdict = "FAIL" if violations else "PASS"
print(f"{verdict} {target}: {closest}, edge pairs closer than {spacing:.0f} um: {len(violations)} ({limit})")
sys.exit(1 if violations else 0)
