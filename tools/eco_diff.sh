#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco_diff.sh
# eqcheck round of the ECO netlist edit
# ----------------------------------------------------------------------------
# Usage: eco_diff.sh WORK PATCHED CHANGED POINTS LIBERTY...
# Compares PATCHED (the released netlist with the edit so far) with CHANGED
# register by register, and adds the register inputs that differ to POINTS.
# Exit 0: equivalent. Exit 1: points were added. Other: the check failed.
set -uo pipefail
work=$1 patched=$2 changed=$3 points=$4
shift 4
tools_dir=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses links and inputs in its working folder.
work=$(mkdir -p "$work" && realpath "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$patched" "$work/in/patched.v"
cp "$changed" "$work/in/changed.v"
libraries=$(printf "'%s', " "$@")
cat > "$work/job.yaml" <<JOB
input_paths: [in/patched.v, in/changed.v]
verilog_design1_top: cassowary_agg
verilog_design2_top: cassowary_agg
liberty_files: [${libraries%, }]
registers: paired
clock: [clk_core, clk_ring]
max_reported_differences: 4096
threads: 4
budget_wall_s: 900
report_json: report.json
log_file: log.txt
JOB
cd "$work" && eqcheck --config job.yaml > run.log 2>&1
status=$?
grep "Verdict" run.log
case $status in
    0) exit 0 ;;
    1) python3 "$tools_dir/eco_points.py" report.json >> "$points" || exit 2
       sort -u -o "$points" "$points"
       exit 1 ;;
    *) exit 2 ;;
esac
