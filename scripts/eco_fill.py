# ============================================================================
# eco_fill.py : ECO GDS keeping released fill on unchanged layers
# ============================================================================

import argparse
import os
import sys
import time

import klayout.db as db

from compare_gds_layers import GdsError, compare, mask_name, mask_number, print_table, read_layout, shape_counter
from gds_layers import FILL

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="GDS of the released layout")
parser.add_argument("--filled", required=True, help="ECO GDS with fill redrawn on every layer")
parser.add_argument("--layers", required=True, help="layers whose fill is redrawn, by name or number")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Layers that fill keeps away from besides its own: the seal ring, pad
# openings, transistors and the metal fill blockage.
KEEP_AWAY = (26, 39, 41, 160)

faults = []


def fail(text):
    for fault in faults:
        print(f"  {fault}")
    print(f"FAIL eco-fill: {text}")
    if os.path.exists(args.out):
        os.remove(args.out)
    sys.exit(1)


def fill_layers(layout):
    return {layout.get_info(index).layer for index in layout.layer_indexes()
            if layout.get_info(index).datatype == FILL}


# Fill goes into the top cell alone, so a fill shape further down could
# not be swapped.
def check_fill_in_top(layout, label):
    top = layout.top_cell()
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == FILL and not cell.shapes(index).is_empty():
                faults.append(f"{label}: cell {cell.name} holds fill on {layout.get_info(index)}")


def fill_index(layout, number):
    return layout.find_layer(number, FILL)


def main():
    started = time.time()
    try:
        listed = {mask_number(text) for text in args.layers.split(",") if text.strip()}
        released = read_layout(args.released)
        filled = read_layout(args.filled)
    except GdsError as error:
        fail(str(error))
    print(f"read {args.released} and {args.filled} in {time.time() - started:.0f} s")

    # ------------------------------------------------------------ fill layers
    layers = sorted(fill_layers(released) | fill_layers(filled))
    kept = [number for number in layers if number not in listed]
    for number in sorted(listed):
        if number not in fill_layers(filled):
            faults.append(f"{mask_name(number)} ({number}) is listed but the ECO GDS holds no fill on it")
    check_fill_in_top(released, "released")
    check_fill_in_top(filled, "ECO")

    # ------------------------------------------------------------ drawn shapes of kept layers
    # Released fill kept its space to the released drawn shapes. It keeps
    # it in the ECO only where the ECO's drawn shapes of the same layer,
    # its cells and the layers that fill keeps away from are the released
    # ones, so every one of them must compare equal apart from the fill.
    print("ECO GDS against the released GDS")
    try:
        masks, moved = compare(released, filled)
    except GdsError as error:
        fail(str(error))
    print_table(masks)
    for number in sorted(set(kept) | set(KEEP_AWAY)):
        mask = masks.get(number)
        if mask is None:
            continue
        drawn = mask.datatypes - {FILL}
        if drawn or mask.instances or mask.cells:
            faults.append(f"{mask_name(number)} ({number}) keeps its released fill but its drawn shapes "
                          f"changed (datatypes {','.join(map(str, sorted(drawn))) or '-'}, "
                          f"{mask.instances} instances, {len(mask.cells)} cells)")
    # Instances that draw only on changed layers, such as the routed vias,
    # may change; an instance on a kept layer is a fault above.
    if moved:
        print(f"{moved} instances of the top cell were added, moved or removed")

    if faults:
        fail(f"{len(faults)} faults, {args.out} not written")

    # ------------------------------------------------------------ swap fill
    # A layer whose redrawn fill already equals the released one is still
    # swapped, so the file depends on the released shape order alone.
    print(f"{'mask':<12} {'layer':>5}  {'fill from':<9} {'shapes':>8}  ECO fill against released")
    top, released_top = filled.top_cell(), released.top_cell()
    for number in layers:
        new_index = fill_index(filled, number)
        old_index = fill_index(released, number)
        redrawn = shape_counter(top, new_index)
        old = shape_counter(released_top, old_index)
        difference = f"+{sum((redrawn - old).values())} -{sum((old - redrawn).values())}"
        if number in listed:
            print(f"{mask_name(number):<12} {number:>5}  {'ECO':<9} {top.shapes(new_index).size():>8}  {difference}")
            continue
        if new_index is None:
            new_index = filled.layer(number, FILL)
        top.shapes(new_index).clear()
        if old_index is not None:
            top.shapes(new_index).insert(released_top.shapes(old_index))
        print(f"{mask_name(number):<12} {number:>5}  {'released':<9} {top.shapes(new_index).size():>8}  {difference}")

    # Without the dates in its headers, a rebuilt GDS is the same file.
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    filled.write(args.out, options)

    # ------------------------------------------------------------ read back
    try:
        written = read_layout(args.out)
        against_released, _ = compare(released, written, log=lambda text: None)
        against_filled, moved = compare(filled, written, log=lambda text: None)
    except GdsError as error:
        fail(str(error))
    for number in kept:
        mask = against_released[number]
        if FILL in mask.datatypes:
            faults.append(f"{mask_name(number)} ({number}) fill written differs from the released fill")
    if moved:
        faults.append(f"{moved} instances written differ from the ECO GDS")
    for number, mask in against_filled.items():
        if mask.changed:
            faults.append(f"{mask_name(number)} ({number}) written differs from the ECO GDS with its fill swapped")
    if faults:
        fail(f"{len(faults)} faults in {args.out}")

    names = ",".join(mask_name(number) for number in sorted(listed))
    print(f"PASS eco-fill: {args.out} carries new fill on {names} and the released fill on "
          f"{len(kept)} other layers ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
