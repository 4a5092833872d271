# ============================================================================
# fill_gds.py : density fill of the sealed GDS in tiles
# ============================================================================

import argparse
import multiprocessing
import re
import sys
import time

import klayout.db as db

from gds_layers import FILL, METALS

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--keepout-nets", help="nets whose wires keep fill at a distance")
args = parser.parse_args()

# ---------------------------------------------------------------- layers
ACTIV         = 1
GATPOLY       = 5
TRANS         = 26
EDGESEAL      = 39
DFPAD         = 41
NO_METAL_FILL = 160
NO_FILL       = 23

# ---------------------------------------------------------------- patterns
# Sizes and spaces in um, inside the kit's filler rules. The front-end tile
# holds one Activ block, a GatPoly bar across it that passes its ends by
# 0.8 um (the kit's end cap is 0.18 um, and its own fill lays GatPoly fill
# across Activ fill too), and a second GatPoly bar 0.8 um from the first
# and from the next tile's. Activ fills 34.8% of the tile and GatPoly
# 68.4%. A tile with the GatPoly bar beside the Activ block, 29.3% of
# GatPoly, left the compact die at 12.5% of GatPoly against the kit's
# global minimum of 15% (run 40): its macros and pads, which sign-off
# reads as black boxes, and the bond pads beyond the pad ring cover more
# of the smaller die.
FRONT_PITCH = (8.6, 5.0)
FRONT_SHAPES = [(ACTIV, (0.8, 0.0, 4.2, 4.4)), (GATPOLY, (0.0, 0.1, 5.0, 4.3)),
                (GATPOLY, (5.8, 0.1, 7.8, 4.3))]

# Metal fill comes in large squares first and smaller ones in what is left,
# each pass given as size and pitch. Metal2 carries the least drawn metal
# outside the core, so it takes the denser squares. Metal3 to Metal5 take
# sparser ones to stay clear of their 60% maximum.
PASSES = {
    "Metal1": [(4.0, 5.0), (1.0, 1.5)],
    "Metal2": [(4.5, 5.0), (2.0, 2.5)],
    "Metal3": [(3.6, 5.0), (2.0, 2.5)],
    "Metal4": [(3.6, 5.0), (2.0, 2.5)],
    "Metal5": [(3.6, 5.0), (1.0, 1.5)],
    "TopMetal1": [(6.0, 9.0)],
    "TopMetal2": [(6.0, 9.0)],
}

# In the routed core the free Metal2 to Metal4 lies in channels between
# wires and pin stubs, where squares on a raster find little room (Metal2
# took 1% of the area there). These layers end with a pass that fills
# every part of the free area at least 1 um wide, cut into pieces of at
# most 5 um by gaps at a 5 um pitch.
SHAPED = ("Metal2", "Metal3", "Metal4")
SHAPED_WIDTH = 1.0
SHAPED_PITCH = 5.0

# Keep-out distances in um.
SEAL_MARGIN = 10.0
CELL_MARGIN = 3.0
PAD_MARGIN  = 11.2
METAL_SPACE = 0.5
TOP_SPACE   = 3.0
TRANS_SPACE = {"metal": 1.0, "top": 4.9}

TILE = 400.0

# Fill keeps this far from the wires of the nets that the final timing
# lists as near the setup limit, on their own layer and the layers next to
# it. Grounded fill at the usual space cost the worst path 0.47 ns of the
# slow corner's setup slack in run 10.
KEEPOUT_SPACE = 2.0
WIRE_WIDTH = {"Metal1": 0.16, "TopMetal1": 1.64, "TopMetal2": 2.0}

# ---------------------------------------------------------------- keep-outs from the DEF
# Routing blockages mark the north-east keep-out on every layer, so they
# take no fill of any kind.
def def_blockages(path):
    blockages = {}
    scale = None
    with open(path) as handle:
        inside = False
        for line in handle:
            if scale is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = int(match.group(1))
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"\s*- LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    box = [int(value) * 1000 // scale for value in match.groups()[1:]]
                    blockages.setdefault(match.group(1), []).append(box)
    return blockages


