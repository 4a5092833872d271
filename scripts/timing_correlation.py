# ============================================================================
# timing_correlation.py : flow timing against sign-off, by mode and corner
# ============================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow-log", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--agree-ps", type=float, default=20.0)
args = parser.parse_args()

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "scan_shift", "mbist")

# The final stage prints one worst slack for each scene and check.
flow = {}
with open(args.flow_log) as handle:
    for line in handle:
        match = re.match(r"\s+(\w+)_(slow|fast)\s+(setup|hold)\s+worst\s+WNS\s+(-?\d+\.\d+)\s*$", line)
        if match:
            mode, corner, check, slack = match.groups()
            flow[(mode, corner, check)] = float(slack)

with open(args.report) as handle:
    figures = json.load(handle)["figures"]

missing = []
worst = 0.0
print(f"{'mode':<11} {'corner':<6} {'check':<6} {'flow':>9} {'sign-off':>9} {'diff ps':>8}")
for mode in MODES:
    for corner, name in CORNERS.items():
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{name}_ns"
            if (mode, corner, check) not in flow or key not in figures:
                missing.append(f"{mode} {corner} {check}")
                continue
            ours = flow[(mode, corner, check)]
            theirs = figures[key]["value"] if isinstance(figures[key], dict) else figures[key]
            difference = (ours - theirs) * 1000.0
            worst = max(worst, abs(difference))
            print(f"{mode:<11} {corner:<6} {check:<6} {ours:9.3f} {theirs:9.3f} {difference:8.1f}")

if missing:
    print(f"FAIL timing-correlation: no figure for {', '.join(missing)}")
    sys.exit(1)
verdict = "within" if worst <= args.agree_ps else "outside"
print(f"largest difference {worst:.1f} ps, {verdict} the aim of {args.agree_ps:.0f} ps")
