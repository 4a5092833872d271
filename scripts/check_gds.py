# ============================================================================
# check_gds.py : hand-off GDS is the file sign-off passed
# ============================================================================

import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="hand-off GDS")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the build")
parser.add_argument("--report", required=True, help="sign-off's report.json")
parser.add_argument("--gds-input", default="build/esino_iommu/final.gds", help="GDS key in the report's inputs")
parser.add_argument("--def-input", default="build/esino_iommu/final.def", help="DEF key in the report's inputs")
parser.add_argument("--out", required=True, help="checksum file written on a pass")
args = parser.parse_args()

faults = []
rows = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------- report
report = {}
try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    faults.append(f"report not read: {error}")
inputs = report.get("inputs", {})
checks = report.get("checks", {})

verdict = report.get("verdict")
rows.append(("verdict", "PASS", str(verdict)))
if verdict not in ("PASS", "SIGNOFF PASS"):
    faults.append(f"verdict is {verdict}, not SIGNOFF PASS")
for name in ("drc", "lvs"):
    status = checks.get(name, {}).get("status")
    rows.append((f"check {name}", "pass", str(status)))
    if status != "pass":
        faults.append(f"sign-off check {name} is {status}")

# ---------------------------------------------------------------- files
for label, path, key in (("GDS", args.gds, args.gds_input), ("DEF", args.def_file, args.def_input)):
    recorded = inputs.get(key)
    if not os.path.isfile(path):
        faults.append(f"{label} {path} is missing")
        continue
    if recorded is None:
        faults.append(f"report inputs hold no {key}")
        continue
    actual = sha256(path)
    rows.append((f"{label} sha256", recorded, actual))
    if actual != recorded:
        faults.append(f"{label} {path} has sha256 {actual}, sign-off read {recorded}")
    if label == "GDS":
        gds_sha256 = actual
        gds_size = os.path.getsize(path)

# ---------------------------------------------------------------- summary
print(f"{'item':<12} {'sign-off':<64}  {'hand-off and build'}")
for item, expected, actual in rows:
    mark = "" if expected == actual else "  differs"
    print(f"{item:<12} {expected:<64}  {actual}{mark}")

if faults:
    if os.path.exists(args.out):
        os.remove(args.out)
    for fault in faults:
        print(f"  {fault}")
    print(f"FAIL check-gds: {len(faults)} faults")
    sys.exit(1)

with open(args.out, "w") as handle:
    handle.write(f"{gds_sha256}  {os.path.basename(args.gds)}\n")
print(f"wrote {args.out}")
print(f"PASS check-gds: {os.path.basename(args.gds)} ({gds_size} bytes) is the GDS that sign-off passed")
