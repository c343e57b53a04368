import sys

import klayout.db as db

TOP_METAL1 = 126          # GDS layer numbers of the kit
TOP_METAL2 = 134
METAL_DATATYPES = (0, 22)  # drawing and fill
WIDE = 5.0                 # TM2.bR: a line wider than this
SPACE = 5.0                # needs this much space to its neighbour
RUN = 50.0                 # where they run side by side for longer than this


def fail(text):
    print(f"top_metal2_gds     FAIL  {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_top_metal2.py GDS TOPCELL")
path, top_name = sys.argv[1:]

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"{path} cannot be read: {error}")
top = layout.cell(top_name)
if top is None:
    fail(f"{path} has no cell {top_name}")
micron = 1 / layout.dbu
print(f"design {top_name}, {path}")


def region(layer, datatypes):
    merged = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            merged.insert(db.Region(top.begin_shapes_rec(index)))
    return merged


def shape_count(layer):
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == layer:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
    return count


# READ CHECK
# The grid's TopMetal1 straps must be seen, or the layer numbers do not match this GDS.
straps = shape_count(TOP_METAL1)
if straps == 0:
    fail(f"no shape on TopMetal1 ({TOP_METAL1}/*), so the layers of {path} were not read")

# NOTHING ON TOPMETAL2
on_top = shape_count(TOP_METAL2)
datatypes = sorted(layout.get_info(index).datatype for index in layout.layer_indexes()
                   if layout.get_info(index).layer == TOP_METAL2)
print(f"TopMetal1 {TOP_METAL1}/*: {straps} shapes, TopMetal2 {TOP_METAL2}/*: {on_top} shapes"
      f" (datatypes present: {datatypes or 'none'})")

# TM2.bR
# Pairs closer than the space over a parallel run longer than the limit, kept where one side is
# an edge of a line wider than the limit. The wide parts are what survives an opening by half of it.
metal = region(TOP_METAL2, METAL_DATATYPES).merged()
half = round(WIDE / 2 * micron)
wide = metal.sized(-half).sized(half) & metal
wide_edges = wide.edges()
pairs = metal.space_check(round(SPACE * micron), False, db.Region.Projection, None,
                          round(RUN * micron) + 1, None)
violations = []
for pair in pairs.each():
    sides = db.Edges([pair.first, pair.second])
    if not (sides & wide_edges).is_empty():
        violations.append(pair)
for pair in violations[:5]:
    box = pair.bbox()
    print(f"  TM2.bR at ({box.left / micron:.2f} {box.bottom / micron:.2f})"
          f" ({box.right / micron:.2f} {box.top / micron:.2f}), {pair.distance() / micron:.2f} um apart")
print(f"TM2.bR: {len(metal)} TopMetal2 polygons, {len(wide)} wider than {WIDE} um,"
      f" {len(violations)} pairs under {SPACE} um over more than {RUN} um")

status = 0
print(f"{'top_metal2_gds':<18} {'pass' if on_top == 0 else 'FAIL':<5} {on_top} shapes on TopMetal2 in the GDS")
print(f"{'tm2_spacing':<18} {'pass' if not violations else 'FAIL':<5} {len(violations)} TM2.bR violations")
if on_top or violations:
    status = 1
sys.exit(status)
