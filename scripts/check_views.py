#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Read-back of a revision's hand-off views
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb

# A model figure may differ from the routed netlist's by these amounts, in
# ns. An optimistic figure could hide a miss at the top, so it is held near
# the lookup error of the model (at most 0.8 ps on the views of both
# revisions at commit 27ce44c). A pessimistic one only costs margin, and
# there the same models asked link2_valid for up to 17.5 ps more hold than
# the netlist, 33.0 ps on an earlier base layout, because the model writer's
# timer shortens the early delay of a gate whose two inputs carry one signal
# and this timer does not. A wrong corner or a scaled arc moves a figure by
# 100 ps or more.
OPTIMISTIC_NS = 0.015
PESSIMISTIC_NS = 0.050

# The reset pins are bounded by set_max_delay -ignore_clock_latency, which
# a model arc measured from the clock pin can't carry, so the model's figure
# exceeds the netlist's by the clock latency at the synchronizers.
UNCOMPARED = {("reset_in", "setup_arrival")}

CORNERS = {"slow_1p08V_125C": "SLOW", "typ_1p20V_25C": "TYP", "fast_1p32V_m40C": "FAST"}
MODES = ("func", "shift")
PIN_HEADER = "name direction edge layer x1 y1 x2 y2".split()

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--model-sdc", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--layout-tool", required=True)
parser.add_argument("--timer", required=True)
arguments = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
shutil.rmtree(arguments.work, ignore_errors=True)
os.makedirs(arguments.work)
results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'}  {name:<34} {detail}")
    return passed


def view(suffix):
    return os.path.join(arguments.views, arguments.top + suffix)


# ============================================================================
# Views present
# ============================================================================
views = [".gds", ".lef", ".v", "_pg.v", "_pins.txt"]
views += [f"_{corner}{kind}" for corner in CORNERS for kind in (".lib", ".spef")]
views += [f"_{mode}.sdc" for mode in MODES]
for suffix in views:
    path = view(suffix)
    check(f"view {os.path.basename(path)}", os.path.isfile(path) and os.path.getsize(path) > 0,
          "" if os.path.isfile(path) else "missing")

settings = dict(re.findall(r"^set env\((\w+)\) \{(.*)\}$", open(arguments.settings).read(), re.M))


# ============================================================================
# Tool runs
# ============================================================================
def run(name, command, environment):
    """Runs one tool session. Its log must hold no error, nor any complaint
    about a view or a numbered line of a file."""
    log = os.path.join(arguments.work, name + ".log")
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    complaints = []
    for line in open(log, errors="replace"):
        if re.search(r"\b(error|ERROR|Error)\b", line) or (
                re.search(r"warning", line, re.I) and re.search(r"line \d+|" + re.escape(arguments.top), line)):
            complaints.append(line.strip())
    check(f"run {name}", status == 0 and not complaints,
          f"{time.time() - start:.0f} s" + (f", exit {status}" if status else "")
          + (f", {len(complaints)} complaints, first: {complaints[0]}" if complaints else ""))
    return status == 0 and not complaints


def layout_run(name, source):
    environment = {"FLOW_SETTINGS": arguments.settings, "LAYOUT_TOP": arguments.top,
                   "LAYOUT_PINS": os.path.join(arguments.work, name + "_pins.txt"),
                   "LAYOUT_FACTS": os.path.join(arguments.work, name + "_facts.txt"), **source}
    command = shlex.split(arguments.layout_tool) + [os.path.join(here, "view_layout.tcl")]
    return run(name, command, environment)


def netlist_run(name, source):
    environment = {"FLOW_SETTINGS": arguments.settings, "NETLIST_TOP": arguments.top,
                   "NETLIST_FACTS": os.path.join(arguments.work, name + ".txt"), **source}
    command = shlex.split(arguments.layout_tool) + [os.path.join(here, "view_netlist.tcl")]
    return run(name, command, environment)


def timing_run(name, source):
    environment = {"TIMING_TOP": arguments.top, "TIMING_SDC": arguments.model_sdc,
                   "TIMING_FIGURES": os.path.join(arguments.work, name + ".txt"), **source}
    environment = {key: value for key, value in environment.items() if value is not None}
    command = shlex.split(arguments.timer) + [os.path.join(here, "view_timing.tcl")]
    return run(name, command, environment)


