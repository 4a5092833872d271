# ============================================================================
# eco_route_def.py : hold untouched nets, splice rerouted ones
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["hold", "splice"])
parser.add_argument("--def", dest="def_file", required=True, help="DEF after the edit")
parser.add_argument("--nets", required=True, help="nets to route, one a line")
parser.add_argument("--free", help="nets left to the router with their wiring, one a line")
parser.add_argument("--tech-lef", help="technology LEF, for the wire widths (hold)")
parser.add_argument("--routed", help="DEF in which the listed nets were routed (splice)")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"FAIL eco_route_def: {text}")


def read_sections(path):
    """The DEF as head, special nets, nets and tail, with the nets as entries."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    if match is None or special is None:
        fail(f"{path} has no NETS or SPECIALNETS section")
    entries = re.findall(r"^\s*- .*?;\s*$", match.group(2), re.S | re.M)
    if len(entries) != int(match.group(1)):
        fail(f"{path}: {len(entries)} nets read, {match.group(1)} declared")
    nets = {}
    for entry in entries:
        nets[entry.split()[1]] = entry
    special_entries = re.findall(r"^\s*- .*?;\s*$", special.group(2), re.S | re.M)
    return text, special, special_entries, match, nets


def layer_widths(path):
    widths = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            widths[name] = round(float(width.group(1)) * 1000)
    return widths


def read_list(path):
    if path is None:
        return set()
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except FileNotFoundError:
        return set()


routed_names = read_list(args.nets)
free_names = read_list(args.free)
if not routed_names:
    fail(f"no nets to route in {args.nets}")

# ---------------------------------------------------------------- hold
# Every other routed net becomes a special net with the same pins and the
# same shapes, which the router keeps as they are and routes around. A
# regular wire reaches half its width past each end point unless the
# point gives its own extension; a special one stops at its points.
def special_wiring(entry, widths):
    statements = re.split(r"\s(?=\+ ROUTED |NEW )", entry.rstrip(" ;\n"))
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", statements[0])
    lines = []
    for statement in statements[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        tokens = tokens[2:] if tokens[0] == "+" else tokens[1:]
        layer = tokens.pop(0)
        if layer not in widths:
            fail(f"layer {layer} has no width, in {head.split()[1]}")
        width = widths[layer]
        while tokens and tokens[0] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            tokens = tokens[2:] if tokens[0] in ("TAPERRULE", "STYLE", "MASK") else tokens[1:]
        points = []
        previous = (None, None)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = previous
                box = (x + dx1, y + dy1, x + dx2, y + dy2)
                lines.append(rectangle(layer, box))
                index += 7
            elif token == "VIRTUAL":
                fail(f"virtual point in {head.split()[1]}")
            else:
                if index != len(tokens) - 1:
                    fail(f"via {token} inside a path of {head.split()[1]}")
                x, y = previous
                lines.append(f"NEW {layer} 0 ( {x} {y} ) {token}")
                index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if y1 == y2:
                left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                lines.append(f"NEW {layer} {width} ( {left} {y1} ) ( {right} {y1} )")
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                lines.append(f"NEW {layer} {width} ( {x1} {low} ) ( {x1} {high} )")
            else:
                fail(f"diagonal wire in {head.split()[1]}")
    if not lines:
        return head
    lines[0] = "+ ROUTED " + lines[0][4:]
    return head + "\n      " + "\n      ".join(lines)


# A patch is drawn as a path along its longer side, one unit wider where
# its width is odd, so that the held shape covers it.
def rectangle(layer, box):
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1:
        width = y2 - y1 + (y2 - y1) % 2
        middle = (y1 + y2) // 2
        return f"NEW {layer} {width} ( {x1} {middle} ) ( {x2} {middle} )"
    width = x2 - x1 + (x2 - x1) % 2
    middle = (x1 + x2) // 2
    return f"NEW {layer} {width} ( {middle} {y1} ) ( {middle} {y2} )"


def hold():
    widths = layer_widths(args.tech_lef)
    text, special, special_entries, nets_match, nets = read_sections(args.def_file)
    missing = routed_names - set(nets)
    if missing:
        fail(f"nets to route not in the DEF: {sorted(missing)[:5]}")
    kept, held = [], []
    for name, entry in nets.items():
        if name in routed_names or name in free_names or "+ ROUTED" not in entry:
            kept.append(entry)
        else:
            held.append(special_wiring(entry, widths).rstrip() + " ;")
    special_text = f"SPECIALNETS {len(special_entries) + len(held)} ;\n" + "\n".join(
        [entry.rstrip() for entry in special_entries] + held) + "\nEND SPECIALNETS\n"
    nets_text = f"NETS {len(kept)} ;\n" + "\n".join(entry.rstrip() for entry in kept) + "\nEND NETS\n"
    text = text[:special.start()] + special_text + text[special.end():nets_match.start()] + nets_text \
        + text[nets_match.end():]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_route_def: {len(held)} nets held as special wiring, {len(kept)} left to the router, "
          f"{len(routed_names)} of them to route and {len(free_names)} free to move")


# ---------------------------------------------------------------- splice
def pins(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0]))


# The routed nets' entries replace theirs in the edited DEF, whose other
# nets keep their wiring exactly.
def splice():
    text, special, special_entries, nets_match, nets = read_sections(args.def_file)
    routed = read_sections(args.routed)[4]
    # A net left with its driver alone, as a spare tie whose loads the
    # change took, has nothing to route.
    for name in sorted(routed_names | free_names):
        if name not in routed:
            fail(f"net {name} is not in the routed DEF")
        if "+ ROUTED" not in routed[name] and len(pins(routed[name])) > 1:
            fail(f"net {name} was not routed")
        if pins(nets.get(name, "")) != pins(routed[name]):
            fail(f"net {name} has other pins in the routed DEF")
        nets[name] = routed[name]
    nets_text = f"NETS {len(nets)} ;\n" + "\n".join(entry.rstrip() for entry in nets.values()) + "\nEND NETS\n"
    with open(args.out, "w") as handle:
        handle.write(text[:nets_match.start()] + nets_text + text[nets_match.end():])
    print(f"eco_route_def: {len(routed_names)} routed and {len(free_names)} moved nets spliced into {args.out}")


hold() if args.step == "hold" else splice()
