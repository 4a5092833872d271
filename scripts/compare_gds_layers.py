# ============================================================================
# compare_gds_layers.py : two GDS files of one top cell, mask by mask
# ============================================================================

import argparse
import collections
import sys
import time

import klayout.db as db

# ---------------------------------------------------------------- masks
MASKS = {
    1:   "Activ",
    5:   "GatPoly",
    6:   "Cont",
    8:   "Metal1",
    9:   "Passiv",
    10:  "Metal2",
    14:  "pSD",
    16:  "DigiBnd",
    19:  "Via1",
    23:  "BackPassiv",
    25:  "SRAM",
    26:  "TRANS",
    28:  "SalBlock",
    29:  "Via2",
    30:  "Metal3",
    31:  "NWell",
    39:  "EdgeSeal",
    40:  "Substrate",
    41:  "dfpad",
    44:  "ThickGateOx",
    49:  "Via3",
    50:  "Metal4",
    52:  "HeatRes",
    63:  "TEXT",
    66:  "Via4",
    67:  "Metal5",
    99:  "Recog",
    111: "EXTBlock",
    125: "TopVia1",
    126: "TopMetal1",
    128: "PolyRes",
    133: "TopVia2",
    134: "TopMetal2",
    160: "NoMetFiller",
    189: "prBoundary",
}


class GdsError(Exception):
    pass


def mask_name(number):
    return MASKS.get(number, f"layer{number}")


def mask_number(text):
    text = text.strip()
    if text.isdigit():
        return int(text)
    for number, name in MASKS.items():
        if name.lower() == text.lower():
            return number
    raise GdsError(f"unknown mask {text}")


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"{path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise GdsError(f"{path} has {len(tops)} top cells, not one")
    return layout


# ---------------------------------------------------------------- keys
# Every shape is taken as its polygon, so a box and a four-point boundary
# of the same rectangle are one shape. Properties (net and instance names
# from the DEF) are not mask content and are left out.
def shape_key(shape):
    if shape.is_text():
        return ("text", shape.text.to_s(), shape.text_size)
    polygon = shape.polygon
    if polygon is None:
        return ("other", shape.to_s())
    return polygon


def shape_counter(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())


