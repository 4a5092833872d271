# ============================================================================
# check_sdc.py : hand-off constraints against those sign-off read
# ============================================================================

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="folder of DESIGN_MODE.sdc")
parser.add_argument("--design", required=True)
parser.add_argument("--timing", required=True, help="sign-off's timing folder, MODE/CORNER/effective.sdc")
parser.add_argument("--constraints", required=True, help="the project's constraints folder")
parser.add_argument("--liberty", required=True, help="first library read, which sets the units")
parser.add_argument("--pad-liberty", help="pad library, to confirm the load unit from a limit report")
parser.add_argument("--modes", nargs="+", default=["func", "scan_shift", "mbist"])
parser.add_argument("--corner", default="slow_1p08V_125C")
parser.add_argument("--tolerance", type=float, default=1e-6, help="in the libraries' units")
args = parser.parse_args()

PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3}

# Options that take a value. Every other option is a flag.
VALUE_OPTIONS = {"-name", "-period", "-waveform", "-source", "-master_clock", "-divide_by", "-multiply_by",
                 "-duty_cycle", "-edges", "-edge_shift", "-clock", "-reference_pin", "-from", "-to", "-through",
                 "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through", "-fall_through",
                 "-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                 "-input_transition_fall", "-filter", "-comment", "-mode", "-max_delay"}
DIMENSIONLESS_OPTIONS = {"-divide_by", "-multiply_by", "-duty_cycle", "-edges"}
# Positional numbers that are no time, loads in capacitance and the rest plain
CAPACITANCE_COMMANDS = {"set_load", "set_max_capacitance", "set_min_capacitance"}
PLAIN_COMMANDS = {"set_case_analysis", "set_timing_derate", "set_multicycle_path", "set_max_fanout",
                  "set_logic_zero", "set_logic_one", "set_port_fanout_number"}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
                   "get_lib_pins", "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design"}
failures = []


def fail(text):
    failures.append(text)


# ---------------------------------------------------------------- Tcl words
def split_commands(text, path):
    commands = []
    text = re.sub(r"\\\n\s*", " ", text)
    words, index, line = [], 0, 1
    while index < len(text):
        char = text[index]
        if char == "\n" or char == ";":
            if words:
                commands.append(words)
            words = []
            line += char == "\n"
            index += 1
        elif char in " \t\r":
            index += 1
        elif char == "#" and not words:
            while index < len(text) and text[index] != "\n":
                index += 1
        else:
            word, index = read_word(text, index, path)
            words.append(word)
    if words:
        commands.append(words)
    return commands


def read_word(text, index, path):
    if text[index] == "{":
        end = matching(text, index, "{", "}", path)
        return ("text", text[index + 1:end]), end + 1
    if text[index] == "[":
        end = matching(text, index, "[", "]", path)
        inner = split_commands(text[index + 1:end], path)
        if len(inner) != 1:
            raise ValueError(f"{path}: nested script of {len(inner)} commands")
        return ("command", inner[0]), end + 1
    if text[index] == '"':
        end = text.index('"', index + 1)
        return ("text", text[index + 1:end]), end + 1
    match = re.compile(r"[^\s;\[\]]+").match(text, index)
    if not match:
        raise ValueError(f"{path}: cannot read at {text[index:index + 40]!r}")
    return ("text", match.group(0)), match.end()


def matching(text, index, opening, closing, path):
    depth = 0
    for position in range(index, len(text)):
        if text[position] == opening:
            depth += 1
        elif text[position] == closing:
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f"{path}: unbalanced {opening} at {text[index:index + 40]!r}")


# ---------------------------------------------------------------- normalisation
def number(word):
    if word[0] != "text":
        return None
    try:
        return float(word[1])
    except ValueError:
        return None