# Two sessions at a time, the layout tool's first. The layout tool links
# both netlists, and the timer reads each mode's constraints on the netlist
# for their errors alone.
jobs = {"database": (layout_run, {"LAYOUT_DB": arguments.database}),
        "lef": (layout_run, {"LAYOUT_LEF": view(".lef")}),
        "netlist": (netlist_run, {"NETLIST_FILE": view(".v")}),
        "pg_netlist": (netlist_run, {"NETLIST_FILE": view("_pg.v")})}
for corner, kind in CORNERS.items():
    jobs[f"model_{corner}"] = (timing_run, {"TIMING_MODEL": view(f"_{corner}.lib")})
    jobs[f"netlist_{corner}"] = (timing_run, {"TIMING_LIBS": settings[f"{kind}_LIB_FILES"],
                                              "TIMING_NETLIST": view(".v"),
                                              "TIMING_SPEF": view(f"_{corner}.spef")})
for mode in MODES:
    jobs[f"sdc_{mode}"] = (timing_run, {"TIMING_LIBS": settings["TYP_LIB_FILES"], "TIMING_NETLIST": view(".v"),
                                        "TIMING_SDC": view(f"_{mode}.sdc"), "TIMING_FIGURES": None})
with ThreadPoolExecutor(max_workers=2) as pool:
    futures = {name: pool.submit(function, name, source) for name, (function, source) in jobs.items()}
ran = {name: future.result() for name, future in futures.items()}


# ============================================================================
# Readers
# ============================================================================
def nm(value):
    return round(float(value) * 1000)


def read_pin_table(path):
    """name -> sorted [(direction, edge, layer, x1, y1, x2, y2)], or None if
    a line can't be parsed."""
    pins = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != PIN_HEADER:
        check(f"parse {os.path.basename(path)}", False, "no header line")
        return None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 8 or not all(re.fullmatch(r"-?\d+\.\d{3}", value) for value in fields[4:]):
            check(f"parse {os.path.basename(path)}", False, f"line {number}: {line!r}")
            return None
        pins.setdefault(fields[0], []).append((*fields[1:4], *(nm(value) for value in fields[4:])))
    return {name: sorted(shapes) for name, shapes in pins.items()}


def read_facts(path):
    die, layers = None, set()
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "die":
            die = tuple(nm(value) for value in fields[1:])
        elif len(fields) == 3 and fields[0] == "layer":
            layers.add((fields[1], fields[2]))
        else:
            check(f"parse {os.path.basename(path)}", False, f"line {line!r}")
    return die, layers


def read_layer_map(path):
    """Layer name -> GDS numbers of its drawing, pin, label and LEF
    obstruction shapes, from the platform's stream map, and the die outline."""
    layers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
            continue
        name, purposes, number = fields[0], set(fields[1].split(",")), (int(fields[2]), int(fields[3]))
        if name == "DIEAREA":
            layers["die"] = {"outline": number}
        elif name == "NAME":
            layers.setdefault(fields[1].split("/")[0], {})["label"] = number
        elif purposes == {"PIN", "LEFPIN"}:
            layers.setdefault(name, {})["pin"] = number
        elif "LEFOBS" in purposes:
            layers.setdefault(name, {})["obstruction"] = number
        elif purposes & {"NET", "VIA"}:
            layers.setdefault(name, {})["drawing"] = number
    return layers


