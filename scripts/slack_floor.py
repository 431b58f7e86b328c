#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_floor.py
# Setup slack of a signed-off layout against its floor for metal-only changes
# ----------------------------------------------------------------------------
"""Usage: slack_floor.py REPORT.json DETOUR.log RESERVE_NS

REPORT.json is the sign-off command's report of one level, DETOUR.log the
log of ``make spare-detour`` on the same routed layout, and RESERVE_NS the
setup slack kept for later changes. The floor is the reserve plus the delay
of the detour through two spare gates, and the level's setup slack in mode
func at the slow corner must reach it. A missing file, figure or detour line
fails, as does a level whose report does not give SIGNOFF PASS.
"""

import json
import re
import sys

FIGURE = "setup_slack_func_slow_1p08V_125C_ns"
DETOUR = re.compile(r"^detour  arrival at \S+: (-?[\d.]+) ns before, (-?[\d.]+) ns after, "
                    r"detour (-?[\d.]+) ns$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail(__doc__.splitlines()[0])
    report_path, detour_path, reserve_text = sys.argv[1:]
    try:
        reserve = float(reserve_text)
        with open(report_path) as handle:
            report = json.load(handle)
        with open(detour_path) as handle:
            detour_lines = [line.rstrip("\n") for line in handle if line.startswith("detour  arrival")]
    except (OSError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")

    if report.get("verdict") != "PASS":
        fail(f"{report_path}: the level's verdict is {report.get('verdict')!r}, not PASS")
    slack = report.get("figures", {}).get(FIGURE)
    if not isinstance(slack, (int, float)):
        fail(f"{report_path}: no figure {FIGURE}")
    if len(detour_lines) != 1:
        fail(f"{detour_path}: {len(detour_lines)} detour arrival lines, not one")
    match = DETOUR.match(detour_lines[0])
    if not match:
        fail(f"{detour_path}: unparsed line: {detour_lines[0]}")
    detour = float(match.group(3))
    if detour <= 0:
        fail(f"{detour_path}: the detour adds {detour:.3f} ns, not a delay")

    floor = reserve + detour
    verdict = "pass" if slack >= floor else "FAIL"
    print(f"{verdict}  {report.get('name')}: setup slack {slack:.3f} ns (func, slow corner), "
          f"floor {reserve:.3f} + {detour:.3f} = {floor:.3f} ns, "
          f"{'above' if slack >= floor else 'below'} by {abs(slack - floor):.3f} ns")
    sys.exit(0 if slack >= floor else 1)


if __name__ == "__main__":
    main()