# Wires of the listed nets, as boxes by layer in GDS units. A point with a
# via or a patch after it is taken as a small square.
def def_net_wires(path, names):
    wires = {}
    scale = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(path) as handle:
        inside = False
        current = None
        for line in handle:
            if scale is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = int(match.group(1))
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "") in names
                continue
            if not current:
                continue
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*)", line)
            if not match:
                continue
            layer = match.group(1)
            if layer not in METALS:
                continue
            points = point.findall(match.group(2))
            coordinates = []
            for x, y in points:
                last = coordinates[-1] if coordinates else (None, None)
                coordinates.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
            half = round(WIRE_WIDTH.get(layer, 0.2) * scale / 2)
            if len(coordinates) == 1:
                coordinates.append(coordinates[0])
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                box = [min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half]
                wires.setdefault(layer, []).append([value * 1000 // scale for value in box])
    return wires


def tiles_of(box, size):
    tiles = []
    x = box.left
    while x < box.right:
        y = box.bottom
        while y < box.top:
            tiles.append((x, y, min(x + size, box.right), min(y + size, box.top)))
            y += size
        x += size
    return tiles


# ---------------------------------------------------------------- worker
# Each worker reads the layout once and fills whole tiles. A fill shape
# lies entirely inside its tile, so tiles never meet in one shape.
state = {}


def start_worker(gds, blockages, inside_polygons, keepout_wires):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    units = round(1.0 / layout.dbu)

    def um(value):
        return round(value * units)

    blocked = db.Region()
    for boxes in blockages.values():
        for box in boxes:
            blocked.insert(db.Box(*box))
    inside = db.Region([db.Polygon.from_s(text) for text in inside_polygons]) - blocked

    # Each metal keeps clear of the listed wires on itself and its neighbours.
    names = list(METALS)
    wires = {name: db.Region([db.Box(*box) for box in keepout_wires.get(name, [])]) for name in names}
    keepout = {}
    for index, name in enumerate(names):
        near = db.Region()
        for other in names[max(0, index - 1):index + 2]:
            near += wires[other]
        keepout[name] = near.merged().sized(um(KEEPOUT_SPACE))
    state.update(keepout=keepout)

    # Outlines of placed cells, with pads and macros apart.
    cells, pads, macros = db.Region(), db.Region(), db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or name.startswith("sealring"):
            continue
        box = instance.bbox()
        if name.startswith("RM_IHPSG13"):
            macros.insert(box)
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            pads.insert(box)
        cells.insert(box)
    state.update(layout=layout, top=top, um=um, inside=inside,
                 cells=cells.merged().sized(um(CELL_MARGIN)),
                 pads={space: pads.merged().sized(um(space)) for space in (METAL_SPACE, TOP_SPACE)},
                 macros=macros.merged().sized(um(METAL_SPACE)))

    # A scratch layout holds the fill patterns.
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    scratch_top = scratch.create_cell("scratch")
    patterns = {}
    front = scratch.create_cell("front")
    for layer, (x1, y1, x2, y2) in FRONT_SHAPES:
        front.shapes(scratch.layer(layer, FILL)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))
    patterns["front"] = (front, db.Box(0, 0, um(FRONT_PITCH[0]), um(FRONT_PITCH[1])))
    for name, number in METALS.items():
        for index, (size, pitch) in enumerate(PASSES[name]):
            cell = scratch.create_cell(f"{name}_{index}")
            cell.shapes(scratch.layer(number, FILL)).insert(db.Box(0, 0, um(size), um(size)))
            patterns[(name, index)] = (cell, um(size), um(pitch))
    state.update(scratch=scratch, scratch_top=scratch_top, patterns=patterns)


def shapes_near(layer, datatype, box):
    layout, top = state["layout"], state["top"]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_overlapping(index, box))


def fill(region, pattern, margin):
    cell, footprint = state["patterns"][pattern]
    remaining = db.Region()
    state["scratch_top"].fill_region(region, cell.cell_index(), footprint, db.Point(0, 0),
                                     remaining, db.Vector(margin, margin))
    return remaining


# The region has its spaces to drawn metal taken off already, so a metal
# square needs only its own outline inside it, and the pitch gives the
# space to the next square. Asked to hold the whole pitch box, the routed
# core took a quarter of the fill that it can hold, and Metal2 missed its
# minimum density. What is left for the next pass is the rest of each
# polygon that took squares and every polygon that took none.
def fill_metal(region, pattern, margin):
    cell, size, pitch = state["patterns"][pattern]
    remaining, untouched = db.Region(), db.Region()
    state["scratch_top"].fill_region(region, cell.cell_index(), db.Box(0, 0, size, size),
                                     db.Vector(pitch, 0), db.Vector(0, pitch), db.Point(0, 0),
                                     remaining, db.Vector(margin, margin), untouched)
    return remaining + untouched


def opened(region, width):
    half = width // 2
    return region.sized(-half).sized(half)


# Pieces that still break the width or space rule after the cut, which
# happens only where two corners meet, are dropped.
def fill_shaped(region, tile_box, space):
    um = state["um"]
    width, pitch = um(SHAPED_WIDTH), um(SHAPED_PITCH)
    gaps = db.Region()
    x = tile_box.left
    while x < tile_box.right:
        gaps.insert(db.Box(x, tile_box.bottom, x + space, tile_box.top))
        x += pitch
    y = tile_box.bottom
    while y < tile_box.top:
        gaps.insert(db.Box(tile_box.left, y, tile_box.right, y + space))
        y += pitch
    pieces = opened(opened(region, width) - gaps, width)
    faults = pieces.width_check(width).polygons() + pieces.space_check(space).polygons()
    return pieces - pieces.interacting(faults)


