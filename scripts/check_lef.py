# ============================================================================
# check_lef.py : abstract LEF against the final DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lef", action="append", default=[])
parser.add_argument("--tolerance-um", type=float, default=0.005)
parser.add_argument("--require-pin-access", action="store_true")
args = parser.parse_args()

SIDES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


# ---------------------------------------------------------------- geometry
def grow(rect, margin_x, margin_y=None):
    if margin_y is None:
        margin_y = margin_x
    return (rect[0] - margin_x, rect[1] - margin_y, rect[2] + margin_x, rect[3] + margin_y)


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


def union(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]))


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def subtract(rect, box):
    if rect[2] <= box[0] or rect[0] >= box[2] or rect[3] <= box[1] or rect[1] >= box[3]:
        return [rect]
    pieces = []
    if rect[0] < box[0]:
        pieces.append((rect[0], rect[1], box[0], rect[3]))
    if rect[2] > box[2]:
        pieces.append((box[2], rect[1], rect[2], rect[3]))
    low_x, high_x = max(rect[0], box[0]), min(rect[2], box[2])
    if rect[1] < box[1]:
        pieces.append((low_x, rect[1], high_x, box[1]))
    if rect[3] > box[3]:
        pieces.append((low_x, box[3], high_x, rect[3]))
    return pieces


def covered(rect, boxes):
    for box in boxes:
        if inside(rect, box):
            return True
    pieces = [rect]
    for box in boxes:
        pieces = [piece for part in pieces for piece in subtract(part, box)]
        if not pieces:
            return True
    return False


