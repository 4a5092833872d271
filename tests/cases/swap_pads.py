# ============================================================================
# swap_pads.py : pad order view with two north pads swapped
# ============================================================================

import csv
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, newline="") as handle:
    reader = csv.DictReader(handle)
    columns = reader.fieldnames
    rows = list(reader)

# link_in_data[3] and link_in_data[4] trade places, positions kept
first, second = [index for index, row in enumerate(rows) if row["net"] in ("link_in_data[3]", "link_in_data[4]")]
for column in ("instance", "cell", "net"):
    rows[first][column], rows[second][column] = rows[second][column], rows[first][column]

with open(target, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
