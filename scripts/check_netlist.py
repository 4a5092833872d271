# ============================================================================
# check_netlist.py : hand-off netlist against the netlist LVS compared
# ============================================================================

import argparse
import collections
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--label", default="netlist")
parser.add_argument("--cells", action="store_true", help="print the instance count of every cell")
args = parser.parse_args()

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\[[^\]]*\]|\S")
DIRECTIONS = ("input", "output", "inout")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.assigns = collections.Counter()
        self.instances = {}
        self.faults = []
        with open(path, "rb") as handle:
            data = handle.read()
        self.sha256 = hashlib.sha256(data).hexdigest()
        self.text = data.decode()
        self.parse(self.text)

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule" and not statement:
                continue
            else:
                statement.append(token)
        if statement:
            self.faults.append(f"unterminated statement: {' '.join(statement[:8])}")
        if self.module is None:
            self.faults.append("no module")

    def statement(self, words):
        head = words[0]
        if head == "module":
            if self.module is not None:
                self.faults.append(f"second module {words[1]}")
            self.module = words[1]
            self.port_order = [word for word in words[2:] if word not in "(),"]
        elif head in DIRECTIONS or head == "wire":
            width = ""
            names = words[1:]
            if names and names[0].startswith("["):
                width, names = names[0].replace(" ", ""), names[1:]
            for name in names:
                if name == ",":
                    continue
                if head == "wire":
                    self.wires[name] = width
                else:
                    self.ports[name] = (head, width)
        elif head == "assign":
            self.assigns["".join(words[1:])] += 1
        elif re.match(r"[A-Za-z_\\]", head) and len(words) >= 3 and words[2] == "(":
            name = words[1]
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    net = []
                    index += 2
                    while index < len(words):
                        token = words[index]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        net.append(token)
                        index += 1
                    if pin in pins:
                        self.faults.append(f"pin {name}/{pin} connected twice")
                    pins[pin] = "".join(net)
                index += 1
            if name in self.instances:
                self.faults.append(f"instance {name} defined twice")
            self.instances[name] = (head, pins)
        else:
            self.faults.append(f"statement not read: {' '.join(words[:8])}")

    def cells(self):
        return collections.Counter(cell for cell, _ in self.instances.values())

    def connections(self):
        return sum(len(pins) for _, pins in self.instances.values())


handoff = Netlist(args.handoff)
signoff = Netlist(args.signoff)
differences = []


def report(kind, items, limit=5):
    items = sorted(items)
    if items:
        shown = "; ".join(items[:limit])
        more = f" (and {len(items) - limit} more)" if len(items) > limit else ""
        differences.append(f"{kind}: {len(items)}: {shown}{more}")
    return len(items)


# ---------------------------------------------------------------- parse faults
for netlist, side in ((handoff, "hand-off"), (signoff, "sign-off")):
    for fault in netlist.faults[:5]:
        differences.append(f"{side} {fault}")
    if not netlist.instances:
        differences.append(f"{side} netlist {netlist.path} has no instances")

# ---------------------------------------------------------------- text
identical = handoff.sha256 == signoff.sha256
first_line = None
if not identical:
    for number, (ours, theirs) in enumerate(zip(handoff.text.splitlines(), signoff.text.splitlines()), 1):
        if ours != theirs:
            first_line = number
            break

# ---------------------------------------------------------------- normalised
if handoff.module != signoff.module:
    differences.append(f"module {handoff.module} against {signoff.module}")
if handoff.port_order != signoff.port_order:
    differences.append("port order of the module header differs")
port_faults = report("ports", [f"{name} {handoff.ports.get(name)} against {signoff.ports.get(name)}"
                               for name in set(handoff.ports) | set(signoff.ports)
                               if handoff.ports.get(name) != signoff.ports.get(name)])