def instance_counter(side, cell):
    keys = collections.Counter()
    for instance in cell.each_inst():
        key = (side.names[instance.cell_index], instance.cplx_trans.to_s())
        if instance.is_regular_array():
            key += (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
        keys[key] += 1
    return keys


class Side:
    def __init__(self, layout):
        self.layout = layout
        self.top = layout.top_cell()
        self.indexes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.cells = {layout.cell(index).name: layout.cell(index) for index in self.top.called_cells()}
        self.drawn = {}

    def index(self, layer_datatype):
        return self.indexes.get(layer_datatype)

    # Masks that a cell and everything below it draw on.
    def masks_of(self, name):
        if name not in self.drawn:
            cell = self.layout.cell(name)
            self.drawn[name] = set() if cell is None else {
                layer for (layer, _), index in self.indexes.items() if not cell.bbox(index).empty()}
        return self.drawn[name]


# ---------------------------------------------------------------- compare
class Mask:
    def __init__(self, number):
        self.number = number
        self.added = 0
        self.removed = 0
        self.datatypes = set()
        self.instances = 0
        self.cells = set()

    @property
    def changed(self):
        return bool(self.added or self.removed or self.instances or self.cells)


def instance_changes(old_side, new_side, old_keys, new_keys, masks, cell_name=None):
    count = 0
    for side, keys in ((old_side, old_keys - new_keys), (new_side, new_keys - old_keys)):
        for key, number in keys.items():
            count += number
            for layer in side.masks_of(key[0]):
                if cell_name is None:
                    masks[layer].instances += number
                else:
                    masks[layer].cells.add(cell_name)
    return count


def compare(old_layout, new_layout, log=print):
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise GdsError(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")
    old, new = Side(old_layout), Side(new_layout)
    if old.top.name != new.top.name:
        raise GdsError(f"top cells differ: {old.top.name} and {new.top.name}")
    layer_datatypes = sorted(set(old.indexes) | set(new.indexes))
    masks = {layer: Mask(layer) for layer, _ in layer_datatypes}

    # Top cell shapes
    for layer_datatype in layer_datatypes:
        old_shapes = shape_counter(old.top, old.index(layer_datatype))
        new_shapes = shape_counter(new.top, new.index(layer_datatype))
        if old_shapes == new_shapes:
            continue
        mask = masks[layer_datatype[0]]
        mask.added += sum((new_shapes - old_shapes).values())
        mask.removed += sum((old_shapes - new_shapes).values())
        mask.datatypes.add(layer_datatype[1])

    # Top cell instances
    moved = instance_changes(old, new, instance_counter(old, old.top),
                             instance_counter(new, new.top), masks)
    log(f"instances of {old.top.name}: {moved} added or removed")

    # Cell definitions found in both files. A cell found in one only is
    # reached through an instance that differs, which is counted above.
    changed_cells = 0
    for name in sorted(set(old.cells) & set(new.cells)):
        old_cell, new_cell = old.cells[name], new.cells[name]
        changed = instance_changes(old, new, instance_counter(old, old_cell),
                                   instance_counter(new, new_cell), masks, name) > 0
        for layer_datatype in layer_datatypes:
            if shape_counter(old_cell, old.index(layer_datatype)) != \
                    shape_counter(new_cell, new.index(layer_datatype)):
                masks[layer_datatype[0]].cells.add(name)
                changed = True
        changed_cells += changed
    only = sorted(set(old.cells) ^ set(new.cells))
    log(f"cells: {len(set(old.cells) & set(new.cells))} in both, {changed_cells} changed, "
        f"{len(only)} in one file only{': ' + ' '.join(only[:8]) if only else ''}")
    return masks, moved


def print_table(masks, log=print):
    log(f"{'mask':<12} {'layer':>5}  {'status':<9} {'added':>8} {'removed':>8} "
        f"{'instances':>9} {'cells':>5}  datatypes")
    for number in sorted(masks):
        mask = masks[number]
        status = "changed" if mask.changed else "unchanged"
        datatypes = ",".join(str(value) for value in sorted(mask.datatypes)) or "-"
        log(f"{mask_name(number):<12} {number:>5}  {status:<9} {mask.added:>8} {mask.removed:>8} "
            f"{mask.instances:>9} {len(mask.cells):>5}  {datatypes}")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--expect-changed", help="masks that must change, by name or number; all others must not")
    args = parser.parse_args()
    started = time.time()

    try:
        expected = None
        if args.expect_changed is not None:
            expected = {mask_number(text) for text in args.expect_changed.split(",") if text.strip()}
        old_layout = read_layout(args.old)
        new_layout = read_layout(args.new)
        print(f"read {args.old} and {args.new} in {time.time() - started:.0f} s")
        masks, _ = compare(old_layout, new_layout)
    except GdsError as error:
        print(f"FAIL compare-gds-layers: {error}")
        sys.exit(1)

    print_table(masks)
    changed = {number for number, mask in masks.items() if mask.changed}
    names = " ".join(mask_name(number) for number in sorted(changed)) or "none"
    print(f"{len(changed)} of {len(masks)} masks changed: {names} ({time.time() - started:.0f} s)")
    if expected is None:
        return

    faults = [f"{mask_name(number)} ({number}) changed but is not listed" for number in sorted(changed - expected)]
    faults += [f"{mask_name(number)} ({number}) is listed but unchanged" for number in sorted(expected - changed)]
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL compare-gds-layers: {len(faults)} masks differ from the expected list")
        sys.exit(1)
    print(f"PASS compare-gds-layers: changed masks are the expected ones")


if __name__ == "__main__":
    main()
