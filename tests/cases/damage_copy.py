# ============================================================================
# damage_copy.py : hand-off view copies with one fault each
# ============================================================================

import json
import re
import shutil
import sys

kind, source, copy = sys.argv[1:4]


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# One pin of an instance in the middle of the netlist takes the net of the
# pin that follows it.
if kind == "netlist":
    text = read(source)
    pins = [match for match in re.finditer(r"\.(\w+)\(([^()]+)\)", text)]
    index = len(pins) // 2
    while pins[index].group(2) == pins[index + 1].group(2):
        index += 1
    victim, other = pins[index], pins[index + 1]
    write(copy, text[:victim.start(2)] + other.group(2) + text[victim.end(2):])
    print(f"pin .{victim.group(1)} moved from {victim.group(2)} to {other.group(2)}")

# The first input delay of the file is 0.1 ns later.
elif kind == "sdc":
    text = read(source)
    match = re.search(r"^set_input_delay (\S+)", text, re.M)
    value = float(match.group(1)) + 0.1
    write(copy, text[:match.start(1)] + f"{value:.6f}" + text[match.end(1):])
    print(f"{match.group(0)} set to {value:.6f}")

# Sign-off's record of the GDS names another file.
elif kind == "report":
    report = json.loads(read(source))
    key = sys.argv[4]
    digest = report["inputs"][key]
    report["inputs"][key] = digest[:-1] + ("0" if digest[-1] != "0" else "1")
    write(copy, json.dumps(report, indent=1))
    print(f"{key} recorded as {report['inputs'][key]}")

# One byte in the middle of the GDS is changed.
elif kind == "gds":
    shutil.copyfile(source, copy)
    with open(copy, "r+b") as handle:
        handle.seek(0, 2)
        middle = handle.tell() // 2
        handle.seek(middle)
        byte = handle.read(1)[0]
        handle.seek(middle)
        handle.write(bytes([byte ^ 0x01]))
    print(f"byte {middle} changed from {byte:02x} to {byte ^ 0x01:02x}")

# The ECC_COUNT row of the register map moves to address 05h.
elif kind == "document":
    text = read(source)
    damaged, count = re.subn(r"^(\s+)03h(\s+ECC_COUNT)", r"\g<1>05h\g<2>", text, flags=re.M)
    if count != 1:
        sys.exit("no ECC_COUNT row at 03h")
    write(copy, damaged)
    print("ECC_COUNT listed at 05h")

# The UPSET_COUNT row of the register map loses its read clear.
elif kind == "document-read":
    text = read(source)
    damaged, count = re.subn(r"(group-table copies disagreed,\s+saturating, cleared by any write)"
                             r", and\s+in revision 02h by a read", r"\g<1>", text)
    if count != 1:
        sys.exit("no read clear in the UPSET_COUNT row")
    write(copy, damaged)
    print("UPSET_COUNT row without its read clear")

# A copy of an RTL folder whose UPSET_COUNT is no longer cleared by a read.
elif kind == "rtl-read":
    shutil.copytree(source, copy, dirs_exist_ok=True)
    text = read(f"{copy}/core_regs.sv")
    damaged, count = re.subn(r"\n\s*end else if \(access && select_upset\) begin\n[^\n]*\n", "\n", text)
    if count != 1:
        sys.exit("no read branch of UPSET_COUNT in core_regs.sv")
    write(f"{copy}/core_regs.sv", damaged)
    print("read branch of UPSET_COUNT removed")

else:
    sys.exit(f"unknown kind {kind}")