def objects(word, library_names):
    """A word as a sorted tuple of (kind, name), duplicates dropped."""
    if word[0] == "text":
        return tuple(sorted({("name", item) for item in word[1].split()}))
    name, *rest = word[1]
    name = name[1]
    if name == "list":
        found = set()
        for item in rest:
            found.update(objects(item, library_names))
        return tuple(sorted(found))
    if name not in OBJECT_COMMANDS:
        raise ValueError(f"command {name} inside a constraint")
    kind = name.replace("get_", "").replace("all_", "all ")
    names = set()
    for item in rest:
        if item[0] != "text" or item[1].startswith("-"):
            raise ValueError(f"{name} with option or nested command")
        for part in item[1].split():
            if kind == "lib_cells" and "/" in part and library_names is not None:
                library, cell = part.split("/", 1)
                library_names.add(library)
                part = "*/" + cell
            names.add(part)
    if not rest:
        names.add("*")
    return tuple(sorted((kind, part) for part in names))


def normalise(words, scales, library_names):
    """(key, numbers): the key holds the command, flags, options and objects."""
    name = words[0][1]
    flags, options, positional, numbers = [], [], [], []
    index = 1
    while index < len(words):
        word = words[index]
        if word[0] == "text" and word[1].startswith("-") and number(word) is None:
            option = word[1]
            if option in VALUE_OPTIONS:
                index += 1
                value = words[index]
                amount = number(value)
                if amount is not None:
                    scale = 1.0 if option in DIMENSIONLESS_OPTIONS else scales["time"]
                    numbers.append((option, amount / scale))
                elif option == "-waveform":
                    edges = value[1].split()
                    numbers.extend((option, float(edge) / scales["time"]) for edge in edges)
                else:
                    options.append((option, objects(value, library_names)))
            else:
                flags.append(option)
        else:
            amount = number(word)
            if amount is not None:
                if name in CAPACITANCE_COMMANDS:
                    amount /= scales["capacitance"]
                elif name not in PLAIN_COMMANDS:
                    amount /= scales["time"]
                numbers.append((f"#{len(positional) + len(numbers)}", amount))
            else:
                positional.append(objects(word, library_names))
        index += 1
    key = (name, tuple(sorted(flags)), tuple(sorted(options)), tuple(positional), tuple(slot for slot, _ in numbers))
    return key, tuple(value for _, value in numbers)


