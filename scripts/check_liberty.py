# ============================================================================
# check_liberty.py : hand-off timing models against flat sign-off timing
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--design", default="esino_iommu")
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--tolerance-ps", type=float, default=5.0)
parser.add_argument("--retime-ps", type=float, default=1.0)
parser.add_argument("--fast-ratio", type=float, default=0.8)
parser.add_argument("--sessions", type=int, default=2)
parser.add_argument("--timer", default="openroad -no_splash -threads 4 -exit")
parser.add_argument("--writer", required=True)
parser.add_argument("--reuse", action="store_true")
args = parser.parse_args()

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CORNER_PVT = {"slow": (1.08, 125.0), "typ": (1.2, 25.0), "fast": (1.32, -40.0)}
CORNER_RC = {"slow": "max", "typ": "nom", "fast": "min"}
VARIANTS = ["base", "crpr", "uncertainty", "multicycle", "latency", "load"]
CAUSES = {
    "retime": "re-timing",
    "drive": "driving cell left out",
    "timer": "model writer's timer",
    "crpr": "no CRPR inside the model",
    "uncertainty": "clock uncertainty",
    "multicycle": "multicycle path",
    "latency": "bound ignores clock latency",
    "load": "interpolation at the board load",
}
SDC = os.path.join(ROOT, "constraints", "func.sdc")
tolerance = args.tolerance_ps / 1000.0
failures = []


def fail(item, text):
    print(f"FAIL {item:<24} {text}")
    failures.append(item)


def finish():
    if failures:
        print(f"check_liberty: {len(failures)} failed")
        sys.exit(1)
    print("check_liberty: all passed")
    sys.exit(0)


# ---------------------------------------------------------------- inputs
models = {corner: os.path.join(args.handoff, f"{args.design}_{corner}.lib") for corner in args.corners}
abstract = os.path.join(args.handoff, f"{args.design}.lef")
timing = {corner: os.path.join(args.signoff, "timing", "func", CORNERS[corner]) for corner in args.corners}
spefs = {corner: os.path.join(args.signoff, "parasitics", f"{CORNERS[corner]}.spef") for corner in args.corners}
report = os.path.join(args.signoff, "report.json")

odb = os.path.join(args.build, "final.odb")
writer_spefs = {corner: os.path.join(args.build, f"final_{CORNER_RC[corner]}.spef") for corner in args.corners}
needed = [abstract, args.def_file, report, odb] + list(models.values()) + list(spefs.values())
needed += list(writer_spefs.values())
for corner in args.corners:
    needed += [os.path.join(timing[corner], name) for name in ("sta.tsv", "setup.rpt", "hold.rpt")]
missing = [path for path in needed if not os.path.isfile(path)]
for path in missing:
    fail("input", f"{path} is missing")
if missing:
    finish()

# The flat re-timing must read the layout that sign-off judged.
with open(report) as handle:
    inputs = json.load(handle)["inputs"]
signed_layouts = [value for key, value in inputs.items() if key.endswith("/final.def")]
with open(args.def_file, "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
if digest not in signed_layouts:
    fail("input", f"{args.def_file} is not the layout sign-off read (sha256 {digest[:12]})")
    finish()


# ---------------------------------------------------------------- Liberty
def liberty_groups(path):
    """Pins of the model's cell, each with its timing groups."""
    with open(path) as handle:
        text = handle.read()
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*(-?[\d.]+)", text)
        header[key] = float(match.group(1)) if match else None
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r"(index_\d)\s*\(\"([^\"]*)\"\)", body)}
        templates[match.group(1)] = (variables, indexes)
    pins = {}
    for match in re.finditer(r"\n    pin\(\"([^\"]+)\"\)\s*\{(.*?)\n    \}", text, re.S):
        arcs = []
        for block in re.split(r"\n      timing\(\)\s*\{", match.group(2))[1:]:
            arc = {"related_pin": None, "timing_type": None, "early": "sdf_cond" in block, "tables": {}}
            for key in ("related_pin", "timing_type"):
                found = re.search(rf"{key}\s*:\s*\"?(\w+)\"?\s*;", block)
                if found:
                    arc[key] = found.group(1)
            for name, template, body in re.findall(r"(\w+)\((\w+)\)\s*\{([^{}]*values\([^)]*\);[^{}]*)\}", block):
                variables, indexes = templates.get(template, ({}, {}))
                indexes = dict(indexes)
                for key, values in re.findall(r"(index_\d)\s*\(\"([^\"]*)\"\)", body):
                    indexes[key] = [float(value) for value in values.split(",")]
                values = re.search(r"values\(([^)]*)\)", body).group(1)
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
                arc["tables"][name] = (variables, indexes, rows)
            arcs.append(arc)
        pins[match.group(1)] = arcs
    return header, templates, pins


