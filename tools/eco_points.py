#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_points.py
# Changed register inputs from an eqcheck report
# ----------------------------------------------------------------------------
"""Print the register inputs at which eqcheck found two netlists to differ.

The report is that of a paired comparison of the released netlist, with the
edit so far, and the changed one. Each failing point INSTANCE:data becomes
the line 'INSTANCE D'. eqcheck lists only part of the points, so the edit is
made again with them and compared once more, until the netlists are equal.
Points left undecided in one round are compared again in the next. The run
fails unless the verdict is NOT-EQUIVALENT, some point was listed, and every
point is a register's data input.
"""

import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing") or []
problems = []
if report.get("verdict") != "NOT-EQUIVALENT":
    problems.append(f"verdict {report.get('verdict')}")
if not failing:
    problems.append("no failing point listed")
points = []
for point in failing:
    name = point.get("golden", "")
    if point.get("candidate") != name or not name.endswith(":data"):
        problems.append(f"point {name} is not a register's data input in both netlists")
    points.append(name[:-len(":data")])
if problems:
    sys.exit("eco points: " + "; ".join(problems))
for name in points:
    print(f"{name} D")
