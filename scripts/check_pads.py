# ============================================================================
# check_pads.py : placed pad order against the specification
# ============================================================================

import argparse
import csv
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--pads", required=True)
parser.add_argument("--spec", required=True)
parser.add_argument("--slot-tolerance-um", type=float, default=1.0)
# The section whose Pad pitch table the placement is held to, where a die
# of another size keeps the pad order of section 10.
parser.add_argument("--pitch-section")
args = parser.parse_args()

SIDES = ("north", "south", "west", "east")
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
ANALOG_CELL = "sg13g2_IOPadAnalog"

# Every pad needs 85 um of its side (specification, section 10.1).
LEAST_PITCH_UM = 85.0

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


# ---------------------------------------------------------------- specification
def section_lines(lines, number):
    start = None
    for index, line in enumerate(lines):
        if re.match(rf"{re.escape(number)} \S", line) and index + 1 < len(lines) \
                and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip()):
            start = index + 2
        elif start is not None and index > start and re.fullmatch(r"[-=~^]{3,}", line.strip()) \
                and re.match(r"\d+(\.\d+)* \S", lines[index - 1]):
            return lines[start:index - 1]
    return lines[start:] if start is not None else []


def simple_table(lines, title):
    for index, line in enumerate(lines):
        if line.strip() == f".. table:: {title}":
            break
    else:
        return None
    borders = []
    for position in range(index + 1, len(lines)):
        stripped = lines[position].strip()
        if stripped and re.fullmatch(r"=+( +=+)*", stripped):
            borders.append(position)
            if len(borders) == 3:
                break
    if len(borders) != 3:
        return None
    border = lines[borders[0]]
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

    def cells(text):
        values = []
        for number, (start, end) in enumerate(columns):
            stop = columns[number + 1][0] if number + 1 < len(columns) else len(text) + 1
            values.append(text[start:stop].strip())
        return values

    header = cells(lines[borders[0] + 1])
    rows = [cells(text) for text in lines[borders[1] + 1:borders[2]] if text.strip()]
    return header, rows


with open(args.spec) as handle:
    spec_lines = handle.read().split("\n")

order_section = None
for line in spec_lines:
    match = re.match(r"(10\.\d+) Pad order$", line)
    if match:
        order_section = match.group(1)
if order_section is None:
    fail("the specification has no Pad order subsection in section 10")
    sys.exit(1)

order_table = simple_table(section_lines(spec_lines, order_section), "Pad order")
pitch_section = args.pitch_section or order_section
pitch_table = simple_table(section_lines(spec_lines, pitch_section), "Pad pitch")
count_table = simple_table(section_lines(spec_lines, "10.1"), "Pads per side")
for title, table in (("Pad order", order_table), ("Pad pitch", pitch_table), ("Pads per side", count_table)):
    if table is None or not table[1]:
        fail(f"table {title} is missing or empty in the specification")
if faults:
    sys.exit(1)

spec_order = {}
header_counts = {}
header, rows = order_table
for column, title in enumerate(header[1:], start=1):
    match = re.fullmatch(r"(North|South|West|East) \((\d+)\)", title)
    if not match:
        fail(f"Pad order column '{title}' names no side and count")
        continue
    side = match.group(1).lower()
    header_counts[side] = int(match.group(2))
    names = [row[column] for row in rows]
    while names and not names[-1]:
        names.pop()
    if "" in names:
        fail(f"Pad order leaves a gap on the {side} side")
    spec_order[side] = [name for name in names if name]
for number, row in enumerate(rows, start=1):
    if row[0] != str(number):
        fail(f"Pad order row {number} is numbered '{row[0]}'")

table_counts = {row[0].lower(): int(row[1]) for row in count_table[1]}
spec_pitch = {row[0].lower(): (float(row[1]), float(row[2])) for row in pitch_table[1]}

# ---------------------------------------------------------------- placed pads
with open(args.pads, newline="") as handle:
    reader = csv.DictReader(handle)
    columns = reader.fieldnames or []
    placed = list(reader)
for column in ("side", "position_um", "instance", "cell", "net"):
    if column not in columns:
        fail(f"{args.pads} has no column {column}")
if faults:
    sys.exit(1)
has_centre = "x_um" in columns and "y_um" in columns

placed_order = {side: [] for side in SIDES}
for number, row in enumerate(placed, start=2):
    if row["side"] not in placed_order:
        fail(f"{args.pads} line {number}: side '{row['side']}'")
        continue
    cell = row["cell"]
    if cell in SUPPLY_CELLS:
        name = SUPPLY_CELLS[cell]
        kind = "supply"
        if row["net"].upper() != name:
            fail(f"{row['instance']} is a {cell} carrying '{row['net']}'")
    else:
        name = row["net"]
        kind = "analog" if cell == ANALOG_CELL else "signal"
    placed_order[row["side"]].append({"name": name, "kind": kind, "position": float(row["position_um"]),
                                      "instance": row["instance"], "cell": cell, "row": row})