def read_stream(path, layer_map):
    """Die, pins as name -> sorted [(layer, x1, y1, x2, y2)], labels, and the
    layers that hold shapes anywhere below the top cell."""
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.map_file = os.path.join(settings["PLATFORM_DIR"], "sg13g2.map")
    options.lefdef_config.produce_pin_props = True
    options.lefdef_config.pin_property_name = 1
    layout = kdb.Layout()
    layout.read(path, options)
    top = layout.cell(arguments.top)
    if top is None:
        return None
    numbers = {}
    for name, kinds in layer_map.items():
        for kind, number in kinds.items():
            numbers[number] = (name, kind)
    die, pins, labels, present = None, {}, set(), set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name, kind = numbers.get((info.layer, info.datatype), (None, None))
        if kind == "outline":
            box = top.bbox_per_layer(index)
            die = (box.left, box.bottom, box.right, box.top)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()) and kind:
            present.add((name, kind))
        for shape in top.shapes(index).each():
            if kind == "pin" and shape.is_box():
                box = shape.box
                pins.setdefault(shape.property(1), []).append((name, box.left, box.bottom, box.right, box.top))
            elif kind == "label" and shape.is_text():
                labels.add(shape.text.string)
    return die, {name: sorted(shapes) for name, shapes in pins.items()}, labels, present


def same_pins(name, reference, other, fields):
    """Compares pin by pin on the given fields of the reference rows."""
    trimmed = {pin: sorted(tuple(row[field] for field in fields) for row in rows)
               for pin, rows in reference.items()}
    missing = sorted(set(trimmed) - set(other))
    extra = sorted(set(other) - set(trimmed))
    differing = sorted(pin for pin in set(trimmed) & set(other) if trimmed[pin] != other[pin])
    detail = f"{len(trimmed)} pins"
    for label, names in (("missing", missing), ("extra", extra), ("differing", differing)):
        if names:
            detail += f", {len(names)} {label}: {names[0]}"
            if label == "differing":
                detail += f" {other[names[0]]} against {trimmed[names[0]]}"
    return check(name, not (missing or extra or differing), detail)


# ============================================================================
# Layout views
# ============================================================================
print()
reference = read_pin_table(os.path.join(arguments.work, "database_pins.txt")) if ran["database"] else None
if reference is not None:
    die, layers = read_facts(os.path.join(arguments.work, "database_facts.txt"))
    routing = {name for name, kind in layers if kind == "ROUTING"}
    metals = {name for name, kind in layers if kind in ("ROUTING", "CUT")}
    print(f"      routed database: die {die}, {len(reference)} pins, layers {sorted(metals)}")
    every_field = range(7)
    shape_fields = range(2, 7)

    pin_view = read_pin_table(view("_pins.txt")) if os.path.isfile(view("_pins.txt")) else None
    if pin_view is not None:
        same_pins("pin table against database", reference, pin_view, every_field)

    lef_pins = read_pin_table(os.path.join(arguments.work, "lef_pins.txt")) if ran["lef"] else None
    if lef_pins is not None:
        lef_die, lef_layers = read_facts(os.path.join(arguments.work, "lef_facts.txt"))
        check("layout tool: LEF die", lef_die == die, f"{lef_die}")
        same_pins("layout tool: LEF pins", reference, lef_pins, every_field)
        lef_routing = {name for name, kind in lef_layers if kind == "ROUTING"}
        check("layout tool: LEF layers", lef_routing == routing, f"{sorted(lef_routing)}")

    layer_map = read_layer_map(os.path.join(settings["PLATFORM_DIR"], "sg13g2.map"))
    for label, suffix in (("LEF", ".lef"), ("GDS", ".gds")):
        if not os.path.isfile(view(suffix)):
            continue
        start = time.time()
        stream = read_stream(view(suffix), layer_map)
        if not check(f"KLayout: {label} top cell", stream is not None,
                     f"{arguments.top}, read in {time.time() - start:.0f} s"):
            continue
        stream_die, stream_pins, labels, present = stream
        check(f"KLayout: {label} die", stream_die == die, f"{stream_die}")
        same_pins(f"KLayout: {label} pins", reference, stream_pins, shape_fields)
        if label == "GDS":
            check("KLayout: GDS pin labels", labels == set(reference),
                  f"{len(labels)} labels, {len(labels ^ set(reference))} differing")
            drawn = {name for name, kind in present if kind == "drawing"}
            check("KLayout: GDS layers", drawn == metals, f"{sorted(drawn)}")
        else:
            drawn = {name for name, kind in present if kind in ("pin", "obstruction")}
            check("KLayout: LEF layers", drawn == routing, f"{sorted(drawn)}")

