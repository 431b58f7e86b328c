#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_breakdown.py
# Cell area by unit and class, slack by unit
# ----------------------------------------------------------------------------
"""Usage: area_breakdown.py FLOORPLAN_DUMP PLACED_DUMP

Both dumps come from netlist_dump.tcl: the floorplan's for the area of the
netlist as it enters placement, the placed stage's (timed at the slow corner
with placement parasitics) for the setup slack of the cells of each unit.
"""

import collections
import re
import sys

COUNTER = re.compile(r"count|credit|accumulator|index|_ptr|head|tail|remaining|offset|pointer|walk")
ECC = re.compile(r"\.s1_(corrected|uncorrectable)$")
MUX_CELLS = re.compile(r"sg13g2_(a22oi|a221oi|mux2|mux4)")
CLASSES = ["flip-flops", "clock gates", "enable and hold logic", "adders and counters",
           "crossbar and multiplexers", "header ECC", "other logic", "buffers", "tie cells"]


def register_name(instance):
    name = instance.replace("\\", "")
    return re.sub(r"\$_DFF.*$", "", name)


def unit_of(register):
    parts = register.split(".")
    if len(parts) > 1 and parts[1].startswith("u_lanes"):
        return parts[0] + ".u_lanes"
    return parts[0] if len(parts) > 1 else "top"


def read_dump(path):
    cells, nets = {}, []
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields[0] == "I":
                cells[fields[1]] = (fields[2], float(fields[3]), fields[4])
            elif fields[0] == "N":
                drivers = fields[2].split(",") if len(fields) > 2 and fields[2] else []
                sinks = fields[3].split(",") if len(fields) > 3 and fields[3] else []
                nets.append((fields[1], drivers, sinks))
    return cells, nets


def classify(cells, nets):
    def split(pin):
        instance, _, name = pin.rpartition("/")
        return instance, name

    def is_flop(master):
        return "dfrb" in master

    sinks_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    driver_of_net = {}
    net_of_pin = {}
    for name, drivers, sinks in nets:
        for pin in drivers:
            instance, _ = split(pin)
            driver_of_net[name] = instance
            sinks_of[instance].extend(sinks)
            net_of_pin[pin] = name
        for pin in sinks:
            instance, _ = split(pin)
            inputs_of[instance].append(name)
            net_of_pin[pin] = name

    # Registers, macros and ports that each cell reaches
    destinations = {}

    def reach(instance):
        if instance in destinations:
            return destinations[instance]
        destinations[instance] = set()
        found = set()
        for pin in sinks_of[instance]:
            target, pin_name = split(pin)
            if target == "port":
                found.add(("port", pin_name))
                continue
            master = cells[target][0]
            if is_flop(master) or master.startswith("RM_") or "lgcp" in master:
                found.add((target, pin_name))
            else:
                found |= reach(target)
        destinations[instance] = found
        return found

    sys.setrecursionlimit(100000)

    # Hold logic: the cell that drives a register's D and carries its own Q,
    # and the cells that feed only that one
    hold = set()
    hold_gated = set()
    for instance, (master, _, _) in cells.items():
        if not is_flop(master):
            continue
        q_nets = {net_of_pin.get(f"{instance}/{pin}") for pin in ("Q", "Q_N")} - {None}
        d_net = net_of_pin.get(f"{instance}/D")
        first = driver_of_net.get(d_net)
        if first is None or first == "port" or is_flop(cells[first][0]):
            continue
        feeders = [driver_of_net.get(net) for net in inputs_of[first]]
        clock = driver_of_net.get(net_of_pin.get(f"{instance}/CLK"))
        gated = clock in cells and "lgcp" in cells[clock][0]
        found = set()
        if q_nets & set(inputs_of[first]):
            found.add(first)
        for feeder in feeders:
            if not found and feeder and feeder != "port" and feeder in cells and not is_flop(cells[feeder][0]) \
                    and q_nets & set(inputs_of[feeder]):
                found |= {first, feeder}
        hold |= found
        if gated:
            hold_gated |= found

    result = {}
    gated_hold = collections.defaultdict(float)
    for instance, (master, area, slack) in cells.items():
        if master.startswith("RM_"):
            continue
        if instance.startswith("spare_"):
            kind, unit = "spare cells", "spare"
        elif is_flop(master):
            kind, unit = "flip-flops", unit_of(register_name(instance))
        elif "lgcp" in master:
            kind = "clock gates"
            targets = {unit_of(register_name(t)) for t, _ in reach(instance) if t != "port"}
            unit = sorted(targets)[0] if targets else "top"
        elif master.startswith("sg13g2_tie"):
            kind = "tie cells"
            targets = {unit_of(register_name(t)) for t, _ in reach(instance) if t != "port"}
            unit = sorted(targets)[0] if targets else "top"
        else:
            targets = reach(instance)
            units = collections.Counter(unit_of(register_name(t)) if t != "port" else "ports" for t, _ in targets)
            unit = min(units.items(), key=lambda item: (-item[1], item[0]))[0] if units else "unloaded"
            registers = [register_name(t) for t, pin in targets if t != "port" and is_flop(cells[t][0])]
            if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                kind = "buffers"
            elif instance in hold or (targets and all(pin == "GATE" for _, pin in targets)):
                kind = "enable and hold logic"
                if instance in hold_gated:
                    gated_hold[unit] += area
            elif any(ECC.search(r) for r in registers):
                kind = "header ECC"
            elif registers and all(COUNTER.search(r.rsplit(".", 1)[-1]) for r in registers):
                kind = "adders and counters"
            elif MUX_CELLS.match(master):
                kind = "crossbar and multiplexers"
            else:
                kind = "other logic"
        result[instance] = (unit, kind, master, area, slack)
    return result, gated_hold