wire_faults = report("wires", [f"{name} only in {'hand-off' if name in handoff.wires else 'sign-off'}"
                               for name in set(handoff.wires) ^ set(signoff.wires)]
                     + [f"{name} width {handoff.wires[name]!r} against {signoff.wires[name]!r}"
                        for name in set(handoff.wires) & set(signoff.wires)
                        if handoff.wires[name] != signoff.wires[name]])
assign_faults = report("assigns", [f"{text} x{(handoff.assigns - signoff.assigns)[text]} only in hand-off"
                                   for text in handoff.assigns - signoff.assigns]
                       + [f"{text} x{(signoff.assigns - handoff.assigns)[text]} only in sign-off"
                          for text in signoff.assigns - handoff.assigns])
instance_faults = report("instances", [f"{name} only in {'hand-off' if name in handoff.instances else 'sign-off'}"
                                       for name in set(handoff.instances) ^ set(signoff.instances)])
cell_faults = []
pin_faults = []
for name in set(handoff.instances) & set(signoff.instances):
    cell, pins = handoff.instances[name]
    other_cell, other_pins = signoff.instances[name]
    if cell != other_cell:
        cell_faults.append(f"{name} is {cell} against {other_cell}")
    for pin in set(pins) | set(other_pins):
        if pins.get(pin) != other_pins.get(pin):
            pin_faults.append(f"{name}/{pin} on {pins.get(pin)} against {other_pins.get(pin)}")
report("instance cells", cell_faults)
report("pin connections", pin_faults)

# ---------------------------------------------------------------- summary
print(f"{args.label}: {args.handoff} against {args.signoff}")
print(f"  sha256 hand-off {handoff.sha256}")
print(f"  sha256 sign-off {signoff.sha256}")
if identical:
    print("  text identical")
else:
    orders = []
    if list(handoff.wires) != list(signoff.wires):
        orders.append("wire declarations")
    if list(handoff.instances) != list(signoff.instances):
        orders.append("instances")
    if any(list(pins) != list(signoff.instances[name][1]) for name, (_, pins) in handoff.instances.items()
           if name in signoff.instances):
        orders.append("pins within an instance")
    print(f"  text differs from line {first_line}; compared after normalisation of order (declarations, "
          "instances, pins) and whitespace")
    print(f"  order differs in: {', '.join(orders) if orders else 'nothing, whitespace alone'}")
print(f"  {'item':<16} {'hand-off':>9} {'sign-off':>9} {'differ':>7}")
rows = [("ports", len(handoff.ports), len(signoff.ports), port_faults),
        ("wires", len(handoff.wires), len(signoff.wires), wire_faults),
        ("assigns", sum(handoff.assigns.values()), sum(signoff.assigns.values()), assign_faults),
        ("instances", len(handoff.instances), len(signoff.instances), instance_faults + len(cell_faults)),
        ("connections", handoff.connections(), signoff.connections(), len(pin_faults))]
for item, ours, theirs, faults in rows:
    print(f"  {item:<16} {ours:>9} {theirs:>9} {faults:>7}")

handoff_cells = handoff.cells()
signoff_cells = signoff.cells()
count_faults = [cell for cell in set(handoff_cells) | set(signoff_cells) if handoff_cells[cell] != signoff_cells[cell]]
if args.cells or count_faults:
    print(f"  {'cell':<32} {'hand-off':>9} {'sign-off':>9}")
    for cell in sorted(set(handoff_cells) | set(signoff_cells), key=lambda cell: (-signoff_cells[cell], cell)):
        mark = "  differs" if cell in count_faults else ""
        print(f"  {cell:<32} {handoff_cells[cell]:>9} {signoff_cells[cell]:>9}{mark}")
print(f"  {len(handoff_cells)} cells, {len(handoff.instances)} instances in the hand-off netlist, "
      f"{len(signoff_cells)} cells, {len(signoff.instances)} in sign-off's")

if differences:
    for line in differences:
        print(f"  differs: {line}")
    print(f"FAIL {args.label}: {len(differences)} kinds of difference from the netlist that LVS compared")
    sys.exit(1)
print(f"PASS {args.label}: same connectivity as the netlist that LVS compared")
