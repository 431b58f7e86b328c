#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# band_current.py
# Current density of the cells in the band's top rows under each queue
# ----------------------------------------------------------------------------
"""Usage: band_current.py INSTANCES.tsv LAYOUT.def QUEUE.lef DEPTH_UM VOLTS

INSTANCES.tsv is the sign-off command's power/instances.tsv of one level
(instance, cell, internal_w, switching_w, leakage_w, total_w), LAYOUT.def
the routed DEF of the same revision and QUEUE.lef the descriptor queue
macro's LEF. For each descriptor queue (an instance named *u_queue.u_macro),
the window is the queue's width and the DEPTH_UM um of the bottom band
under it, the rows whose supply rails the spine's straps feed
(specification, section 8.6). The script sums the power of the cells whose
placement origin lies in the window and prints it with the current density
at VOLTS, the supply of the power report's corner. It fails when a file is
missing, when no queue is found, when an instance of the power table has
no placement in the DEF, or when a window holds no cell.
"""

import re
import sys


def queue_size(lef_path):
    size = None
    with open(lef_path) as lef:
        for line in lef:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
                break
    if size is None:
        sys.exit(f"band_current: no SIZE in {lef_path}")
    return size


def placements(def_path):
    units = None
    places = {}
    queues = []
    inside = False
    component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    places[name] = (x, y)
                    if name.endswith("u_queue.u_macro"):
                        queues.append((name, x, y))
    if units is None or not places:
        sys.exit(f"band_current: no units or components read from {def_path}")
    return places, queues


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    instances, def_path, lef_path = sys.argv[1:4]
    depth, volts = float(sys.argv[4]), float(sys.argv[5])
    width, _ = queue_size(lef_path)
    places, queues = placements(def_path)
    if not queues:
        sys.exit(f"band_current: no descriptor queue in {def_path}")

    power = {}
    with open(instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[0] != "instance" or header[-1] != "total_w":
            sys.exit(f"band_current: unexpected header in {instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"band_current: unparsed line in {instances}: {line.strip()}")
            power[fields[0]] = float(fields[-1])
    missing = [name for name in power if name not in places]
    if missing:
        sys.exit(f"band_current: {len(missing)} instances without placement, first {missing[0]}")

    for name, x, y in sorted(queues, key=lambda queue: queue[1]):
        left, right, bottom, top = x, x + width, y - depth, y
        cells = [total for inst, total in power.items()
                 if left <= places[inst][0] < right and bottom <= places[inst][1] < top]
        if not cells:
            sys.exit(f"band_current: no cell under {name}")
        watts = sum(cells)
        density = watts / volts / (width * depth) * 1e9   # A/um2 to mA/mm2
        print(f"{name}: window x {left:.2f} to {right:.2f} um, y {bottom:.2f} to {top:.2f} um, "
              f"{len(cells)} cells, {watts * 1e3:.2f} mW, {density:.1f} mA/mm2 at {volts} V")


if __name__ == "__main__":
    main()
