#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_summary.py
# Power by group and by unit from instance power tables
# ----------------------------------------------------------------------------
"""Usage: power_summary.py LABEL=INSTANCES.tsv [LABEL=INSTANCES.tsv ...]

Each table is the sign-off command's power/instances.tsv of one run
(instance, cell, internal_w, switching_w, leakage_w, total_w). Prints, in
reStructuredText, the power in mW by group (clock network, registers,
combinational logic, macros) and by unit, one column a table. Groups go by
cell and name: macros are the SRAMs, the clock network is the tree's
buffers (clkbuf, clkload), the clock gates and the delay cells on SRAM
clock pins, registers are the sequential cells, and the rest is
combinational logic. Units go by the instance name's first hierarchy level;
cells that the layout flow added at the top (tree, repair and hold cells)
form a group of their own.
"""

import collections
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dfrb|dll|dlh|sdfb|sighold)")


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock network"
    if instance.startswith(("clkbuf", "clkload")) or re.search(r"_CLK_delay\d+$", instance):
        return "clock network"
    if SEQUENTIAL.match(cell):
        return "registers"
    return "combinational logic"


def unit_of(instance):
    if "." in instance and instance.startswith("u_"):
        return instance.split(".")[0]
    return "(top: tree, repair and hold cells)"


def read(path):
    groups = collections.defaultdict(float)
    units = collections.defaultdict(float)
    counts = collections.Counter()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: not an instance power table (header {header})")
        total_column = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            instance, cell, watts = fields[0], fields[1], float(fields[total_column])
            group = group_of(instance, cell)
            groups[group] += watts * 1e3
            counts[group] += 1
            units[re.sub(r"^u_(bank|ingress)_\d+$", r"u_\1_N", unit_of(instance))] += watts * 1e3
    return groups, units, counts


def table(title, rows, labels):
    width = max(len(title), *(len(row) for row in rows))
    rule = "=" * width + "".join("  " + "=" * 10 for _ in labels)
    print(rule)
    print(title.ljust(width) + "".join("  " + label.rjust(10) for label in labels))
    print(rule)
    for row, values in rows.items():
        print(row.ljust(width) + "".join("  " + f"{value:10.2f}" for value in values))
    print(rule)
    print()


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        sys.exit(__doc__)
    labels, runs = [], []
    for argument in sys.argv[1:]:
        label, path = argument.split("=", 1)
        labels.append(label)
        runs.append(read(path))
    group_names = ["clock network", "registers", "combinational logic", "macros"]
    rows = {name: [run[0][name] for run in runs] for name in group_names}
    rows["total"] = [sum(run[0].values()) for run in runs]
    table("Group (mW)", rows, labels)
    unit_names = sorted({unit for run in runs for unit in run[1]}, key=lambda unit: -runs[0][1].get(unit, 0.0))
    rows = {name: [run[1].get(name, 0.0) for run in runs] for name in unit_names}
    table("Unit (mW; u_bank_N and u_ingress_N summed over all copies)", rows, labels)


if __name__ == "__main__":
    main()