def collect(layers, result, extra=None):
    scratch, scratch_top = state["scratch"], state["scratch_top"]
    for layer in layers:
        shapes = result.setdefault(layer, [])
        index = scratch.find_layer(layer, FILL)
        if index is not None:
            for polygon in db.Region(scratch_top.begin_shapes_rec(index)).each():
                shapes.append(polygon.to_s())
        if extra is not None:
            shapes.extend(polygon.to_s() for polygon in extra.each())
    scratch_top.clear()


# Tiles are shrunk by half the widest fill space, so that fill shapes of
# neighbouring tiles keep their distance.
def fill_tile(tile):
    um = state["um"]
    tile_box = db.Box(*tile)
    halo = tile_box.enlarged(um(PAD_MARGIN), um(PAD_MARGIN))
    base = state["inside"] & db.Region(tile_box.enlarged(-um(TOP_SPACE / 2), -um(TOP_SPACE / 2)))
    result = {}
    if base.is_empty():
        return result
    trans = shapes_near(TRANS, 0, halo)

    # Front end: clear of every cell, pad opening and transistor.
    front = base - state["cells"]
    front -= shapes_near(DFPAD, 0, halo).sized(um(PAD_MARGIN))
    front -= trans.sized(um(CELL_MARGIN))
    for layer in (ACTIV, GATPOLY):
        front -= shapes_near(layer, NO_FILL, halo)
    fill(front, "front", 0)
    collect((ACTIV, GATPOLY), result)

    # Metals: clear of the drawn metal of the same layer, of pads, and of
    # the macros on the layers that these block.
    for name, number in METALS.items():
        top_metal = name.startswith("Top")
        space = TOP_SPACE if top_metal else METAL_SPACE
        area = base - state["pads"][space]
        if name in ("Metal1", "Metal2", "Metal3", "Metal4"):
            area -= state["macros"]
        drawn = shapes_near(number, 0, halo) + shapes_near(number, 2, halo)
        area -= drawn.sized(um(space))
        area -= trans.sized(um(TRANS_SPACE["top" if top_metal else "metal"]))
        area -= shapes_near(number, NO_FILL, halo) + shapes_near(NO_METAL_FILL, 0, halo)
        area -= state["keepout"][name] & db.Region(halo)
        for index in range(len(PASSES[name])):
            area = fill_metal(area, (name, index), um(space))
        shaped = fill_shaped(area, tile_box, um(space)) if name in SHAPED else None
        collect((number,), result, shaped)
    return result


# ---------------------------------------------------------------- main
def main():
    started = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # The seal ring must be in place: fill stays inside its inner edge.
    seal = db.Region(top.begin_shapes_rec(layout.layer(EDGESEAL, 0))).merged()
    holes = seal.holes()
    if holes.is_empty():
        sys.exit("FAIL fill: no seal ring (EdgeSeal) in the layout; add it before fill")
    inside = holes.sized(-round(SEAL_MARGIN / layout.dbu))

    blockages = def_blockages(args.def_file)
    keepout_wires = {}
    if args.keepout_nets:
        with open(args.keepout_nets) as handle:
            names = {line.strip().replace("\\", "") for line in handle if line.strip()}
        keepout_wires = def_net_wires(args.def_file, names)
        print(f"fill: {len(names)} nets kept {KEEPOUT_SPACE} um clear, "
              f"{sum(len(boxes) for boxes in keepout_wires.values())} wire boxes")
    tiles = tiles_of(inside.bbox(), round(TILE / layout.dbu))
    print(f"fill: {len(tiles)} tiles of {TILE:.0f} um on {args.threads} processes")

    with multiprocessing.Pool(args.threads, start_worker,
                              (args.gds, blockages, [polygon.to_s() for polygon in inside.each()],
                               keepout_wires)) as pool:
        results = pool.map(fill_tile, tiles, chunksize=1)

    counts = {}
    for result in results:
        for layer, polygons in result.items():
            shapes = top.shapes(layout.layer(layer, FILL))
            for text in polygons:
                shapes.insert(db.Polygon.from_s(text))
            counts[layer] = counts.get(layer, 0) + len(polygons)
    for layer, count in sorted(counts.items()):
        print(f"fill: layer {layer}/{FILL}: {count} shapes")

    # Without the dates in its headers, a rebuilt GDS is the same file as
    # the one that sign-off read.
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"fill: written to {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