# ============================================================================
# Netlists
# ============================================================================
def read_netlist_facts(path):
    instances, unpowered = {}, []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("instance", "unpowered"):
            check(f"parse {os.path.basename(path)}", False, f"line {number}: {line!r}")
            return None, None
        if fields[0] == "instance":
            instances[fields[1]] = fields[2]
        else:
            unpowered.append(fields[1] + "/" + fields[2])
    return instances, unpowered


if ran["netlist"] and ran["pg_netlist"]:
    plain, _ = read_netlist_facts(os.path.join(arguments.work, "netlist.txt"))
    powered, unpowered = read_netlist_facts(os.path.join(arguments.work, "pg_netlist.txt"))
    if plain is not None and powered is not None:
        check("netlists: same instances", plain == powered and len(plain) > 0,
              f"{len(plain)} and {len(powered)}, {len(set(plain.items()) ^ set(powered.items()))} differing")
        check("netlists: supply pins joined", not unpowered,
              f"{len(unpowered)} open" + (f", first {unpowered[0]}" if unpowered else ""))

# ============================================================================
# Timing views
# ============================================================================
# Each figure with its group's worst and the sign of a pessimistic model.
FIGURES = {"in": (("setup_arrival", min, -1), ("hold_arrival", max, 1)),
           "out": (("clock_out_max", max, 1), ("clock_out_min", min, -1))}


def read_figures(path):
    """(group, figure) -> {port: ns}, None where the port is untimed."""
    figures = {}
    value = r"(-?\d+\.\d{4}|none)"
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(rf"(\w+)_(in|out)\s+(\S+)\s+{value} {value}\s*", line)
        if not match:
            check(f"parse {os.path.basename(path)}", False, f"line {number}: {line!r}")
            return None
        group = f"{match[1]}_{match[2]}"
        for (name, _, _), text in zip(FIGURES[match[2]], (match[4], match[5])):
            figures.setdefault((group, name), {})[match[3]] = None if text == "none" else float(text)
    return figures


def show(value):
    return "untimed" if value is None else f"{value:8.4f}"


def excess(difference, sign):
    """A model's difference as a share of its bound, which fails above 1."""
    difference *= sign
    return difference / PESSIMISTIC_NS if difference > 0 else -difference / OPTIMISTIC_NS


for corner in CORNERS:
    print(f"\n      {corner}: figures in ns from the clock pin, model against routed netlist")
    if not (ran[f"model_{corner}"] and ran[f"netlist_{corner}"]):
        check(f"timing {corner}", False, "a timing session failed")
        continue
    model = read_figures(os.path.join(arguments.work, f"model_{corner}.txt"))
    netlist = read_figures(os.path.join(arguments.work, f"netlist_{corner}.txt"))
    if model is None or netlist is None:
        continue
    if not model or model.keys() != netlist.keys() or any(model[key].keys() != netlist[key].keys() for key in model):
        check(f"timing {corner}", False, "the two runs time different ports")
        continue

    # The group's worst figure on each side, and the port that comes nearest
    # to its bound.
    for (group, name), ours in model.items():
        theirs = netlist[group, name]
        worst, sign = {figure[0]: figure[1:] for figure in FIGURES[group.split("_")[1]]}[name]
        timed = [port for port in ours if ours[port] is not None and theirs[port] is not None]
        one_sided = [port for port in ours if (ours[port] is None) != (theirs[port] is None)]
        label = f"{corner.split('_')[0]} {group} {name}"
        if one_sided:
            check(label, False, f"{one_sided[0]} untimed on one side only")
            continue
        if not timed:
            check(label, True, f"{len(ours)} ports, untimed on both sides")
            continue
        farthest = max(timed, key=lambda port: excess(ours[port] - theirs[port], sign))
        difference = ours[farthest] - theirs[farthest]
        detail = (f"model {show(worst(ours[port] for port in timed))}  "
                  f"netlist {show(worst(theirs[port] for port in timed))}  "
                  f"ports {len(timed):>3}, worst {farthest} {1000 * difference:+.1f} ps")
        if (group, name) in UNCOMPARED:
            print(f"note  {label:<34} {detail}, not compared")
        else:
            check(label, excess(difference, sign) <= 1, detail)

print()
passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if all(results) and results else 1)