def interpolate(points, values, x):
    for index in range(len(points) - 1):
        if points[index] <= x <= points[index + 1] or index == len(points) - 2:
            span = points[index + 1] - points[index]
            weight = (x - points[index]) / span if span else 0.0
            return values[index] + weight * (values[index + 1] - values[index])
    return values[0]


def output_loads(variables, indexes):
    """Load index of a table, whichever of its variables takes the load."""
    for number in ("1", "2"):
        if variables.get(f"variable_{number}") == "total_output_net_capacitance":
            return indexes.get(f"index_{number}")
    return None


def clock_to_output(arc, load):
    """Latest clock-to-output of an arc at the smallest clock slew and the given load."""
    worst = None
    for name in ("cell_rise", "cell_fall"):
        if name not in arc["tables"]:
            continue
        variables, indexes, rows = arc["tables"][name]
        loads = output_loads(variables, indexes)
        if loads is None:
            continue
        values = rows[0] if variables.get("variable_2") == "total_output_net_capacitance" else [row[0] for row in rows]
        if len(rows) == 1 and len(rows[0]) == len(loads):
            values = rows[0]
        value = interpolate(loads, values, load)
        worst = value if worst is None else max(worst, value)
    return worst


with open(os.path.join(ROOT, "constraints", "board.sdc")) as handle:
    board_load = float(re.search(r"^set_load\s+([\d.]+)", handle.read(), re.M).group(1))

liberty = {}
for corner in args.corners:
    try:
        liberty[corner] = liberty_groups(models[corner])
    except (ValueError, KeyError, AttributeError) as error:
        fail(f"{corner} model", f"Liberty not read: {error}")
if len(liberty) != len(args.corners):
    finish()

# The load index of the outbound arcs gives the point that the load
# variant moves the board load onto.
index_loads = {}
for corner, (header, templates, pins) in liberty.items():
    voltage, temperature = CORNER_PVT[corner]
    if header["nom_voltage"] != voltage or header["nom_temperature"] != temperature:
        fail(f"{corner} model", f"written at {header['nom_voltage']} V and {header['nom_temperature']} C, "
             f"not at {voltage} V and {temperature} C")
    loads = set()
    for pin, arcs in pins.items():
        for arc in arcs:
            for variables, indexes, rows in arc["tables"].values():
                loads.update(output_loads(variables, indexes) or [])
    above = sorted(load for load in loads if load >= board_load)
    if not above:
        fail(f"{corner} model", f"no output load index at or above {board_load} pF")
        finish()
    index_loads[corner] = above[0] if above[0] > board_load else (above[1] if len(above) > 1 else above[0])

# ---------------------------------------------------------------- corners
# Each model must hold its own corner's delays: the clock-to-output of
# the outbound link falls from slow through typical to fast.
outbound = {}
for corner, (header, templates, pins) in liberty.items():
    values = []
    for pin, arcs in pins.items():
        if not pin.startswith("link_out_data"):
            continue
        for arc in arcs:
            if arc["timing_type"] in ("rising_edge", "falling_edge") and not arc["early"]:
                value = clock_to_output(arc, board_load)
                if value is not None:
                    values.append(value)
    if not values:
        fail(f"{corner} model", "no clock-to-output arc at link_out_data")
    else:
        outbound[corner] = max(values)

print(f"\nClock-to-output of link_out_data at {board_load:g} pF and zero clock slew (latest bit):")
print(f"{'corner':<8} {'ns':>8} {'of slow':>8}")
for corner in args.corners:
    if corner in outbound:
        share = outbound[corner] / outbound["slow"] if "slow" in outbound else float("nan")
        print(f"{corner:<8} {outbound[corner]:8.3f} {share:8.2f}")
order = [corner for corner in ("slow", "typ", "fast") if corner in outbound]
for slower, faster in zip(order, order[1:]):
    if outbound[faster] >= outbound[slower]:
        fail("corners", f"{faster} clock-to-output {outbound[faster]:.3f} ns is not below {slower}'s "
             f"{outbound[slower]:.3f} ns")