def main():
    floorplan, gated_hold = classify(*read_dump(sys.argv[1]))
    placed, _ = classify(*read_dump(sys.argv[2]))

    classes = CLASSES + (["spare cells"] if any(k == "spare cells" for _, k, _, _, _ in floorplan.values()) else [])
    units = sorted({unit for unit, _, _, _, _ in floorplan.values()})
    area = collections.defaultdict(float)
    count = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for unit, kind, master, cell_area, _ in floorplan.values():
        area[unit, kind] += cell_area
        count[unit, kind] += 1
        masters[kind][master] += cell_area

    print("Area entering placement (um2) by unit and class")
    print(f"{'unit':24}" + "".join(f"{c[:12]:>13}" for c in classes) + f"{'total':>13}")
    for unit in units:
        row = [area[unit, c] for c in classes]
        print(f"{unit:24}" + "".join(f"{v:13.0f}" for v in row) + f"{sum(row):13.0f}")
    totals = [sum(area[u, c] for u in units) for c in classes]
    print(f"{'total':24}" + "".join(f"{v:13.0f}" for v in totals) + f"{sum(totals):13.0f}")
    print(f"{'cells':24}" + "".join(f"{sum(count[u, c] for u in units):13d}" for c in classes)
          + f"{sum(count.values()):13d}")

    print("\nHold logic of registers behind a clock gate (um2), entering placement")
    for unit in sorted(gated_hold):
        print(f"  {unit:24} {gated_hold[unit]:10.0f}")
    print(f"  {'total':24} {sum(gated_hold.values()):10.0f}")

    print("\nLargest cell types by class (um2)")
    for kind in classes:
        top = ", ".join(f"{m.replace('sg13g2_', '')} {a:.0f}" for m, a in masters[kind].most_common(5))
        print(f"  {kind}: {top}")

    placed_class = collections.defaultdict(float)
    placed_count = collections.Counter()
    for _, kind, _, cell_area, _ in placed.values():
        placed_class[kind] += cell_area
        placed_count[kind] += 1
    print("\nArea after placement and its repairs (um2) by class")
    for kind in classes:
        print(f"  {kind:28} {placed_count[kind]:7d} {placed_class[kind]:11.0f}")
    print(f"  {'total':28} {sum(placed_count.values()):7d} {sum(placed_class.values()):11.0f}")

    print("\nSetup slack at the slow corner after placement, worst cell output by unit (ns)")
    worst = {}
    placed_area = collections.defaultdict(float)
    for unit, kind, master, cell_area, slack in placed.values():
        placed_area[unit] += cell_area
        # A gate's output is a clock net, untimed as data before the tree
        if slack == "NA" or kind == "clock gates":
            continue
        value = float(slack)
        if unit not in worst or value < worst[unit]:
            worst[unit] = value
    for unit in sorted(worst, key=worst.get):
        print(f"  {unit:24} {worst[unit]:8.3f}   placed area {placed_area[unit]:10.0f}")


if __name__ == "__main__":
    main()