def transform(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    mapping = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    points = [mapping[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def rotate(rect, orient):
    return transform(rect, orient, 0, 0)


def rule_via(cut_x, cut_y, space_x, space_y, enclosure, rows, columns, origin, offset):
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    cut = (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2)
    bottom = shift(grow(cut, enclosure[0], enclosure[1]), offset[0], offset[1])
    top = shift(grow(cut, enclosure[2], enclosure[3]), offset[2], offset[3])
    return bottom, cut, top


def um(value):
    return value / def_units


def rect_um(rect):
    return "(" + " ".join(f"{um(value):.3f}" for value in rect) + ")"


# ---------------------------------------------------------------- DEF
def read_def(path):
    design = {"name": None, "vias": {}, "components": [], "pins": {}, "blockages": [], "nets": [],
              "widths": {}, "unparsed": []}
    known_skip = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "UNITS", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY",
                  "HISTORY"}
    skip_sections = {"REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "EXTENSION"}
    sections = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "NONDEFAULTRULES"}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                keyword = words[0]
                if keyword in sections and text.endswith(";"):
                    section = keyword
                elif keyword in skip_sections:
                    section = "skip " + keyword
                elif keyword == "DESIGN":
                    design["name"] = words[1]
                elif keyword == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die_points"] = list(zip(numbers[0::2], numbers[1::2]))
                elif keyword == "END" and words[1:] == ["DESIGN"]:
                    break
                elif keyword not in known_skip:
                    design["unparsed"].append(text)
                continue
            if section.startswith("skip "):
                if words == ["END", section[5:]]:
                    section = None
                continue
            if words == ["END", section]:
                section = None
                continue
            statement.append(text)
            if text.endswith(";"):
                read_statement(design, section, " ".join(statement))
                statement = []
    return design


def read_statement(design, section, text):
    tokens = text.split()
    if tokens[0] != "-":
        design["unparsed"].append(text[:120])
        return
    if section == "NONDEFAULTRULES":
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                layer = tokens[index + 1]
                design["widths"][layer] = max(design["widths"].get(layer, 0), int(tokens[index + 3]))
        return
    if section == "VIAS":
        design["vias"][tokens[1]] = read_def_via(tokens, design)
        return
    if section == "COMPONENTS":
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                design["components"].append((tokens[1], tokens[2], int(tokens[index + 2]),
                                             int(tokens[index + 3]), tokens[index + 5]))
        return
    if section == "PINS":
        design["pins"][tokens[1]] = read_def_pin(tokens, design)
        return
    if section == "BLOCKAGES":
        if tokens[1] == "LAYER":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            design["blockages"].append((tokens[2], (numbers[0], numbers[1], numbers[2], numbers[3])))
        elif tokens[1] != "PLACEMENT":
            design["unparsed"].append(text[:120])
        return
    if section in ("SPECIALNETS", "NETS"):
        read_net(design, tokens, section == "SPECIALNETS")
        return
    if section == "FILLS":
        if tokens[1] == "LAYER":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            boxes = [("wire", tokens[2], tuple(numbers[index:index + 4])) for index in range(0, len(numbers) - 3, 4)]
            design["nets"].append(("fill", False, boxes, None))
        else:
            design["unparsed"].append(text[:120])


def read_def_via(tokens, design):
    values = {}
    shapes = defaultdict(lambda: None)
    index = 2
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            if key == "RECT":
                numbers = [int(token) for token in tokens[index + 3:index + 11] if re.fullmatch(r"-?\d+", token)]
                shapes[tokens[index + 2]] = union(shapes[tokens[index + 2]], tuple(numbers[:4]))
                index += 10
                continue
            if key == "POLYGON":
                end = index + 3
                numbers = []
                while end < len(tokens) and tokens[end] not in ("+", ";"):
                    if re.fullmatch(r"-?\d+", tokens[end]):
                        numbers.append(int(tokens[end]))
                    end += 1
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                shapes[tokens[index + 2]] = union(shapes[tokens[index + 2]], box)
                index = end
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            values[key] = tokens[index + 2:end]
            index = end
            continue
        index += 1
    if "VIARULE" in values:
        cut = [int(value) for value in values["CUTSIZE"]]
        space = [int(value) for value in values["CUTSPACING"]]
        enclosure = [int(value) for value in values["ENCLOSURE"]]
        rows, columns = [int(value) for value in values.get("ROWCOL", ["1", "1"])]
        origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
        if "PATTERN" in values:
            design["unparsed"].append(f"via {tokens[1]} with a cut pattern")
        bottom, cut_box, top = rule_via(cut[0], cut[1], space[0], space[1], enclosure, rows, columns,
                                        origin, offset)
        layers = values["LAYERS"]
        return {layers[0]: bottom, layers[1]: cut_box, layers[2]: top}
    return dict(shapes)


def read_def_pin(tokens, design):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "NET":
            pin["net"] = tokens[index + 2]
        elif key == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif key == "USE":
            pin["use"] = tokens[index + 2]
        elif key == "PORT":
            if shapes:
                pin["ports"].append(shapes)
            shapes = []
        elif key == "LAYER":
            end = index + 3
            while tokens[end] != "(":
                end += 1
            numbers = [int(token) for token in tokens[end:end + 8] if re.fullmatch(r"-?\d+", token)]
            shapes.append(("rect", tokens[index + 2], tuple(numbers[:4])))
        elif key == "POLYGON":
            end = index + 3
            numbers = []
            while tokens[end] not in ("+", ";"):
                if re.fullmatch(r"-?\d+", tokens[end]):
                    numbers.append(int(tokens[end]))
                end += 1
            box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            shapes.append(("rect", tokens[index + 2], box))
        elif key == "VIA":
            shapes.append(("via", tokens[index + 2], (int(tokens[index + 4]), int(tokens[index + 5]))))
        elif key in ("PLACED", "FIXED", "COVER"):
            place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            placed = []
            for kind, layer, value in shapes:
                if kind == "rect":
                    placed.append(("rect", layer, shift(rotate(value, place[2]), place[0], place[1])))
                else:
                    placed.append(("via", layer, (value[0] + place[0], value[1] + place[1])))
            shapes = placed
        elif key not in ("SPECIAL", "MASK", "SPACING", "DESIGNRULEWIDTH"):
            design["unparsed"].append(f"pin {tokens[1]} + {key}")
        index += 2
    if shapes:
        pin["ports"].append(shapes)
    return pin


WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def read_net(design, tokens, special):
    name = tokens[1]
    shapes = []
    index = 2
    layer = None
    width = 0
    last = None
    in_wire = False
    use = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1]
            if key in WIRE_STARTS or key == "SHIELD":
                index += 2 + (key == "SHIELD")
                layer, index, width, last = start_wire(tokens, index, special, design)
                in_wire = True
                continue
            if key in ("SHAPE", "STYLE", "MASK") and in_wire:
                if key == "STYLE":
                    design["unparsed"].append(f"net {name} wire with a style")
                index += 3
                continue
            if key in ("RECT", "POLYGON") and special:
                end = index + 3
                numbers = []
                while tokens[end] not in ("+", ";"):
                    if re.fullmatch(r"-?\d+", tokens[end]):
                        numbers.append(int(tokens[end]))
                    end += 1
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                shapes.append(("wire", tokens[index + 2], box))
                index = end
                continue
            if key == "USE":
                use = tokens[index + 2]
            in_wire = False
            index += 2
            continue
        if not in_wire:
            index += 1
            continue
        if token == "NEW":
            layer, index, width, last = start_wire(tokens, index + 1, special, design)
            continue
        if token == "(":
            values = []
            end = index + 1
            while tokens[end] != ")":
                values.append(tokens[end])
                end += 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None:
                shapes.append(("wire", layer, segment(last, point, width, special)))
            last = point
            index = end + 1
            continue
        if token == "RECT":
            numbers = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.append(("wire", layer, (last[0] + numbers[0], last[1] + numbers[1],
                                           last[0] + numbers[2], last[1] + numbers[3])))
            index += 7
            continue
        if token == "VIRTUAL":
            last = (int(tokens[index + 2]), int(tokens[index + 3]), None)
            index += 5
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "TAPER":
            index += 1
            continue
        if token == "TAPERRULE":
            index += 2
            continue
        if token == ";":
            break
        via = token
        if via not in design["vias"] and via not in tech_vias:
            design["unparsed"].append(f"net {name} via {via} is not defined")
            index += 1
            continue
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTS:
            index += 1
        repeat = (1, 1, 0, 0)
        if index < len(tokens) and tokens[index] == "DO":
            repeat = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
            index += 7
        for column in range(repeat[0]):
            for row in range(repeat[1]):
                shapes.append(("via", via, (last[0] + column * repeat[2], last[1] + row * repeat[3])))
        geometry = design["vias"].get(via) or tech_vias[via]
        other = [via_layer for via_layer in geometry
                 if via_layer != layer and layer_types.get(via_layer) == "ROUTING"]
        if other:
            layer = other[0]
        last = (last[0], last[1], None)
    design["nets"].append((name, special, shapes, use))


def start_wire(tokens, index, special, design):
    layer = tokens[index]
    index += 1
    width = 0
    if special and re.fullmatch(r"\d+", tokens[index]):
        width = int(tokens[index])
        index += 1
    elif not special:
        width = max(layer_widths.get(layer, 0), design["widths"].get(layer, 0))
    return layer, index, width, None


# Special wires end flush at their points, as the layout writes them;
# regular wires run half a width past unless the point gives an extension.
def segment(start, end, width, special):
    half = width / 2
    start_ext = start[2] if start[2] is not None else (0 if special else half)
    end_ext = end[2] if end[2] is not None else (0 if special else half)
    if start[1] == end[1]:
        low, high = (start, end) if start[0] <= end[0] else (end, start)
        low_ext = start_ext if low is start else end_ext
        high_ext = end_ext if high is end else start_ext
        return (low[0] - low_ext, start[1] - half, high[0] + high_ext, start[1] + half)
    if start[0] == end[0]:
        low, high = (start, end) if start[1] <= end[1] else (end, start)
        low_ext = start_ext if low is start else end_ext
        high_ext = end_ext if high is end else start_ext
        return (start[0] - half, low[1] - low_ext, start[0] + half, high[1] + high_ext)
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    return grow(box, half)


# ---------------------------------------------------------------- LEF
def lef_tokens(path):
    with open(path) as handle:
        text = handle.read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text) if not token.startswith("#")]