if "slow" in outbound and "fast" in outbound and outbound["fast"] > args.fast_ratio * outbound["slow"]:
    fail("corners", f"fast clock-to-output is {outbound['fast'] / outbound['slow']:.2f} of slow's "
         f"(at most {args.fast_ratio})")


# ---------------------------------------------------------------- limits
# Each model carries a transition limit on every pin, none looser than the
# design limit of the constraints.
with open(os.path.join(ROOT, "constraints", "limits.sdc")) as handle:
    match = re.search(r"^set_max_transition\s+([\d.]+)\s+\[current_design\]", handle.read(), re.M)
if not match:
    fail("limits", "no design transition limit in constraints/limits.sdc")
    finish()
design_limit = float(match.group(1))
for corner in args.corners:
    with open(models[corner]) as handle:
        text = handle.read()
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text)]
    bounds = [start for start, _ in starts[1:]] + [len(text)]
    limits = {}
    for (start, name), end in zip(starts, bounds):
        found = re.search(r"\n\s*max_transition\s*:\s*([\d.]+)\s*;", text[start:end])
        limits[name] = float(found.group(1)) if found else None
    missing = sorted(name for name, value in limits.items() if value is None)
    looser = sorted(name for name, value in limits.items() if value is not None and value > design_limit + 1e-6)
    if not limits:
        fail(f"{corner} limits", "no pin found")
    elif missing:
        fail(f"{corner} limits", f"{len(missing)} pins without a transition limit, such as {missing[0]}")
    elif looser:
        fail(f"{corner} limits", f"{len(looser)} pins looser than {design_limit:g} ns, such as {looser[0]} "
             f"({limits[looser[0]]:g} ns)")
    else:
        print(f"{corner} limits: {len(limits)} pins, transition limits {min(limits.values()):g} to "
              f"{max(limits.values()):g} ns, at most the design's {design_limit:g} ns")


# ---------------------------------------------------------------- sessions
def session(job):
    target, corner, drive = job
    name = f"{target}_{corner}_{drive}"
    table = os.path.join(args.work, name + ".tsv")
    log = os.path.join(args.work, name + ".log")
    if args.reuse and os.path.isfile(table):
        return job, 0, 0.0
    spef = writer_spefs[corner] if target == "writer" else spefs[corner]
    environment = dict(os.environ, LIBERTY_TARGET=target, LIBERTY_CORNER=corner, LIBERTY_DRIVE=str(drive),
                       LIBERTY_MODEL=os.path.abspath(models[corner]), LIBERTY_ABSTRACT=os.path.abspath(abstract),
                       LIBERTY_OUT=os.path.abspath(table), LIBERTY_INDEX_LOAD=str(index_loads[corner]),
                       LIBERTY_SPEF=os.path.abspath(spef), CHECK_DEF=os.path.abspath(args.def_file),
                       CHECK_ODB=os.path.abspath(odb), SDC_FILE=SDC)
    timer = args.writer if target == "writer" else args.timer
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(timer.split() + [os.path.join(ROOT, "scripts", "check_liberty.tcl")],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=args.work)
    return job, status, time.time() - start


os.makedirs(args.work, exist_ok=True)
JOBS = (("flat", 1), ("flat", 0), ("writer", 0), ("model", 1), ("model", 0))
jobs = [(target, corner, drive) for corner in args.corners for target, drive in JOBS]
rows = {}
directions = {}
seconds = {}
broken = len(failures)
with concurrent.futures.ThreadPoolExecutor(max_workers=args.sessions) as pool:
    for job, status, elapsed in pool.map(session, jobs):
        seconds[job] = elapsed
        name = "_".join(map(str, job))
        table = os.path.join(args.work, name + ".tsv")
        if status != 0 or not os.path.isfile(table):
            fail(name, f"timing session failed (exit {status}), see {name}.log")
            continue
        with open(table) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 10:
                    fail(name, f"unparsed line: {line.strip()}")
                    continue
                target, corner, drive, variant, port, side, clock, value, other, direction = fields
                rows[(target, corner, int(drive), variant, port, side, clock)] = float(value)
                directions[port] = direction
if len(failures) > broken:
    finish()

print("\nTiming sessions:")
for corner in args.corners:
    print(f"  {corner:<5} " + "  ".join(f"{target} {'with' if drive else 'without'} driver "
                                        f"{seconds[(target, corner, drive)]:5.1f} s" for target, drive in JOBS))


