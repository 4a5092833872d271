# ============================================================================
# fill_shapes.py : metal fill of the final GDS as rectangles
# ============================================================================

import argparse

import klayout.db as db

from gds_layers import FILL, METALS

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
scale = layout.dbu * 1000.0

# The shaped pieces are cut into rectangles, since extraction takes boxes
# only; coordinates are written in nanometres, the DEF's unit.
counts = {}
with open(args.out, "w") as out:
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL)
        if index is None:
            raise SystemExit(f"no fill layer {number}/{FILL} in {args.gds}")
        region = db.Region(top.begin_shapes_rec(index))
        boxes = region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        count = 0
        for polygon in boxes.each():
            if not polygon.is_box():
                raise SystemExit(f"fill piece on {name} is no rectangle: {polygon}")
            box = polygon.bbox()
            out.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                      f"{round(box.right * scale)} {round(box.top * scale)}\n")
            count += 1
        counts[name] = count

for name, count in counts.items():
    print(f"fill {name}: {count} rectangles")