# ---------------------------------------------------------------- order
misplaced = 0
print(f"{'side':<6} {'place':>5}  {'specification':<20} {'placed':<20} {'cell':<20} {'along (um)':>10}")
for side in SIDES:
    expected = spec_order.get(side, [])
    found = sorted(placed_order[side], key=lambda pad: pad["position"])
    for index in range(max(len(expected), len(found))):
        want = expected[index] if index < len(expected) else "-"
        pad = found[index] if index < len(found) else None
        got = pad["name"] if pad else "-"
        print(f"{side:<6} {index + 1:>5}  {want:<20} {got:<20} {pad['cell'] if pad else '-':<20} "
              f"{pad['position'] if pad else 0:>10.2f}")
        if want != got:
            misplaced += 1
            fail(f"{side} position {index + 1}: specification {want}, placed {got}")
        if pad:
            letter = side[0]
            if pad["kind"] == "supply":
                pattern = rf"u_pad_{letter}_{pad['name'].lower()}_\d+\b.*"
            else:
                port = re.escape(re.sub(r"\[(\d+)\]", r"_\1", pad["name"]))
                pattern = rf"u_pad_{letter}_{port}\..*"
            if not re.fullmatch(pattern, pad["instance"]):
                fail(f"instance {pad['instance']} does not name the {side} side and {pad['name']}")

# ---------------------------------------------------------------- completeness
spec_names = Counter(name for names in spec_order.values() for name in names)
placed_names = Counter(pad["name"] for pads in placed_order.values() for pad in pads)
for name, count in sorted(spec_names.items()):
    if name not in SUPPLY_CELLS.values() and count > 1:
        fail(f"{name} stands {count} times in the specification's pad order")
for name, count in sorted(placed_names.items()):
    if name not in SUPPLY_CELLS.values() and count > 1:
        fail(f"{name} is placed on {count} pads")
for name in sorted(set(spec_names) - set(placed_names)):
    fail(f"{name} is in the specification and on no placed pad")
for name in sorted(set(placed_names) - set(spec_names)):
    fail(f"{name} is placed and not in the specification")
for name in SUPPLY_CELLS.values():
    if spec_names[name] != placed_names[name]:
        fail(f"{name}: {spec_names[name]} pads in the specification, {placed_names[name]} placed")
instances = Counter(pad["instance"] for pads in placed_order.values() for pad in pads)
for instance, count in instances.items():
    if count > 1:
        fail(f"instance {instance} is listed {count} times")

# ---------------------------------------------------------------- spread
print()
print(f"{'side':<6} {'10.1':>5} {'order':>6} {'placed':>7} {'pitch':>9} {'least gap':>10} "
      f"{'slot error':>11}")
worst = 0.0
count_difference = 0
for side in SIDES:
    found = sorted(placed_order[side], key=lambda pad: pad["position"])
    positions = [pad["position"] for pad in found]
    counts = (table_counts.get(side), header_counts.get(side), len(found))
    numbers = [count or 0 for count in counts]
    count_difference = max(count_difference, max(numbers) - min(numbers))
    if len(set(counts)) != 1:
        fail(f"{side} side: {counts[0]} pads in section 10.1, {counts[1]} in the order, {counts[2]} placed")
    if side not in spec_pitch:
        fail(f"Pad pitch gives no {side} side")
        continue
    pitch, first = spec_pitch[side]
    errors = [position - (first + index * pitch) for index, position in enumerate(positions)]
    side_worst = max((abs(error) for error in errors), default=0.0)
    worst = max(worst, side_worst)
    gaps = [b - a for a, b in zip(positions, positions[1:])]
    least = min(gaps) if gaps else 0.0
    print(f"{side:<6} {counts[0] or 0:>5} {counts[1] or 0:>6} {counts[2]:>7} {pitch:>9.3f} {least:>10.2f} "
          f"{side_worst:>11.2f}")
    if side_worst > args.slot_tolerance_um:
        fail(f"{side} side: a pad stands {side_worst:.2f} um from its slot centre")
    if gaps and least < LEAST_PITCH_UM:
        fail(f"{side} side: two pads stand {least:.2f} um apart, less than {LEAST_PITCH_UM:.0f} um")

# ---------------------------------------------------------------- centres
if has_centre:
    for side in SIDES:
        across = {round(float(pad["row"]["y_um" if side in ("north", "south") else "x_um"]), 2)
                  for pad in placed_order[side]}
        along = [(pad["position"], float(pad["row"]["x_um" if side in ("north", "south") else "y_um"]))
                 for pad in placed_order[side]]
        if len(across) > 1:
            fail(f"{side} side: pads stand at {len(across)} different depths")
        if any(abs(a - b) > 0.005 for a, b in along):
            fail(f"{side} side: position_um and the centre disagree")
    depth = {side: float(placed_order[side][0]["row"]["y_um" if side in ("north", "south") else "x_um"])
             for side in SIDES if placed_order[side]}
    if len(depth) == 4 and not (depth["north"] > depth["south"] and depth["east"] > depth["west"]):
        fail("the sides' centres do not lie north above south and east right of west")
    print("centres: x_um and y_um agree with the sides and positions")
else:
    print("centres: no x_um and y_um columns, not compared")

# ---------------------------------------------------------------- summary
print()
print("summary")
print(f"  {'item':<34} {'count':>6} {'largest difference':>19}")
print(f"  {'pads in order, by name':<34} {sum(len(pads) for pads in placed_order.values()):>6} "
      f"{misplaced:>9} misplaced")
print(f"  {'side counts, 10.1, order, placed':<34} {len(SIDES):>6} {count_difference:>14} pads")
print(f"  {'pads against their slot centre':<34} {len(placed):>6} {worst:>16.2f} um")
if not placed:
    fail("the pad order view holds no pads")
if faults:
    print(f"FAIL check_pads: {len(faults)} faults")
    sys.exit(1)
print("PASS check_pads")
