# ============================================================================
# register_map.py : SPI register map from the RTL, against the document
# ============================================================================

import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="RTL folder")
parser.add_argument("--doc", required=True, help="document with the register map table")
parser.add_argument("--revision", required=True, choices=["01h", "02h", "03h", "04h"], help="silicon revision of the RTL")
parser.add_argument("--out", help="CSV view written on a pass")
args = parser.parse_args()

# Registers that a read clears, by revision
READ_CLEARED = {"01h": set(), "02h": {"ECC_COUNT", "UPSET_COUNT"}, "03h": {"ECC_COUNT", "UPSET_COUNT"},
                "04h": {"ECC_COUNT", "UPSET_COUNT"}}

faults = []


def fail(text):
    faults.append(text)


def source(name):
    path = os.path.join(args.rtl, name)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL check-registers: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def literal(text, constants):
    text = text.strip()
    if text in constants:
        return constants[text]
    if text in ("'0", "'{default: '0}"):
        return 0
    match = re.fullmatch(r"(\d*)'([bdh])([0-9a-fA-F_]+)", text)
    if match:
        return int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


def widths(text):
    """Declared width of every signal, ports included."""
    found = {}
    for match in re.finditer(r"\blogic\s*(\[(\d+):(\d+)\])?\s*([\w\s,]+?)\s*[;,)\n]", text):
        width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(1) else 1
        for name in re.split(r"[\s,]+", match.group(4).strip()):
            if name:
                found[name] = width
    return found


def reset_values(text, constants):
    """Values that the reset branches of a module give to its registers."""
    values = {}
    for block in re.finditer(r"if\s*\(\s*!\s*rst_n\s*\)\s*begin(.*?)end", text, re.S):
        for name, value in re.findall(r"(\w+)\s*<=\s*([^;]+);", block.group(1)):
            values.setdefault(name, []).append(literal(value, constants))
    return values


