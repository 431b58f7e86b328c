#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_pins.py
# Three-edge pin comparison of the strip revision against the base revision
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base_def")
parser.add_argument("strip_def")
arguments = parser.parse_args()


def read_pins(path):
    """Signal pins of a DEF as name -> (layer, x1, y1, x2, y2), and its die."""
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not die or not section:
        sys.exit(f"compare_pins: no DIEAREA or PINS section in {path}")
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            sys.exit(f"compare_pins: pin {name} in {path} is not one shape placed north-up")
        layer, *box = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in box)
        pins[name] = (layer, x + x1, y + y1, x + x2, y + y2)
    return pins, tuple(int(value) for value in die.groups())


def edge_of(shape, die):
    """The die edge that a pin's rectangle touches."""
    _, x1, y1, x2, y2 = shape
    dx1, dy1, dx2, dy2 = die
    for edge, touches in (("south", y1 <= dy1), ("north", y2 >= dy2),
                          ("west", x1 <= dx1), ("east", x2 >= dx2)):
        if touches:
            return edge
    return "inside"


base, base_die = read_pins(arguments.base_def)
strip, strip_die = read_pins(arguments.strip_def)
differences = []

if set(base) != set(strip):
    differences.append("pin names differ: only in base "
                       f"{sorted(set(base) - set(strip))[:5]}, only in strip {sorted(set(strip) - set(base))[:5]}")
if base_die[:3] != strip_die[:3]:
    differences.append(f"die differs in more than its north edge: base {base_die}, strip {strip_die}")

# ============================================================================
# South, west and east edges: same layer and rectangle
# ============================================================================
counts = {}
for name in sorted(set(base) & set(strip)):
    edge = edge_of(base[name], base_die)
    if edge == "inside" or edge_of(strip[name], strip_die) != edge:
        differences.append(f"{name}: on the {edge} edge in base, on the "
                           f"{edge_of(strip[name], strip_die)} edge in strip")
        continue
    counts[edge] = counts.get(edge, 0) + 1
    if edge != "north" and base[name] != strip[name]:
        differences.append(f"{name} ({edge}): base {base[name]}, strip {strip[name]}")

# ============================================================================
# North edge: same layer, order and offset from the north edge
# ============================================================================
def north_row(pins, die):
    names = sorted((name for name in pins if edge_of(pins[name], die) == "north"),
                   key=lambda name: pins[name][1])
    return [(name, pins[name][0], pins[name][1], pins[name][3], die[3] - pins[name][2]) for name in names]


base_north = north_row(base, base_die)
strip_north = north_row(strip, strip_die)
if [row[0] for row in base_north] != [row[0] for row in strip_north]:
    differences.append("north pin order differs")
for old, new in zip(base_north, strip_north):
    if old[1:] != new[1:]:
        differences.append(f"{old[0]} (north): base layer {old[1]} x {old[2]}..{old[3]} depth {old[4]}, "
                           f"strip layer {new[1]} x {new[2]}..{new[3]} depth {new[4]}")

# ============================================================================
# Figures
# ============================================================================
shift = (base_die[3] - strip_die[3]) / 1000.0
print(f"pins compared: {len(base)} in base, {len(strip)} in strip")
for edge in ("south", "west", "east", "north"):
    rule = "order, layer and x" if edge == "north" else "layer and rectangle"
    print(f"  {edge:5s} {counts.get(edge, 0):4d} pins, same {rule}")
print(f"  north edge moved by {shift:.2f} um")
for line in differences[:40]:
    print(f"  difference: {line}")
print(f"{'FAIL' if differences else 'PASS'}: {len(differences)} differences")
sys.exit(1 if differences else 0)