class LefReader:
    def __init__(self, path, scale):
        self.path = path
        self.scale = scale
        self.tokens = lef_tokens(path)
        self.index = 0
        self.units = None
        self.layers = []
        self.vias = {}
        self.macros = {}
        self.unparsed = []

    def word(self, offset=0):
        return self.tokens[self.index + offset].upper()

    def value(self, offset=0):
        return self.tokens[self.index + offset]

    def statement(self):
        start = self.index
        while self.tokens[self.index] != ";":
            self.index += 1
        self.index += 1
        return self.tokens[start:self.index - 1]

    def skip_block(self, name):
        while not (self.word() == "END" and self.value(1) == name):
            self.index += 1
        self.index += 2

    def dbu(self, text):
        return round(float(text) * self.scale)

    def read(self):
        statements = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK"}
        while self.index < len(self.tokens):
            word = self.word()
            if word in statements or word.startswith("ANTENNA"):
                self.statement()
            elif word == "UNITS":
                while not (self.word() == "END" and self.word(1) == "UNITS"):
                    if self.word() == "DATABASE":
                        self.units = int(float(self.value(2)))
                    self.index += 1
                self.index += 2
            elif word == "PROPERTYDEFINITIONS":
                self.skip_block("PROPERTYDEFINITIONS")
            elif word == "SPACING":
                self.skip_block("SPACING")
            elif word == "BEGINEXT":
                while self.word() != "ENDEXT":
                    self.index += 1
                self.index += 1
            elif word == "LAYER":
                self.read_layer()
            elif word == "VIA":
                self.read_via()
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                self.skip_block(self.value(1))
            elif word == "MACRO":
                self.read_macro()
            elif word == "END" and self.word(1) == "LIBRARY":
                break
            else:
                self.unparsed.append(" ".join(self.statement())[:120])

    def read_layer(self):
        name = self.value(1)
        self.index += 2
        kind = None
        width = None
        while not (self.word() == "END" and self.value(1) == name):
            if self.word() == "TYPE" and kind is None:
                kind = self.word(1)
            if self.word() == "WIDTH" and width is None and self.value(2) == ";":
                width = self.dbu(self.value(1))
            self.index += 1
        self.index += 2
        self.layers.append((name, kind, width))

    def read_via(self):
        name = self.value(1)
        self.statement_line_end()
        values = {}
        shapes = {}
        layer = None
        while not (self.word() == "END" and self.value(1) == name):
            words = self.statement()
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [self.dbu(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                shapes[layer] = union(shapes.get(layer), tuple(numbers[:4]))
            elif key == "POLYGON":
                numbers = [self.dbu(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                shapes[layer] = union(shapes.get(layer), box)
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                         "OFFSET", "PATTERN"):
                values[key] = words[1:]
            elif key not in ("RESISTANCE", "PROPERTY"):
                self.unparsed.append(f"via {name}: {' '.join(words)}")
        self.index += 2
        if "VIARULE" in values:
            cut = [self.dbu(value) for value in values["CUTSIZE"]]
            space = [self.dbu(value) for value in values["CUTSPACING"]]
            enclosure = [self.dbu(value) for value in values["ENCLOSURE"]]
            rows, columns = [int(value) for value in values.get("ROWCOL", ["1", "1"])]
            origin = [self.dbu(value) for value in values.get("ORIGIN", ["0", "0"])]
            offset = [self.dbu(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            if "PATTERN" in values:
                self.unparsed.append(f"via {name} with a cut pattern")
            bottom, cut_box, top = rule_via(cut[0], cut[1], space[0], space[1], enclosure, rows, columns,
                                            origin, offset)
            layers = values["LAYERS"]
            shapes = {layers[0]: bottom, layers[1]: cut_box, layers[2]: top}
        self.vias[name] = shapes

    def statement_line_end(self):
        # A VIA or MACRO header has no semicolon: name and optional DEFAULT or GENERATE.
        self.index += 2
        while self.word() in ("DEFAULT", "GENERATE"):
            self.index += 1

    def read_geometry(self, owner):
        shapes = []
        layer = None
        width = 0
        while self.word() != "END":
            words = self.statement()
            key = words[0].upper()
            rest = words[1:]
            if rest[:1] and rest[0].upper() == "MASK":
                rest = rest[2:]
            if key == "LAYER":
                layer = words[1]
            elif key == "WIDTH":
                width = self.dbu(words[1])
            elif key == "RECT":
                if any(word.upper() == "ITERATE" for word in rest):
                    self.unparsed.append(f"{owner}: RECT ITERATE")
                    continue
                numbers = [self.dbu(word) for word in rest[:4]]
                box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                shapes.append(("rect", layer, box))
            elif key in ("POLYGON", "PATH"):
                numbers = [self.dbu(word) for word in rest if re.fullmatch(r"-?[\d.]+", word)]
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                shapes.append(("rect", layer, grow(box, width / 2) if key == "PATH" else box))
            elif key == "VIA":
                shapes.append(("via", rest[2], (self.dbu(rest[0]), self.dbu(rest[1]))))
            elif key not in ("CLASS", "DESIGNRULEWIDTH", "SPACING"):
                self.unparsed.append(f"{owner}: {' '.join(words)}")
        self.index += 1
        return shapes

    def read_macro(self):
        name = self.value(1)
        self.index += 2
        macro = {"size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obs": [], "class": None}
        while not (self.word() == "END" and self.value(1) == name):
            word = self.word()
            if word == "PIN":
                self.read_pin(macro)
            elif word == "OBS":
                self.index += 1
                macro["obs"].extend(self.read_geometry(f"{name} OBS"))
            elif word == "DENSITY":
                while self.word() != "END":
                    self.index += 1
                self.index += 1
            else:
                words = self.statement()
                if word == "SIZE":
                    macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
                elif word == "ORIGIN":
                    macro["origin"] = (self.dbu(words[1]), self.dbu(words[2]))
                elif word == "FOREIGN":
                    macro["foreign"] = words[1:]
                elif word == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif word not in ("SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK",
                                  "POWER"):
                    self.unparsed.append(f"{name}: {' '.join(words)}")
        self.index += 2
        self.macros[name] = macro

    def read_pin(self, macro):
        name = self.value(1)
        self.index += 2
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        while not (self.word() == "END" and self.value(1) == name):
            word = self.word()
            if word == "PORT":
                self.index += 1
                pin["ports"].append(self.read_geometry(f"pin {name}"))
                continue
            words = self.statement()
            if word == "DIRECTION":
                pin["direction"] = " ".join(words[1:]).upper()
            elif word == "USE":
                pin["use"] = words[1].upper()
            elif not (word.startswith("ANTENNA") or word in ("SHAPE", "TAPERRULE", "PROPERTY", "MUSTJOIN",
                                                               "NETEXPR", "SUPPLYSENSITIVITY",
                                                               "GROUNDSENSITIVITY", "CAPACITANCE")):
                self.unparsed.append(f"pin {name}: {' '.join(words)}")
        self.index += 2
        macro["pins"][name] = pin


# ---------------------------------------------------------------- inputs
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
            break
    else:
        print(f"FAIL {args.def_file}: no UNITS DISTANCE MICRONS")
        sys.exit(1)

tech = LefReader(args.tech_lef, def_units)
tech.read()
layer_types = {name: kind for name, kind, width in tech.layers}
layer_widths = {name: width or 0 for name, kind, width in tech.layers}
layer_order = [name for name, kind, width in tech.layers if kind in ("ROUTING", "CUT")]
tech_vias = tech.vias

cells = {}
for path in args.cell_lef:
    reader = LefReader(path, def_units)
    reader.read()
    if reader.unparsed:
        fail(f"{path}: {len(reader.unparsed)} statements not understood, first: {reader.unparsed[0]}")
    cells.update(reader.macros)

abstract = LefReader(args.lef, def_units)
abstract.read()
design = read_def(args.def_file)

for reader in (tech, abstract):
    if reader.unparsed:
        fail(f"{reader.path}: {len(reader.unparsed)} statements not understood, first: {reader.unparsed[0]}")
if design["unparsed"]:
    fail(f"{args.def_file}: {len(design['unparsed'])} statements not understood, first: {design['unparsed'][0]}")

print(f"LEF  {args.lef}: UNITS DATABASE MICRONS {abstract.units}")
print(f"DEF  {args.def_file}: UNITS DISTANCE MICRONS {def_units}")
if abstract.units is None:
    fail("the abstract has no UNITS DATABASE MICRONS")
elif abstract.units % def_units:
    fail(f"the DEF's {def_units} units per micron do not divide the LEF's {abstract.units}")
tolerance = args.tolerance_um * def_units

if len(abstract.macros) != 1:
    fail(f"the abstract holds {len(abstract.macros)} macros, not one")
    sys.exit(1)
macro_name, macro = next(iter(abstract.macros.items()))

# ---------------------------------------------------------------- outline
points = design.get("die_points", [])
if len(points) != 2:
    fail(f"DIEAREA has {len(points)} points; only a rectangle is compared")
    sys.exit(1)
die = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
       max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
die_width, die_height = die[2] - die[0], die[3] - die[1]
offset_x, offset_y = die[0] + macro["origin"][0], die[1] + macro["origin"][1]

print()
print("outline")
print(f"  DEF  DESIGN {design['name']}  DIEAREA {rect_um(die)}  {um(die_width):.3f} x {um(die_height):.3f} um")
print(f"  LEF  MACRO {macro_name}  CLASS {macro['class']}  SIZE {um(macro['size'][0]):.3f} x "
      f"{um(macro['size'][1]):.3f} um  ORIGIN {um(macro['origin'][0]):.3f} {um(macro['origin'][1]):.3f}"
      f"  FOREIGN {' '.join(macro['foreign'] or ['none'])}")
size_difference = max(abs(macro["size"][0] - die_width), abs(macro["size"][1] - die_height))
if macro_name != design["name"]:
    fail(f"macro {macro_name} is not the DEF's design {design['name']}")
if size_difference > tolerance:
    fail(f"SIZE differs from DIEAREA by {um(size_difference):.3f} um")
print(f"  LEF coordinates map to the DEF by ({um(offset_x):.3f}, {um(offset_y):.3f}) um")


# ---------------------------------------------------------------- pins
def side_of(rect):
    centre_x, centre_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    distances = {"north": die[3] - centre_y, "east": die[2] - centre_x,
                 "south": centre_y - die[1], "west": centre_x - die[0]}
    ordered = sorted(distances.items(), key=lambda item: item[1])
    if ordered[1][1] - ordered[0][1] <= tolerance:
        return "corner"
    return ordered[0][0]


def via_shapes(name, point, vias):
    return [(layer, shift(box, point[0], point[1])) for layer, box in vias[name].items()]


def pin_rects(pin, vias, dx=0, dy=0):
    rects = []
    for port in pin["ports"]:
        for kind, layer, value in port:
            if kind == "rect":
                rects.append((layer, shift(value, dx, dy)))
            else:
                rects.extend(via_shapes(layer, (value[0] + dx, value[1] + dy), vias))
    return rects


all_vias = dict(tech_vias)
all_vias.update(design["vias"])
lef_vias = dict(tech_vias)
lef_vias.update(abstract.vias)

def_signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES}
def_supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in SUPPLY_USES}
lef_signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
lef_supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}

table = defaultdict(Counter)
worst_pin = 0
compared = 0
for name in sorted(set(def_signal) | set(lef_signal)):
    if name not in lef_signal:
        fail(f"pin {name} is in the DEF and missing from the LEF")
        continue
    if name not in def_signal:
        fail(f"pin {name} is in the LEF and missing from the DEF")
        continue
    ours = pin_rects(def_signal[name], all_vias)
    theirs = pin_rects(lef_signal[name], lef_vias, offset_x, offset_y)
    if not ours or not theirs:
        fail(f"pin {name} has no shape in the {'DEF' if not ours else 'LEF'}")
        continue
    compared += 1
    for source, rects in (("DEF", ours), ("LEF", theirs)):
        for layer, rect in rects:
            table[(side_of(rect), layer)][source] += 1
    if (def_signal[name]["direction"] or "").upper() != (lef_signal[name]["direction"] or "").upper():
        fail(f"pin {name} direction {def_signal[name]['direction']} in the DEF, "
             f"{lef_signal[name]['direction']} in the LEF")
    if def_signal[name]["use"].upper() != lef_signal[name]["use"]:
        fail(f"pin {name} use {def_signal[name]['use']} in the DEF, {lef_signal[name]['use']} in the LEF")
    if sorted(layer for layer, rect in ours) != sorted(layer for layer, rect in theirs):
        fail(f"pin {name} layers {sorted(layer for layer, rect in ours)} in the DEF, "
             f"{sorted(layer for layer, rect in theirs)} in the LEF")
        continue
    for (layer, rect), (other_layer, other) in zip(sorted(ours), sorted(theirs)):
        difference = max(abs(a - b) for a, b in zip(rect, other))
        worst_pin = max(worst_pin, difference)
        if difference > tolerance:
            fail(f"pin {name} on {layer}: DEF {rect_um(rect)}, LEF {rect_um(other)}")
        if side_of(rect) != side_of(other):
            fail(f"pin {name} lies on the {side_of(rect)} side in the DEF and on the {side_of(other)} side "
                 f"in the LEF")
        elif side_of(rect) == "corner":
            fail(f"pin {name} is as near to two sides")

print()
print("signal pins by side and layer")
print(f"  {'side':<7} {'layer':<10} {'DEF':>5} {'LEF':>5}")
for side in SIDES + ("corner",):
    for layer in sorted(layer for key_side, layer in table if key_side == side):
        counts = table[(side, layer)]
        print(f"  {side:<7} {layer:<10} {counts['DEF']:>5} {counts['LEF']:>5}")
        if counts["DEF"] != counts["LEF"]:
            fail(f"{side} side {layer}: {counts['DEF']} pin shapes in the DEF, {counts['LEF']} in the LEF")
total = Counter()
for counts in table.values():
    total.update(counts)
print(f"  {'all':<7} {'':<10} {total['DEF']:>5} {total['LEF']:>5}")
print(f"  pins: {len(def_signal)} signal pins in the DEF, {len(lef_signal)} in the LEF, {compared} compared, "
      f"largest difference {um(worst_pin):.3f} um (tolerance {args.tolerance_um:.3f} um)")
if compared == 0:
    fail("no signal pin was compared")

# ---------------------------------------------------------------- supplies
special_nets = {}
special_use = {}
for name, special, shapes, use in design["nets"]:
    if special:
        special_nets[name] = shapes
        special_use[name] = use


def via_signature(name, vias):
    return tuple(sorted((layer, box) for layer, box in vias[name].items()))


def shape_counter(entries, vias, dx=0, dy=0):
    rects, placed = Counter(), Counter()
    for kind, layer, value in entries:
        if kind == "rect" or kind == "wire":
            rects[(layer, tuple(round(v) for v in shift(value, dx, dy)))] += 1
        else:
            placed[(value[0] + dx, value[1] + dy, via_signature(layer, vias))] += 1
    return rects, placed


print()
print("supply pins")
print(f"  {'name':<6} {'use':<7} {'DEF pin':<8} {'DEF special net':<24} {'LEF pin':<26} {'compared'}")
supply_names = sorted(set(lef_supply) | set(def_supply) |
                      {name for name, use in special_use.items() if use in SUPPLY_USES})
worst_supply = 0
for name in supply_names:
    lef_pin = lef_supply.get(name)
    net_shapes = special_nets.get(name, [])
    def_rects, def_placed = shape_counter(net_shapes, all_vias)
    lef_entries = [entry for port in (lef_pin["ports"] if lef_pin else []) for entry in port]
    lef_rects, lef_placed = shape_counter(lef_entries, lef_vias, offset_x, offset_y)
    net_text = f"{sum(def_rects.values())} wires {sum(def_placed.values())} vias" if name in special_use \
        else "none"
    lef_text = (f"{len(lef_pin['ports'])} ports {sum(lef_rects.values())} rects {sum(lef_placed.values())} vias"
                if lef_pin else "none")
    verdict = "same shapes"
    if name in def_supply:
        fail(f"supply {name} is a DEF pin; the check compares supplies with their special nets")
    if lef_pin is None:
        fail(f"supply net {name} of the DEF has no pin in the LEF")
        verdict = "missing"
    elif name not in special_use:
        fail(f"LEF supply pin {name} has no special net in the DEF")
        verdict = "extra"
    elif special_use[name] != lef_pin["use"]:
        fail(f"supply {name} is {special_use[name]} in the DEF and {lef_pin['use']} in the LEF")
    else:
        only_def = (def_rects - lef_rects) + (def_placed - lef_placed)
        only_lef = (lef_rects - def_rects) + (lef_placed - def_placed)
        if only_def or only_lef:
            fail(f"supply {name}: {sum(only_def.values())} shapes only in the DEF, "
                 f"{sum(only_lef.values())} only in the LEF")
            verdict = "differ"
        elif not def_rects and not def_placed:
            verdict = "both empty"
    print(f"  {name:<6} {special_use.get(name) or '-':<7} {'yes' if name in def_supply else 'no':<8} "
          f"{net_text:<24} {lef_text:<26} {verdict}")

# ---------------------------------------------------------------- obstructions
obstructions = defaultdict(list)
for kind, layer, value in macro["obs"]:
    if kind == "rect":
        obstructions[layer].append(shift(value, offset_x, offset_y))
    else:
        for via_layer, box in via_shapes(layer, (value[0] + offset_x, value[1] + offset_y), lef_vias):
            obstructions[via_layer].append(box)

print()
print("obstructions of the LEF")
outside = 0
for layer in sorted(obstructions, key=lambda name: layer_order.index(name) if name in layer_order else 99):
    boxes = obstructions[layer]
    extent = None
    for box in boxes:
        extent = union(extent, box)
        if not inside(box, die):
            outside = max(outside, die[0] - box[0], die[1] - box[1], box[2] - die[2], box[3] - die[3])
            fail(f"OBS on {layer} {rect_um(box)} leaves the die")
    print(f"  {layer:<10} {len(boxes):>4} rects  extent {rect_um(extent)}")
if not obstructions:
    fail("the abstract has no OBS")


# A cut layer without an OBS of its own is closed where both metals around
# it are, because no via fits without its enclosures.
def neighbours(layer):
    position = layer_order.index(layer)
    return [name for name in layer_order[max(0, position - 1):position + 2]
            if name != layer and layer_types.get(name) == "ROUTING"]


usage = defaultdict(lambda: {"count": 0, "extent": None, "open": 0, "first": None, "sources": Counter()})


def record(layer, rect, source):
    entry = usage[layer]
    entry["count"] += 1
    entry["sources"][source] += 1
    entry["extent"] = union(entry["extent"], rect)
    boxes = obstructions.get(layer)
    if boxes and covered(rect, boxes):
        return
    if layer_types.get(layer) == "CUT" and neighbours(layer) and \
            all(obstructions.get(name) and covered(rect, obstructions[name]) for name in neighbours(layer)):
        entry["through"] = "+".join(neighbours(layer))
        return
    entry["open"] += 1
    if entry["first"] is None:
        entry["first"] = (source, rect)


for name, special, shapes, use in design["nets"]:
    source = "fill" if name == "fill" else ("special wire" if special else "wire")
    for kind, layer, value in shapes:
        if kind == "wire":
            record(layer, value, source)
        else:
            for via_layer, box in via_shapes(layer, value, all_vias):
                record(via_layer, box, "special via" if special else "via")
for name, pin in design["pins"].items():
    for layer, rect in pin_rects(pin, all_vias):
        record(layer, rect, "pin")

cell_extents = {}
missing_masters = Counter()
for instance, master, x, y, orient in design["components"]:
    if not args.cell_lef:
        break
    cell = cells.get(master)
    if cell is None:
        missing_masters[master] += 1
        continue
    if master not in cell_extents:
        extents = {}
        origin = cell["origin"]
        for pin in cell["pins"].values():
            for layer, rect in pin_rects(pin, tech_vias):
                extents[layer] = union(extents.get(layer), shift(rect, origin[0], origin[1]))
        for kind, layer, value in cell["obs"]:
            if kind == "rect":
                extents[layer] = union(extents.get(layer), shift(value, origin[0], origin[1]))
        cell_extents[master] = extents
    width, height = cell["size"]
    for layer, rect in cell_extents[master].items():
        if layer_types.get(layer) in ("ROUTING", "CUT"):
            record(layer, shift(transform(rect, orient, width, height), x, y), "cell")
for master, count in missing_masters.items():
    fail(f"master {master} of {count} instances is in no cell LEF")

print()
print("layers with shapes in the DEF against the OBS")
print(f"  {'layer':<10} {'type':<8} {'shapes':>9} {'DEF extent (um)':<42} {'OBS':<16} {'uncovered':>9}")
for layer in sorted(usage, key=lambda name: layer_order.index(name) if name in layer_order else 99):
    entry = usage[layer]
    kind = layer_types.get(layer, "?")
    if kind not in ("ROUTING", "CUT"):
        fail(f"DEF shapes on {layer}, which the technology LEF does not give as a routing or cut layer")
        continue
    if layer in obstructions:
        how = "own"
    elif "through" in entry:
        how = "via " + entry["through"]
    else:
        how = "none"
    print(f"  {layer:<10} {kind:<8} {entry['count']:>9} {rect_um(entry['extent']):<42} {how:<16} "
          f"{entry['open']:>9}")
    if entry["open"]:
        source, rect = entry["first"]
        fail(f"{entry['open']} shapes on {layer} lie outside the OBS, first a {source} at {rect_um(rect)}")
sources = Counter()
for entry in usage.values():
    sources.update(entry["sources"])
print("  shapes by source: " + ", ".join(f"{source} {count}" for source, count in sorted(sources.items())))
if not args.cell_lef:
    print("  cell, pad and macro shapes: not compared, no cell LEF given")
unused = sorted(set(obstructions) - set(usage))
if unused:
    print(f"  OBS on layers without DEF shapes: {' '.join(unused)}")
if not usage:
    fail("no DEF shape was compared with the OBS")

# ---------------------------------------------------------------- keep-out
print()
print("routing blockages of the DEF")
# The keep-out is a routing blockage of the DEF on every layer, and the
# monitor goes there after hand-off, so no OBS may reach into it.
if not design["blockages"]:
    fail("the DEF has no routing blockage, so the keep-out was not found")
for layer, rect in design["blockages"]:
    reaching = [box for box in obstructions.get(layer, [])
                if min(box[2], rect[2]) > max(box[0], rect[0]) and min(box[3], rect[3]) > max(box[1], rect[1])]
    state = "OBS reaches into it" if reaching else "open in the LEF"
    print(f"  {layer:<10} {rect_um(rect)}  {state}")
    if reaching:
        fail(f"the keep-out {rect_um(rect)} on {layer} is under the OBS {rect_um(reaching[0])}")

# ---------------------------------------------------------------- pin access
print()
print("pin access on the pin's own layer")
buried, edge = [], []
for name, pin in sorted(macro["pins"].items()):
    for layer, rect in pin_rects(pin, lef_vias, offset_x, offset_y):
        boxes = obstructions.get(layer)
        if not boxes or not covered(rect, boxes):
            continue
        if covered(grow(rect, 1), boxes):
            buried.append((name, layer))
        else:
            edge.append((name, layer))
buried_pins = sorted({name for name, layer in buried})
edge_pins = sorted({name for name, layer in edge})
print(f"  {len(edge_pins)} pins lie under the OBS of their layer and touch its boundary, "
      f"reachable only from outside the OBS")
print(f"  {len(buried_pins)} pins lie wholly inside the OBS of their layer, with no free edge")
for name in buried_pins[:20]:
    layers = sorted({layer for pin_name, layer in buried if pin_name == name})
    print(f"    {name} ({' '.join(layers)})")
if buried_pins and args.require_pin_access:
    fail(f"{len(buried_pins)} pins are covered by an OBS on their own layer")

# ---------------------------------------------------------------- summary
print()
print("summary")
print(f"  {'item':<34} {'count':>7} {'largest difference':>20}")
print(f"  {'die size against SIZE':<34} {1:>7} {um(size_difference):>17.3f} um")
print(f"  {'signal pins':<34} {compared:>7} {um(worst_pin):>17.3f} um")
print(f"  {'supply pins against special nets':<34} {len(supply_names):>7} {'exact':>20}")
print(f"  {'OBS layers':<34} {len(obstructions):>7} {um(outside):>17.3f} um out")
print(f"  {'DEF layers with shapes':<34} {len(usage):>7} "
      f"{sum(entry['open'] for entry in usage.values()):>11} uncovered")
if faults:
    print(f"FAIL check_lef: {len(faults)} faults")
    sys.exit(1)
print("PASS check_lef")
