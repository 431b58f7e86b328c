#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# peak_memory.py
# Runs a command and records the peak resident memory of its process tree
# ----------------------------------------------------------------------------
"""Usage: peak_memory.py OUTPUT COMMAND [ARG ...]

Runs COMMAND, samples the resident memory of it and all of its descendants
every two seconds, and writes the peak of their sum in MiB, the time of the
peak and the command's exit status to OUTPUT. Exits with the command's
status. A process tree that can't be read at some sample is skipped at that
sample only; a run with no sample at all writes 'peak_mib unknown' and
exits 1, since a peak that wasn't measured is not a small one.
"""

import os
import subprocess
import sys
import time

PERIOD_S = 2.0


def children_map():
    """Parent PID to child PIDs, from /proc."""
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    children = children_map()
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += resident_kib(pid)
        stack.extend(children.get(pid, []))
    return total


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    output, command = sys.argv[1], sys.argv[2:]
    start = time.time()
    process = subprocess.Popen(command)
    peak_kib, peak_at, samples = 0, 0.0, 0
    while process.poll() is None:
        kib = tree_kib(process.pid)
        if kib:
            samples += 1
            if kib > peak_kib:
                peak_kib, peak_at = kib, time.time() - start
        time.sleep(PERIOD_S)
    status = process.returncode
    with open(output, "w") as out:
        if samples:
            out.write(f"peak_mib {peak_kib / 1024:.0f}\n")
        else:
            out.write("peak_mib unknown\n")
        out.write(f"peak_at_s {peak_at:.0f}\nrun_s {time.time() - start:.0f}\nsamples {samples}\nstatus {status}\n")
    sys.exit(status if samples else 1)


if __name__ == "__main__":
    main()
