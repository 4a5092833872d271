# ============================================================================
# bad_liberty.py : damaged copies of the hand-off timing models
# ============================================================================

import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
design = os.environ.get("DESIGN", "esino_iommu")
os.makedirs(target, exist_ok=True)


def pin_block(text, pin):
    start = text.index(f'    pin("{pin}") {{')
    end = text.index("\n    }\n", start) + len("\n    }\n")
    return start, end


def timing_groups(block):
    return [match.start() for match in re.finditer(r"\n      timing\(\)\s*\{", block)] + [len(block) - 6]


def scale_numbers(values, factor):
    return re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) * factor:.5f}", values)


with open(os.path.join(source, f"{design}_slow.lib")) as handle:
    slow = handle.read()
with open(os.path.join(source, f"{design}_fast.lib")) as handle:
    fast = handle.read()

# slow: the setup of link_in_valid at half its value
start, end = pin_block(slow, "link_in_valid")
block = slow[start:end]
bounds = timing_groups(block)
for first, last in zip(bounds, bounds[1:]):
    group = block[first:last]
    if "setup_rising" in group:
        block = block[:first] + re.sub(r"values\(([^)]*)\)", lambda match: "values(" + scale_numbers(
            match.group(1), 0.5) + ")", group) + block[last:]
        break
slow = slow[:start] + block + slow[end:]

# slow: no hold arc at link_in_data[0]
start, end = pin_block(slow, "link_in_data[0]")
block = slow[start:end]
bounds = timing_groups(block)
for first, last in zip(bounds, bounds[1:]):
    if "hold_rising" in block[first:last]:
        block = block[:first] + block[last:]
        break
slow = slow[:start] + block + slow[end:]

# slow: no transition limit at link_in_valid
start, end = pin_block(slow, "link_in_valid")
slow = slow[:start] + re.sub(r"\n\s*max_transition\s*:[^;]*;", "", slow[start:end], count=1) + slow[end:]

# fast: the outbound link's delays of the slow corner, as a model written
# with both corners loaded holds them
def first_delay(text):
    start, end = pin_block(text, "link_out_data[0]")
    return float(re.search(r"cell_rise\(\w+\)\s*\{\s*values\(\"([-\d.]+)", text[start:end]).group(1))


factor = first_delay(slow) / first_delay(fast)
for bit in range(16):
    start, end = pin_block(fast, f"link_out_data[{bit}]")
    block = re.sub(r"(cell_(rise|fall)\(\w+\)\s*\{\s*values\()([^)]*)\)",
                   lambda match: match.group(1) + scale_numbers(match.group(3), factor) + ")", fast[start:end])
    fast = fast[:start] + block + fast[end:]

with open(os.path.join(target, f"{design}_slow.lib"), "w") as handle:
    handle.write(slow)
with open(os.path.join(target, f"{design}_fast.lib"), "w") as handle:
    handle.write(fast)
for name in (f"{design}_typ.lib", f"{design}.lef"):
    shutil.copyfile(os.path.join(source, name), os.path.join(target, name))
print(f"damaged models in {target}: link_in_valid setup halved and its transition limit removed, "
      f"link_in_data[0] hold removed (slow), "
      f"link_out_data delays {factor:.2f} times longer (fast)")
