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
parser.add_argument("--out", help="CSV view written on a pass")
args = parser.parse_args()

faults = []


def fail(text):
    faults.append(text)


def source(name):
    path = os.path.join(args.rtl, name)
    with open(path) as handle:
        text = handle.read()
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
                              "fields": [(31, 0, value)]}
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
    registers[address] = {"name": name, "access": "R", "reset": None, "fields": fields}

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
    for index, address in enumerate(addresses):
        label = name if len(addresses) == 1 else f"{name}{index}"
        if address in registers:
            fail(f"address {address:02X}h decoded twice")
        registers[address] = {"name": label, "access": "RW" if writable else "R", "reset": reset,
                              "fields": fields}

core = {address for addresses, _ in selects.values() for address in addresses}
if core != forwarded:
    fail(f"bridge forwards {sorted(forwarded - core)} without a core decode, "
         f"core decodes {sorted(core - forwarded)} that the bridge does not forward")


# ---------------------------------------------------------------- document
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
    rows = []
    for line in section[rules[1] + 1:rules[2]]:
        cells = [line[start:end if index + 1 < len(columns) else None].strip()
                 for index, (start, end) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows and cells[-1]:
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
        value = re.fullmatch(r"([0-9A-F]{8})h", fields)
        for index, number in enumerate(range(low, high + 1)):
            label = name if names is None else f"{names.group(1)}{int(names.group(2)) + index}"
            if number in entries:
                fail(f"{path}: address {number:02X}h listed twice")
            entries[number] = {"name": label, "access": access, "ranges": ranges or [(31, 0)],
                               "value": int(value.group(1), 16) if value else None}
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

compared = {"addresses": 0, "names": 0, "access": 0, "resets": 0, "field bits": 0}
differing = dict.fromkeys(compared, 0)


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
            differ("resets", f"{address:02X}h {theirs['name']} resets to "
                 f"{hexadecimal(ours['reset']) if ours['reset'] is not None else 'nothing known'} in the RTL, "
                 f"{hexadecimal(stated) if stated is not None else 'nothing stated'} in the document")
    # The RTL may read a packed entry as one field that the document splits,
    # so the bits that carry a value are compared, not the field bounds.
    rtl_bits = bit_mask((high, low) for high, low, _ in ours["fields"])
    document_bits = bit_mask(theirs["ranges"])
    compared["field bits"] += 1
    if rtl_bits != document_bits:
        differ("field bits", f"{address:02X}h {theirs['name']} carries bits {rtl_bits:08X}h in the RTL, {document_bits:08X}h "
             "in the document")

print(f"{'address':<8} {'name':<16} {'access':<6} {'reset':<10} fields (RTL)")
for address in sorted(registers):
    register = registers[address]
    reset = hexadecimal(register["reset"]) if register["reset"] is not None else "-"
    fields = "; ".join(f"[{high}:{low}] {name}" if high != low else f"[{high}] {name}"
                       for high, low, name in register["fields"])
    print(f"{address:02X}h      {register['name']:<16} {register['access']:<6} {reset:<10} {fields}")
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
    print(f"FAIL check-registers: {len(faults)} differences between the RTL and the document's register map")
    sys.exit(1)

if args.out:
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["address", "name", "access", "reset", "fields"])
        for address in sorted(registers):
            register = registers[address]
            writer.writerow([f"{address:02X}h", register["name"], register["access"],
                             hexadecimal(register["reset"]) if register["reset"] is not None else "",
                             "; ".join(f"[{high}:{low}] {name}" if high != low else f"[{high}] {name}"
                                       for high, low, name in register["fields"])])
    print(f"wrote {args.out}")
print(f"PASS check-registers: {len(registers)} registers of the RTL match the document's register map")