# ---------------------------------------------------------------- sign-off
def signoff_rows(corner):
    """Worst sign-off slack for each port, side and clock."""
    ports = {}
    sinks = {}
    output_clocks = {}
    slacks = []
    with open(os.path.join(timing[corner], "sta.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif fields[0] == "sink":
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "sdc" and fields[1] == "set_output_delay":
                clock = re.search(r"clocks:(\S+)", line).group(1)
                output_clocks[fields[-1].replace("ports:", "")] = clock
            elif fields[0] == "slack":
                slacks.append(fields)
    found = {}
    unparsed = []
    for fields in slacks:
        side, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
        if ports.get(startpoint) == "input":
            clock = sinks.get(endpoint.rsplit("/", 1)[0])
            key = (startpoint, side, clock)
        elif ports.get(endpoint) == "output":
            key = (endpoint, side, output_clocks.get(endpoint))
        else:
            continue
        if key[2] is None:
            unparsed.append(f"{startpoint} to {endpoint}")
            continue
        found[key] = min(found.get(key, slack), slack)
    return found, unparsed


def signoff_latency(corner):
    """Early and late latency of the forwarded clock at its port."""
    latency = {}
    for name, side in (("setup.rpt", "early"), ("hold.rpt", "late")):
        values = set()
        edge = None
        with open(os.path.join(timing[corner], name)) as handle:
            for line in handle:
                if line.startswith("Startpoint:"):
                    edge = None
                match = re.search(r"(-?[\d.]+)\s+clock link_out_clk \(rise edge\)", line)
                if match:
                    edge = float(match.group(1))
                match = re.search(r"(-?[\d.]+)\s+[\^v] link_out_clk \(out\)", line)
                if match and edge is not None:
                    values.add(round(float(match.group(1)) - edge, 4))
        if values:
            latency[("link_out_clk", side, "link_out_clk")] = (min(values) if side == "early" else max(values),
                                                               max(values) - min(values))
    return latency


# ---------------------------------------------------------------- comparison
def difference(row, model, flat):
    """Model minus flat, signed so that a positive value is the model's optimism."""
    if row[1] == "late":
        return flat - model
    return model - flat


def shares(corner, row, reference):
    """Each effect's share of the model's difference from sign-off."""
    value = lambda target, drive, variant: rows[(target, corner, drive, variant) + row]
    parts = {"retime": difference(row, value("flat", 1, "base"), reference),
             "drive": difference(row, value("model", 1, "base") - value("model", 0, "base"),
                                 value("flat", 1, "base") - value("flat", 0, "base")),
             "timer": difference(row, value("writer", 0, "base"), value("flat", 0, "base"))}
    for before, after in zip(VARIANTS, VARIANTS[1:]):
        parts[after] = difference(row, value("model", 0, before) - value("model", 0, after),
                                  value("writer", 0, before) - value("writer", 0, after))
    rest = difference(row, value("model", 0, VARIANTS[-1]), value("writer", 0, VARIANTS[-1]))

    # An effect is credited only where its experiment brings the two
    # timings closer: a model that already holds it moves apart instead.
    for name in VARIANTS[1:]:
        if abs(rest + parts[name]) < abs(rest):
            rest += parts.pop(name)
    return parts, rest


def port_order(row):
    port, side, clock = row
    match = re.match(r"(.*)\[(\d+)\]$", port)
    base, bit = (match.group(1), int(match.group(2))) if match else (port, -1)
    return (base, bit, side, clock)


CHECKS = {"max": "setup", "min": "hold", "early": "latency early", "late": "latency late"}
summary = []
for corner in args.corners:
    signed, unparsed = signoff_rows(corner)
    for text in unparsed:
        fail(f"{corner} sign-off", f"no clock found for {text}")
    latency = signoff_latency(corner)
    if ("link_out_clk", "early", "link_out_clk") not in latency or ("link_out_clk", "late", "link_out_clk") not in latency:
        fail(f"{corner} sign-off", "no forwarded clock latency in setup.rpt or hold.rpt")
    for row, (value, spread) in latency.items():
        if spread > args.retime_ps / 1000.0:
            fail(f"{corner} sign-off", f"forwarded clock latency spreads by {spread * 1000:.1f} ps")
        signed[row] = value

    flat = {key[4:]: value for key, value in rows.items() if key[:4] == ("flat", corner, 1, "base")}
    model = {key[4:]: value for key, value in rows.items() if key[:4] == ("model", corner, 1, "base")}
    if not signed or not flat or not model:
        fail(f"{corner} comparison", "nothing to compare")
        continue

    # The re-timing must reproduce sign-off before its variants can
    # explain anything.
    retime = max(abs(flat[row] - value) for row, value in signed.items() if row in flat)
    lost = sorted(row for row in signed if row not in flat)
    if retime > args.retime_ps / 1000.0 or lost:
        fail(f"{corner} re-timing", f"differs from sign-off by {retime * 1000:.2f} ps, {len(lost)} rows lost")
        continue

    print(f"\n{corner} ({CORNERS[corner]}): port slacks in ns, difference in ps (positive: the model is optimistic)")
    print(f"{'port':<18} {'check':<14} {'clock':<12} {'flat':>8} {'model':>8} {'diff':>7}  cause")
    reference = dict(flat)
    reference.update(signed)
    worst = (0.0, None)
    optimism = (0.0, None)
    failed = 0
    for row in sorted(set(reference) | set(model), key=port_order):
        port, side, clock = row
        check = CHECKS[side]
        label = f"{corner} {port} {check}"
        if row not in model:
            fail(label, f"the model has no arc for this check ({clock}); flat slack {reference[row]:.3f} ns")
            failed += 1
            continue
        if row not in reference:
            print(f"{port:<18} {check:<14} {clock:<12} {'-':>8} {model[row]:8.3f} {'-':>7}  no flat path")
            continue
        total = difference(row, model[row], reference[row])
        try:
            parts, rest = shares(corner, row, reference[row])
        except KeyError as error:
            fail(label, f"no path in a variant: {error}")
            failed += 1
            continue
        named = sorted(((value, name) for name, value in parts.items() if abs(value) >= 0.001),
                       key=lambda item: -abs(item[0]))
        causes = ", ".join(f"{CAUSES[name]} {value * 1000:+.0f}" for value, name in named)
        if abs(rest) > tolerance:
            causes += f"{', ' if causes else ''}unexplained {rest * 1000:+.0f}"
        source = "" if row in signed else "*"
        print(f"{port:<18} {check:<14} {clock:<12} {reference[row]:8.3f}{source:1}{model[row]:8.3f} "
              f"{total * 1000:7.1f}  {causes if abs(total) > tolerance else ''}")
        if abs(total) > abs(worst[0]):
            worst = (total, label)
        if total > optimism[0]:
            optimism = (total, label)
        if total > tolerance:
            fail(label, f"the model is {total * 1000:.1f} ps optimistic ({causes})")
            failed += 1
        elif total < -tolerance and abs(rest) > tolerance:
            fail(label, f"{total * 1000:.1f} ps, {rest * 1000:+.1f} ps of it unexplained")
            failed += 1
    print("* re-timed flat slack: sign-off lists each endpoint's worst path only")

    # Derates are taken off last: a check arc that keeps its slack holds
    # them, a delay arc that moves as flat timing does leaves them to the
    # top.
    moves = {}
    for row in model:
        kind = "input checks" if directions.get(row[0]) == "input" else "outputs and latency"
        try:
            step = {target: rows[(target, corner, 0, "load") + row] - rows[(target, corner, 0, "derate") + row]
                    for target in ("model", "writer")}
        except KeyError:
            continue
        moves.setdefault(kind, []).append((abs(step["writer"]), abs(step["model"]),
                                           abs(step["model"] - step["writer"])))
    for kind, values in sorted(moves.items()):
        print(f"Derates taken off, {kind}: the writer's flat timing moves by up to "
              f"{max(v[0] for v in values) * 1000:.0f} ps, the model by up to {max(v[1] for v in values) * 1000:.0f} ps, "
              f"the two moves differ by up to {max(v[2] for v in values) * 1000:.0f} ps")
    summary.append((corner, len(set(reference) & set(model)), worst, optimism, retime, failed))

# ---------------------------------------------------------------- summary
print(f"\nModel against flat timing, tolerance {args.tolerance_ps:g} ps:")
print(f"{'corner':<8} {'checks':>6} {'largest diff ps':>16} {'most optimistic ps':>19} {'re-timing ps':>13} "
      f"{'failed':>7}")
for corner, count, worst, optimism, retime, failed in summary:
    print(f"{corner:<8} {count:6d} {worst[0] * 1000:16.1f} {optimism[0] * 1000:19.1f} {retime * 1000:13.2f} "
          f"{failed:7d}")
finish()