def branches(text):
    """Condition and body of every if statement."""
    found = []
    for match in re.finditer(r"\bif\s*\(", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        if depth:
            fail(f"unbalanced condition at {text[match.start():match.start() + 40]!r}")
            continue
        condition = text[match.end():index - 1]
        rest = text[index:]
        opening = re.match(r"\s*begin\b", rest)
        if not opening:
            statement = re.match(r"[^;]*;", rest)
            found.append((condition, statement.group(0) if statement else ""))
            continue
        depth = 1
        for word in re.finditer(r"\b(begin|end)\b", rest[opening.end():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                found.append((condition, rest[opening.end():opening.end() + word.start()]))
                break
        else:
            fail(f"no end to the branch of if ({condition})")
    return found


def bit_mask(ranges):
    mask = 0
    for high, low in ranges:
        mask |= ((1 << (high - low + 1)) - 1) << low
    return mask


def hexadecimal(value):
    return f"{value:08X}h"


# ---------------------------------------------------------------- RTL
package = source("esino_pkg.sv")
bridge = source("reg_bridge.sv")
regs = source("core_regs.sv")
target = source("spi_target.sv")
table = source("group_table.sv")

constants = {}
for text in (package, bridge, regs):
    for name, value in re.findall(r"localparam\s+[^=;]*?\b(\w+)\s*=\s*([^;]+);", text):
        number = literal(value, constants)
        if number is not None:
            constants[name] = number

# Command byte
read_bit = re.search(r"access_write\s*<=\s*!\s*word_in\[(\d+)\]", target)
address_bits = re.search(r"access_address\s*<=\s*word_in\[(\d+):(\d+)\]", target)
if not read_bit or not address_bits:
    fail("spi_target.sv: command byte decode not found")

registers = {}

# The bridge answers ID and STATUS itself, and a write there returns 0.
for address, value in re.findall(r"access_address\s*==\s*(7'h[0-9a-fA-F]+)\s*\)\s*begin\s*"
                                 r"result_data\s*<=\s*access_write\s*\?\s*32'h0\s*:\s*(\w+)\s*;", bridge):
    address = literal(address, constants)
    name = re.sub(r"^CHIP_|_word$", "", value).upper()
    if value in constants:
        registers[address] = {"name": name, "access": "R", "reset": constants[value],
                              "fields": [(31, 0, value)], "clears": set()}
        continue
    concatenation = re.search(rf"assign\s+{value}\s*=\s*\{{([^}}]+)\}}\s*;", bridge)
    if not concatenation:
        fail(f"reg_bridge.sv: {value} is no constant or concatenation")
        continue
    fields = []
    position = 32
    bridge_widths = widths(bridge)
    for part in [item.strip() for item in concatenation.group(1).split(",")]:
        match = re.fullmatch(r"(\d+)'b0", part)
        width = int(match.group(1)) if match else bridge_widths.get(part)
        if width is None:
            fail(f"reg_bridge.sv: width of {part} unknown")
            break
        if not match:
            fields.append((position - 1, position - width, part))
        position -= width
    if position != 0:
        fail(f"reg_bridge.sv: {value} is {32 - position} bits wide")
    registers[address] = {"name": name, "access": "R", "reset": None, "fields": fields, "clears": set()}

forwarded = set()
for low, high in re.findall(r"access_address\s*>=\s*(7'h[0-9a-fA-F]+)\s*\)\s*&&\s*"
                            r"\(\s*access_address\s*<=\s*(7'h[0-9a-fA-F]+)", bridge):
    forwarded.update(range(literal(low, constants), literal(high, constants) + 1))

# Core registers, decoded by constant address or by address bits
selects = {}
for select, name in re.findall(r"assign\s+(select_\w+)\s*=\s*reg_addr\s*==\s*(ADDR_\w+)\s*;", regs):
    selects[select] = ([constants[name]], name[len("ADDR_"):])
for select, high, low, pattern in re.findall(r"assign\s+(select_\w+)\s*=\s*reg_addr\[(\d+):(\d+)\]\s*==\s*"
                                             r"(\d+'[bh][0-9a-fA-F_]+)\s*;", regs):
    high, low = int(high), int(low)
    base = literal(pattern, constants) << low
    addresses = list(range(base, base + (1 << low)))
    selects[select] = (addresses, select[len("select_"):].upper())

regs_widths = widths(regs)
regs_branches = branches(regs)
regs_resets = reset_values(regs, constants)
table_resets = reset_values(table, constants)
for select, (addresses, name) in selects.items():
    writable = re.search(rf"reg_write\s*&&?\s*{select}\b", regs) is not None
    expression = re.search(rf"if\s*\(\s*{select}\s*\)\s*begin\s*read_value\s*=\s*([^;]+);", regs)
    if not expression:
        fail(f"core_regs.sv: no read value for {select}")
        continue
    parts = expression.group(1).strip()
    parts = [item.strip() for item in parts.strip("{}").split(",")] if parts.startswith("{") else [parts]
    fields = []
    reset = 0
    position = 32
    for part in parts:
        match = re.fullmatch(r"(\d+)'b0", part)
        bit = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", part)
        if match:
            width = int(match.group(1))
        elif bit:
            width = int(bit.group(2)) - int(bit.group(3) or bit.group(2)) + 1
        else:
            width = regs_widths.get(part)
        if width is None:
            fail(f"core_regs.sv: width of {part} unknown")
            break
        if not match:
            signal = bit.group(1) if bit else part
            fields.append((position - 1, position - width, part))
            # A register of this module, else a table output reset with its copies
            values = regs_resets.get(signal)
            if values is None and re.search(rf"output\s+logic\s*(\[[^\]]+\])?\s*{signal}\b", table):
                values = [value for name, entry in table_resets.items() if name.startswith("copy")
                          for value in entry]
            if not values or None in values or len(set(values)) != 1:
                fail(f"core_regs.sv: reset of {signal} not found")
                reset = None
            elif reset is not None:
                reset |= (values[0] & ((1 << width) - 1)) << (position - width)
        position -= width
    if position != 0:
        fail(f"core_regs.sv: read value of {select} is {32 - position} bits wide")

    # Clears by a write or a read, from the branches that name the select.
    # A read from revision 02h on keeps the events of its own edge, so any value
    # that a read assigns counts as a clear.
    signals = {re.match(r"\w+", part).group(0) for _, _, part in fields}
    write_cleared = set()
    read_changed = set()
    for signal in signals:
        write_values = []
        for condition, body in regs_branches:
            assigned = [value for target, value in re.findall(r"\b(\w+)(?:\[[^\]]*\])?\s*<=\s*([^;]+);", body)
                        if target == signal]
            if not assigned:
                continue
            words = set(re.findall(r"[A-Za-z_]\w*", condition))
            if select in words:
                if "reg_write" in words and not re.search(r"[!~]\s*reg_write\b", condition):
                    write_values += [literal(value, constants) for value in assigned]
                else:
                    read_changed.add(signal)
            elif words & {"reg_addr", "reg_req", "reg_write", "access"} or \
                    any(word.startswith("select_") for word in words):
                fail(f"core_regs.sv: {signal} is assigned under ({condition}), which was not read")
        if write_values and all(value == 0 for value in write_values):
            write_cleared.add(signal)
    clears = set()
    for action, cleared in (("write", write_cleared), ("read", read_changed)):
        if cleared == signals:
            clears.add(action)
        elif cleared:
            fail(f"core_regs.sv: a {action} to {select} changes {sorted(cleared)} "
                 f"but not {sorted(signals - cleared)}")

    for index, address in enumerate(addresses):
        label = name if len(addresses) == 1 else f"{name}{index}"
        if address in registers:
            fail(f"address {address:02X}h decoded twice")
        registers[address] = {"name": label, "access": "RW" if writable else "R", "reset": reset,
                              "fields": fields, "clears": clears}

core = {address for addresses, _ in selects.values() for address in addresses}
if core != forwarded:
    fail(f"bridge forwards {sorted(forwarded - core)} without a core decode, "
         f"core decodes {sorted(core - forwarded)} that the bridge does not forward")


# ---------------------------------------------------------------- document
def revision_cell(path, row, cell):
    """Value, clears and wording of a Fields cell in the checked revision."""
    for revision in re.findall(r"\brevision\s+(\S+)", cell):
        if revision.rstrip(",.") not in READ_CLEARED:
            fail(f"{path}: {row} names revision {revision}, which is not known")
    items = re.split(r",\s*(?:and\s+)?|\s+and\s+", cell)

    # A value, or a value for each revision
    values = [re.fullmatch(r"([0-9A-F]{8})h(?:\s+in\s+revision\s+([0-9A-F]{2}h))?", item) for item in items]
    if all(values):
        by_revision = {}
        for match in values:
            if match.group(2) in by_revision:
                fail(f"{path}: {row} gives revision {match.group(2) or 'all'} two values")
            by_revision[match.group(2)] = int(match.group(1), 16)
        value = by_revision.get(args.revision, by_revision.get(None))
        if value is None:
            fail(f"{path}: {row} gives no value for revision {args.revision}")
            return None, set(), ""
        return value, set(), hexadecimal(value)

    # Clears, as in "cleared by any write, and in revision 02h by a read"
    clears = set()
    wording = cell
    clause = re.search(r"\bcleared by (.*)$", cell)
    if clause:
        kept = []
        for item in re.split(r",\s*(?:and\s+)?|\s+and\s+", clause.group(1)):
            match = re.fullmatch(r"(?:in\s+revision\s+([0-9A-F]{2}h)\s+)?(?:by\s+)?((?:any|a)\s+(write|read))",
                                 item.strip())
            if not match:
                fail(f"{path}: {row} clause {item.strip()!r} not read")
                continue
            if match.group(1) in (None, args.revision):
                clears.add(match.group(3))
                kept.append(match.group(2))
        wording = cell[:clause.start()] + ("cleared by " + " or ".join(kept) if kept else "")
        wording = wording.rstrip(", ")
    if "revision" in wording:
        fail(f"{path}: {row} has a revision clause that was not read")
    return None, clears, wording


def document_map(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if re.match(r"\d+\.\d+\s+Register map\s*$", line)), None)
    if start is None:
        fail(f"{path}: no section Register map")
        return {}, {}, None, None
    end = next((index for index in range(start + 2, len(lines))
                if re.match(r"^(=+|-+)$", lines[index]) and lines[index - 1].strip()), len(lines)) - 1
    section = lines[start:end]
    text = " ".join(line.strip() for line in section)

    # Command byte, stated in the section before
    before = " ".join(line.strip() for line in lines[:start])
    read = re.search(r"bit (\d+) is 1 for a read", before)
    bits = re.search(r"bits (\d+):(\d+) are the register address", before)

    # Table rows between the second and third rule of '='
    table = next((index for index, line in enumerate(section) if line.strip() == ".. table:: Register map"), None)
    if table is None:
        fail(f"{path}: no table Register map")
        return {}, {}, None, None
    rules = [index for index in range(table, len(section)) if re.fullmatch(r"\s*=+(\s+=+)+\s*", section[index])]
    if len(rules) < 3:
        fail(f"{path}: table Register map is not a simple table")
        return {}, {}, None, None
    columns = [match.span() for match in re.finditer(r"=+", section[rules[0]])]
    if len(columns) != 4:
        fail(f"{path}: table Register map has {len(columns)} columns, not 4")
        return {}, {}, None, None
    rows = []
    for line in section[rules[1] + 1:rules[2]]:
        cells = [line[start:end if index + 1 < len(columns) else None].strip()
                 for index, (start, end) in enumerate(columns)]
        gaps = [line[end:columns[index + 1][0]].strip() for index, (_, end) in enumerate(columns[:-1])]
        if any(gaps) or (not cells[0] and any(cells[1:-1])) or (not rows and not cells[0] and cells[-1]):
            fail(f"{path}: table line {line.strip()!r} not read")
        elif cells[0]:
            rows.append(cells)
        elif cells[-1]:
            rows[-1][-1] += " " + cells[-1]
    entries = {}
    for address, name, access, fields in rows:
        span = re.fullmatch(r"([0-9A-F]+)h(?:\.\.([0-9A-F]+)h)?", address)
        names = re.fullmatch(r"([A-Z_]+?)(\d+)\.\.(\d+)", name)
        if not span:
            fail(f"{path}: address {address!r} not read")
            continue
        low = int(span.group(1), 16)
        high = int(span.group(2), 16) if span.group(2) else low
        if (names is None) != (low == high):
            fail(f"{path}: row {address} {name} names {'one' if names is None else 'several'} registers")
            continue
        ranges = [(int(high_bit), int(low_bit or high_bit))
                  for high_bit, low_bit in re.findall(r"\[(\d+)(?::(\d+))?\]", fields)]
        value, clears, wording = revision_cell(path, f"row {address} {name}", fields)
        for index, number in enumerate(range(low, high + 1)):
            label = name if names is None else f"{names.group(1)}{int(names.group(2)) + index}"
            if number in entries:
                fail(f"{path}: address {number:02X}h listed twice")
            entries[number] = {"name": label, "access": access, "ranges": ranges or [(31, 0)],
                               "value": value, "clears": clears, "wording": wording}
        if names and int(names.group(3)) - int(names.group(2)) != high - low:
            fail(f"{path}: {name} does not span {address}")

    # Reset values stated in the text, as in "clears every A and B register"
    # and "sets A to 0020_0000h and B and C to 0"
    resets = {}
    for group in re.findall(r"clears every ((?:[A-Z_]+ and )*[A-Z_]+) register", text):
        for name in group.split(" and "):
            resets[name] = 0
    for sentence in re.findall(r"[^.]*\bsets [A-Z_][^.]*\.", re.sub(r"\([^)]*\)", "", text)):
        for group, value in re.findall(r"((?:[A-Z][A-Z_]+ and )*[A-Z][A-Z_]+) to ([0-9A-F_]+h|\d+)\b", sentence):
            number = int(value[:-1].replace("_", ""), 16) if value.endswith("h") else int(value)
            for name in group.split(" and "):
                resets[name] = number
    return entries, resets, (int(read.group(1)) if read else None), \
        ((int(bits.group(1)), int(bits.group(2))) if bits else None)


document, stated_resets, document_read_bit, document_address_bits = document_map(args.doc)

# ---------------------------------------------------------------- compare
rows = []
if read_bit and address_bits:
    rtl_bits = (int(address_bits.group(1)), int(address_bits.group(2)))
    rows.append(("command read bit", read_bit.group(1), str(document_read_bit)))
    rows.append(("command address", f"{rtl_bits[0]}:{rtl_bits[1]}",
                 f"{document_address_bits[0]}:{document_address_bits[1]}" if document_address_bits else "None"))
    if int(read_bit.group(1)) != document_read_bit or rtl_bits != document_address_bits:
        fail("command byte differs")
    if max(registers, default=0) >= 1 << (rtl_bits[0] - rtl_bits[1] + 1):
        fail("a register lies beyond the command's address bits")

compared = {"addresses": 0, "names": 0, "access": 0, "resets": 0, "field bits": 0, "clears": 0}
differing = dict.fromkeys(compared, 0)


def actions(clears):
    return " and ".join(f"a {action}" for action in sorted(clears, reverse=True)) or "nothing"


def differ(item, text):
    differing[item] += 1
    fail(text)


for address in sorted(set(registers) | set(document)):
    ours = registers.get(address)
    theirs = document.get(address)
    if ours is None or theirs is None:
        compared["addresses"] += 1
        differ("addresses", f"{address:02X}h only in the {'RTL' if ours else 'document'}")
        continue
    compared["addresses"] += 1
    compared["names"] += 1
    if ours["name"] != theirs["name"]:
        differ("names", f"{address:02X}h is {ours['name']} in the RTL, {theirs['name']} in the document")
    compared["access"] += 1
    if ours["access"] != theirs["access"]:
        differ("access", f"{address:02X}h {theirs['name']} is {ours['access']} in the RTL, {theirs['access']} in the document")
    stated = theirs["value"] if theirs["value"] is not None else stated_resets.get(re.sub(r"\d+$", "", theirs["name"]),
                                                                                   stated_resets.get(theirs["name"]))
    if stated is not None or ours["reset"] is not None:
        compared["resets"] += 1
        if stated is None or ours["reset"] is None or stated != ours["reset"]:
            differ("resets", f"{address:02X}h {theirs['name']} {'is' if theirs['value'] is not None else 'resets to'} "
                 f"{hexadecimal(ours['reset']) if ours['reset'] is not None else 'nothing known'} in the RTL, "
                 f"{hexadecimal(stated) if stated is not None else 'nothing stated'} in the document "
                 f"for revision {args.revision}")
    # The RTL may read a packed entry as one field that the document splits,
    # so the bits that carry a value are compared, not the field bounds.
    rtl_bits = bit_mask((high, low) for high, low, _ in ours["fields"])
    document_bits = bit_mask(theirs["ranges"])
    compared["field bits"] += 1
    if rtl_bits != document_bits:
        differ("field bits", f"{address:02X}h {theirs['name']} carries bits {rtl_bits:08X}h in the RTL, {document_bits:08X}h "
             "in the document")
    compared["clears"] += 1
    if ours["clears"] != theirs["clears"]:
        differ("clears", f"{address:02X}h {theirs['name']} is cleared by {actions(ours['clears'])} in the RTL, "
             f"by {actions(theirs['clears'])} in the document for revision {args.revision}")

stated_read_clears = {entry["name"] for entry in document.values() if "read" in entry["clears"]}
if document and stated_read_clears != READ_CLEARED[args.revision]:
    fail(f"revision {args.revision} clears {', '.join(sorted(READ_CLEARED[args.revision])) or 'no register'} "
         f"by a read, the document states {', '.join(sorted(stated_read_clears)) or 'none'}")

print(f"revision {args.revision}")
print(f"{'address':<8} {'name':<16} {'access':<6} {'reset':<10} {'cleared by':<12} fields (RTL)")
for address in sorted(registers):
    register = registers[address]
    reset = hexadecimal(register["reset"]) if register["reset"] is not None else "-"
    clears = ", ".join(sorted(register["clears"], reverse=True)) or "-"
    fields = "; ".join(f"[{high}:{low}] {name}" if high != low else f"[{high}] {name}"
                       for high, low, name in register["fields"])
    print(f"{address:02X}h      {register['name']:<16} {register['access']:<6} {reset:<10} {clears:<12} {fields}")
for item, rtl, document_value in rows:
    print(f"{item:<20} RTL {rtl:<6} document {document_value}")
print(f"{'compared':<14} {'items':>6} {'differ':>6}")
for item, count in compared.items():
    print(f"{item:<14} {count:>6} {differing[item]:>6}")
if not registers or not document:
    fail("no register read from the RTL or the document")

if faults:
    for fault in faults:
        print(f"  differs: {fault}")
    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    print(f"FAIL check-registers: {len(faults)} differences between the RTL and the document's register map "
          f"for revision {args.revision}")
    sys.exit(1)

if args.out:
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["revision", "address", "name", "access", "reset", "fields", "description"])
        for address in sorted(registers):
            register = registers[address]
            writer.writerow([args.revision, f"{address:02X}h", register["name"], register["access"],
                             hexadecimal(register["reset"]) if register["reset"] is not None else "",
                             "; ".join(f"[{high}:{low}] {name}" if high != low else f"[{high}] {name}"
                                       for high, low, name in register["fields"]),
                             document[address]["wording"]])
    print(f"wrote {args.out}")
print(f"PASS check-registers: {len(registers)} registers of the RTL match the document's register map "
      f"for revision {args.revision}")
