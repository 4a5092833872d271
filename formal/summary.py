#!/usr/bin/env python3
# ===========================================================================
# summary.py : one line per proof task, fails unless every task passed
# ===========================================================================

import re
import sys
from pathlib import Path

# task name: property, then optional kind, then address bits
verdicts = "--verdicts" in sys.argv
tasks = [argument for argument in sys.argv[1:] if argument != "--verdicts"]
lines = []
failed = 0
print(f"{'task':16s} {'property':9s} {'bits':>4s} {'engine':14s} {'result':9s} {'extent':32s} {'seconds':>7s}")
for task in tasks:
    log = Path(f"queue_{task}/logfile.txt")
    text = log.read_text() if log.exists() else ""
    done = re.search(r"DONE \((\w+), rc=\d+\)", text)
    result = done.group(1) if done else "ERROR"
    if result == "TIMEOUT" or (result == "UNKNOWN"):
        result = "UNDECIDED"
    clock = re.search(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    seconds = clock.group(1) if clock else "?"
    engine = re.search(r"engine_0 \(([^)]*)\)", text)
    engine = engine.group(1) if engine else "?"
    bits = task.rsplit("_", 1)[-1]
    name = task.split("_")[0]

    if task.startswith("wrap"):
        step = re.search(r"Reached cover statement in step (\d+)", text)
        extent = f"cover reached at step {step.group(1)}" if step else "cover not reached"
    elif result == "FAIL":
        step = re.search(r"failed assertion .* step (\d+)", text)
        extent = f"counterexample at step {step.group(1)}" if step else "counterexample"
    elif "bmc" in engine:
        config = Path(f"queue_{task}/config.sby")
        setting = re.search(r"^depth (\d+)", config.read_text(), re.M) if config.exists() else None
        extent = f"bounded, depth {setting.group(1)} steps" if setting else "bounded, depth unknown"
    elif result == "PASS":
        extent = "unbounded"
    else:
        extent = "no proof"

    if result != "PASS":
        failed = 1
    lines.append(f"{result} {task}")
    print(f"{task:16s} {name:9s} {bits:>4s} {engine:14s} {result:9s} {extent:32s} {seconds:>7s}")
if verdicts:
    print("\n".join(lines))
sys.exit(failed)
