# ============================================================================
# eco_cones.py : fan-in cones of changed registers in a netlist
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat netlist of the released layout")
parser.add_argument("--points", required=True, help="points.txt of a failed equivalence check")
parser.add_argument("--depth", type=int, default=4, help="gates shown behind each data pin")
args = parser.parse_args()

OUTPUTS = {"Q", "Y", "X", "Q_N", "GCLK", "L_HI", "L_LO"}

with open(args.netlist) as handle:
    text = handle.read()
cells = {}
drivers = {}
for cell, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = name
if not cells:
    sys.exit(f"FAIL eco_cones: no cell read from {args.netlist}")

with open(args.points) as handle:
    registers = re.findall(r"^(?:differs|unmatched) registers (\S+)$", handle.read(), re.M)
if not registers:
    sys.exit(f"FAIL eco_cones: no differing register in {args.points}")


def show(net, depth, indent, seen):
    name = drivers.get(net)
    if name is None:
        print(f"{' ' * indent}{net}: port or constant")
        return
    cell, pins = cells[name]
    inputs = " ".join(f"{pin}={value}" for pin, value in pins.items() if pin not in OUTPUTS)
    print(f"{' ' * indent}{net}: {name} {cell} {inputs}")
    if depth == 0 or name in seen or "_sdf" in cell:
        return
    seen.add(name)
    for pin, value in pins.items():
        if pin not in OUTPUTS:
            show(value, depth - 1, indent + 2, seen)


# A register of the RTL is an instance named after it, with a suffix
# where synthesis inferred it.
missing = []
for register in registers:
    escaped = "\\" + register
    found = [name for name in cells if name in (escaped, register)
             or name.startswith(escaped + "$") or name.startswith(register + "$")]
    if len(found) != 1:
        missing.append(register)
        continue
    cell, pins = cells[found[0]]
    print(f"== {register} ({cell})")
    show(pins["D"], args.depth, 2, set())
print(f"eco_cones: {len(registers) - len(missing)} of {len(registers)} registers shown")
if missing:
    sys.exit(f"FAIL eco_cones: no single register for {missing[:5]}")
