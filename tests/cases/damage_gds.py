# ============================================================================
# damage_gds.py : GDS copies with one known change each
# ============================================================================

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gds_layers import FILL, METALS

kind, source, copy = sys.argv[1:4]

if kind == "truncated":
    with open(source, "rb") as handle:
        handle.seek(0, 2)
        size = handle.tell()
        handle.seek(0)
        data = handle.read(size // 2)
    with open(copy, "wb") as handle:
        handle.write(data)
    print(f"first {size // 2} of {size} bytes kept")
    sys.exit(0)

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
um = round(1.0 / layout.dbu)


def shapes(number, datatype):
    return top.shapes(layout.layer(number, datatype))


def middle_shape(number, datatype):
    every = list(shapes(number, datatype).each())
    if not every:
        sys.exit(f"damage_gds: no shapes on {number}/{datatype} in {top.name}")
    return every[len(every) // 2]


# One drawn shape of the top cell moves 1 um east.
def move_shape(number):
    shape = middle_shape(number, 0)
    before = shape.polygon.to_s()
    shape.transform(db.Trans(db.Vector(um, 0)))
    print(f"{number}/0 shape {before} moved 1 um east")


# The metal-only change as the fill script leaves it: a new Metal2 wire in
# the middle of a Metal2 fill square, with the fill redrawn around it, and
# fill that came out different on Metal3 and Metal5.
def eco():
    metal2 = METALS["Metal2"]
    square = middle_shape(metal2, FILL).bbox()
    centre = square.center()
    wire = db.Box(centre.x - um // 10, centre.y - um, centre.x + um // 10, centre.y + um)
    shapes(metal2, 0).insert(wire)
    clear = db.Region(wire.enlarged(um, um))
    fill = shapes(metal2, FILL)
    removed = [shape for shape in fill.each() if not (db.Region(shape.polygon) & clear).is_empty()]
    for shape in removed:
        fill.erase(shape)
    print(f"Metal2 wire {wire} added, {len(removed)} Metal2 fill shapes taken away")
    for name in ("Metal3", "Metal5"):
        shape = middle_shape(METALS[name], FILL)
        print(f"{name} fill shape {shape.polygon.to_s()} taken away")
        shapes(METALS[name], FILL).erase(shape)


def middle_standard_cell():
    instances = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_")
                 and not instance.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"))]
    return instances[len(instances) // 2]


if kind == "roundtrip":
    print("copied unchanged")
elif kind == "metal3":
    move_shape(METALS["Metal3"])
elif kind == "instance":
    instance = middle_standard_cell()
    before = instance.cplx_trans.to_s()
    instance.transform(db.Trans(db.Vector(0, um)))
    print(f"instance of {instance.cell.name} at {before} moved 1 um north")
elif kind == "cell":
    cell = middle_standard_cell().cell
    shape = next(cell.shapes(layout.layer(METALS["Metal1"], 0)).each())
    before = shape.polygon.to_s()
    shape.transform(db.Trans(db.Vector(0, um // 100)))
    print(f"Metal1 shape {before} of cell {cell.name} moved 10 nm north")
elif kind == "eco":
    eco()
elif kind == "eco-metal4":
    eco()
    move_shape(METALS["Metal4"])
else:
    sys.exit(f"damage_gds: unknown kind {kind}")

options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(copy, options)
