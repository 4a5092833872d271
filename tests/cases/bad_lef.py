# ============================================================================
# bad_lef.py : abstract with a pin moved and an OBS layer removed
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

# link_in_data[0] moved from the north edge to the west edge
pin = lines.index("  PIN link_in_data[0]")
for index in range(pin, pin + 12):
    if lines[index].strip().startswith("RECT"):
        lines[index] = "        RECT  140 400 143 470 ;"
        break
else:
    sys.exit("bad_lef: no rectangle under link_in_data[0]")

# Metal3 obstruction removed
obs = lines.index("  OBS")
for index in range(obs, len(lines)):
    if lines[index].strip() == "LAYER Metal3 ;":
        del lines[index:index + 2]
        break
else:
    sys.exit("bad_lef: no Metal3 obstruction")

with open(target, "w") as handle:
    handle.write("\n".join(lines))