def read_sdc(path, scales, library_names=None):
    """Commands of a file as {key: [numbers, ...]}, with command counts."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None, None, None
    with open(path) as handle:
        text = handle.read()
    try:
        commands = split_commands(text, path)
    except ValueError as error:
        fail(f"{path}: {error}")
        return None, None, None
    table = collections.defaultdict(list)
    counts = collections.Counter()
    units = None
    for words in commands:
        if any(word[0] != "text" and word[1][0][1] not in OBJECT_COMMANDS | {"list"} for word in words[1:]):
            fail(f"{path}: unexpected nested command in {words[0][1]}")
            continue
        if words[0][0] != "text":
            fail(f"{path}: line starting with a nested command")
            continue
        name = words[0][1]
        if name == "set_units":
            units = {words[index][1]: words[index + 1][1] for index in range(1, len(words) - 1, 2)}
            continue
        if name == "current_design":
            continue
        counts[name] += 1
        try:
            key, values = normalise(words, scales, library_names)
        except (ValueError, IndexError) as error:
            fail(f"{path}: {name} not read: {error}")
            continue
        table[key].append(values)
    if not counts:
        fail(f"{path} holds no constraint")
    return table, counts, units


def describe(key):
    name, flags, options, positional, _ = key
    parts = [name, *flags]
    for option, value in options:
        parts.append(f"{option} {show(value)}")
    parts.extend(show(value) for value in positional)
    return " ".join(parts)


def show(items):
    names = [name for _, name in items]
    text = " ".join(names[:3]) + (f" +{len(names) - 3}" if len(names) > 3 else "")
    return f"[{items[0][0]} {text}]" if items and items[0][0] != "name" else text


def compare(ours, theirs, label_ours, label_theirs):
    """Differences as text, and the largest numeric difference."""
    differences = []
    largest = 0.0
    for key in sorted(set(ours) | set(theirs), key=str):
        mine = sorted(ours.get(key, []))
        other = sorted(theirs.get(key, []))
        if len(mine) != len(other):
            differences.append(f"{describe(key)}: {len(mine)} commands in {label_ours}, "
                               f"{len(other)} in {label_theirs}")
            continue
        for values, other_values in zip(mine, other):
            for value, other_value in zip(values, other_values):
                difference = abs(value - other_value)
                largest = max(largest, difference)
                if difference > args.tolerance:
                    differences.append(f"{describe(key)}: {value:g} in {label_ours}, "
                                       f"{other_value:g} in {label_theirs}")
    return differences, largest


# ---------------------------------------------------------------- units
def liberty_units(path):
    with open(path) as handle:
        text = handle.read(200000)
    time = re.search(r'time_unit\s*:\s*"1(\w?)s"', text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w?)f\s*\)", text, re.I)
    if not time or not load:
        fail(f"{path}: no time_unit or capacitive_load_unit")
        return None
    return {"time": time.group(1).lower(), "capacitance": load.group(1).lower()}


def unit_name(prefix, ratio, quantity):
    value = PREFIXES[prefix] / ratio
    for other, scale in PREFIXES.items():
        if abs(scale / value - 1.0) < 1e-6:
            return other
    fail(f"{quantity} ratio {ratio:g} to the libraries' unit gives no unit")
    return "?"


def sdc_value(path, pattern):
    with open(path) as handle:
        for line in handle:
            match = re.match(pattern, line.strip())
            if match:
                return float(match.group(1))
    fail(f"{path}: no line matches {pattern}")
    return None


library = liberty_units(args.liberty)
if library is None:
    print(f"FAIL check-sdc: {failures[0]}")
    sys.exit(1)
print(f"libraries' units ({os.path.basename(args.liberty)}): time 1{library['time']}s, "
      f"capacitance 1{library['capacitance']}F")

# The board's load is written in the libraries' unit, so sign-off's
# set_load on the same ports gives its unit. The core period gives its
# time unit.
board_load = sdc_value(os.path.join(args.constraints, "board.sdc"), r"set_load\s+([\d.]+)\s")
signoff_scales = {}
print(f"{'mode':<11} {'quantity':<12} {'constraints':>12} {'sign-off':>12} {'ratio':>8}  sign-off unit")
for mode in args.modes:
    effective = os.path.join(args.timing, mode, args.corner, "effective.sdc")
    if not os.path.isfile(effective):
        fail(f"{effective} is missing")
        continue
    period = sdc_value(os.path.join(args.constraints, f"{mode}.sdc"), r"set\s+core_period\s+([\d.]+)")
    signoff_load = sdc_value(effective, r"set_load\s+-pin_load\s+([\d.]+)\s")
    signoff_period = sdc_value(effective, r"create_clock\s+-name\s+core_clk\s+-period\s+([\d.]+)\s")
    if None in (board_load, period, signoff_load, signoff_period):
        continue
    load_ratio = signoff_load / board_load
    time_ratio = signoff_period / period
    load_unit = unit_name(library["capacitance"], load_ratio, "capacitance")
    time_unit = unit_name(library["time"], time_ratio, "time")
    print(f"{mode:<11} {'set_load':<12} {board_load:>12g} {signoff_load:>12g} {load_ratio:>8g}  {load_unit}F")
    print(f"{mode:<11} {'core period':<12} {period:>12g} {signoff_period:>12g} {time_ratio:>8g}  {time_unit}s")
    signoff_scales[mode] = {"capacitance": load_ratio, "time": time_ratio}

# A limit in sign-off's capacitance report, against the pad library.
if args.pad_liberty and signoff_scales:
    report = os.path.join(args.timing, args.modes[0], args.corner, "max_capacitance.rpt")
    limit = None
    if os.path.isfile(report):
        with open(report) as handle:
            for line in handle:
                match = re.match(r"\S+/\S+\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+", line)
                if match:
                    limit = float(match.group(1))
                    break
    scale = signoff_scales[next(iter(signoff_scales))]["capacitance"]
    with open(args.pad_liberty) as handle:
        limits = [float(value) for value in re.findall(r"max_capacitance\s*:\s*([\d.]+)", handle.read())]
    matches = [value for value in limits if limit and abs(value * scale / limit - 1.0) < 1e-5]
    if matches:
        print(f"confirmed: limit {limit:g} in {os.path.basename(report)} is max_capacitance {matches[0]:g} "
              f"of {os.path.basename(args.pad_liberty)} times {scale:g}")
    else:
        print(f"note: the load unit is not confirmed from a limit report ({report})")

# ---------------------------------------------------------------- corners
# Each mode's corners must differ only in the library names in object lists.
corners = {}
for mode in args.modes:
    folder = os.path.join(args.timing, mode)
    corners[mode] = sorted(entry for entry in os.listdir(folder)) if os.path.isdir(folder) else []
    if args.corner not in corners[mode]:
        fail(f"{folder} has no {args.corner}")
print(f"{'mode':<11} {'corner':<18} {'commands':>8} {'differ':>6}  libraries named")
for mode in args.modes:
    scales = signoff_scales.get(mode)
    if scales is None:
        continue
    reference_names = set()
    reference, _, _ = read_sdc(os.path.join(args.timing, mode, args.corner, "effective.sdc"), scales,
                               reference_names)
    if reference is None:
        continue
    for corner in corners[mode]:
        if corner == args.corner:
            continue
        names = set()
        table, counts, _ = read_sdc(os.path.join(args.timing, mode, corner, "effective.sdc"), scales, names)
        if table is None:
            continue
        differences, _ = compare(table, reference, corner, args.corner)
        print(f"{mode:<11} {corner:<18} {sum(counts.values()):>8} {len(differences):>6}  {' '.join(sorted(names))}")
        for line in differences[:5]:
            print(f"  differs: {line}")
        if differences:
            fail(f"{mode} {corner} differs from {args.corner} in {len(differences)} constraints")
    print(f"{mode:<11} {args.corner:<18} {'':>8} {'':>6}  {' '.join(sorted(reference_names))}")

# ---------------------------------------------------------------- hand-off
print(f"{'mode':<11} {'command':<24} {'hand-off':>8} {'sign-off':>8}")
summary = []
for mode in args.modes:
    scales = signoff_scales.get(mode)
    if scales is None:
        continue
    handoff_path = os.path.join(args.handoff, f"{args.design}_{mode}.sdc")
    handoff_units = {"time": 1.0, "capacitance": 1.0}
    ours, our_counts, stated = read_sdc(handoff_path, handoff_units)
    if ours is None:
        continue
    if stated is None:
        fail(f"{handoff_path} states no units")
    else:
        expected = {"-time": library["time"] + "s", "-capacitance": library["capacitance"] + "F"}
        for option, unit in expected.items():
            if stated.get(option, "").lower() != unit.lower():
                fail(f"{handoff_path} states {option} {stated.get(option)}, the libraries use {unit}")
    effective = os.path.join(args.timing, mode, args.corner, "effective.sdc")
    theirs, their_counts, _ = read_sdc(effective, scales)
    if theirs is None:
        continue
    for name in sorted(set(our_counts) | set(their_counts)):
        mark = "  differs" if our_counts[name] != their_counts[name] else ""
        print(f"{mode:<11} {name:<24} {our_counts[name]:>8} {their_counts[name]:>8}{mark}")
    differences, largest = compare(ours, theirs, "hand-off", "sign-off")
    summary.append((mode, sum(our_counts.values()), sum(their_counts.values()), len(ours), len(differences),
                    largest))
    for line in differences[:20]:
        print(f"  {mode} differs: {line}")
    if len(differences) > 20:
        print(f"  {mode}: {len(differences) - 20} more differences")
    if differences:
        fail(f"{mode}: {len(differences)} constraints differ from sign-off's {args.corner}")

print(f"{'mode':<11} {'hand-off':>8} {'sign-off':>8} {'distinct':>8} {'differ':>6} {'largest':>10}  "
      f"(commands, largest difference in 1{library['time']}s or 1{library['capacitance']}F)")
for mode, ours, theirs, keys, differences, largest in summary:
    print(f"{mode:<11} {ours:>8} {theirs:>8} {keys:>8} {differences:>6} {largest:>10.3g}")
if len(summary) != len(args.modes):
    fail(f"{len(args.modes) - len(summary)} modes not compared")

if failures:
    for line in failures:
        print(f"  {line}")
    print(f"FAIL check-sdc: {len(failures)} faults")
    sys.exit(1)
print(f"PASS check-sdc: {len(summary)} modes match sign-off's constraints after normalisation of command "
      "order, number format, object lists and units")
