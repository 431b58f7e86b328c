#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift simulation verdict
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_ring"]
PATTERN_BITS = 128

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\],.;:])
""", re.S | re.X)


# ============================================================================
# Netlist
# ============================================================================
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"scan: cannot read the netlist at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group()


def net_name(words):
    """One connection as a net key, or None for a constant, bus or open pin."""
    if not words:
        return None
    if words[0] == "{" or "'" in words[0]:
        return None
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    raise SystemExit(f"scan: unexpected connection {' '.join(words)}")


def read_netlist(path):
    words = list(tokens(open(path).read()))
    cells = {}
    index = words.index(";") + 1
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "inout", "wire", "assign"):
            if word == "assign":
                raise SystemExit("scan: assign statements are not handled")
            index = words.index(";", index) + 1
            continue
        if word == "endmodule":
            break
        cell, name = word, words[index + 1]
        if words[index + 2] != "(":
            raise SystemExit(f"scan: unexpected text after {cell} {name}")
        index += 3
        pins = {}
        while words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise SystemExit(f"scan: unexpected {words[index]} in {name}")
            pin = words[index + 1]
            depth, start = 0, index + 3
            index += 2
            while True:
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            pins[pin] = net_name(words[start:index])
            index += 1
        if words[index + 1] != ";":
            raise SystemExit(f"scan: no semicolon after {name}")
        index += 2
        cells[name] = (cell, pins)
    return cells


def load_map(cells):
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if net is not None and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return loads


# ============================================================================
# Chain trace
# ============================================================================
def next_stops(net, cells, loads):
    """Scan inputs and scan outputs reached from a net through buffers."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append((net, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                stops.append((name, inverted))
            elif BUFFERS.match(cell) and pin == "A":
                pending.append((pins.get("X"), inverted))
            elif INVERTERS.match(cell) and pin == "A":
                pending.append((pins.get("Y"), inverted ^ 1))
    return stops


def trace_chain(chain, cells, loads):
    """Flops from scan_in to scan_out, the inversion count, and any fault."""
    flops, inverted = [], 0
    net = f"scan_in[{chain}]"
    while True:
        stops = next_stops(net, cells, loads)
        if len(stops) != 1:
            where = flops[-1] if flops else net
            found = ", ".join(stop for stop, _ in stops) or "nothing"
            return flops, inverted, f"after {where} the scan path reaches {found}"
        stop, parity = stops[0]
        inverted ^= parity
        if stop.startswith("scan_out"):
            if stop != f"scan_out[{chain}]":
                return flops, inverted, f"ends on {stop}"
            return flops, inverted, None
        if stop in flops:
            return flops, inverted, f"loops back to {stop}"
        flops.append(stop)
        net = cells[stop][1].get("Q")
        if net is None:
            return flops, inverted, f"{stop} has no Q net"


def read_report(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise SystemExit(f"scan: {path}:{number} is not a chain line")
        chains.setdefault(int(fields[0]), []).append(fields[1].strip())
    return chains


def instance_key(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


# ============================================================================
# Clock domains
# ============================================================================
def driver_map(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net is not None:
                drivers[net] = name
    return drivers


def clock_roots(cells, drivers):
    """The clock port of every scan flop, through buffers and clock gates."""
    roots = {}
    for name, (cell, pins) in cells.items():
        if not SCAN_FLOP.match(cell):
            continue
        net, seen = pins.get("CLK"), set()
        while net in drivers and net not in seen:
            seen.add(net)
            driver_pins = cells[drivers[net]][1]
            net = driver_pins.get("CLK", driver_pins.get("A"))
        roots[name] = net
    return roots


def synchronizer_first_stages(cells, drivers, roots):
    """Flops loading a tie cell or a flop of the other clock."""
    first_stages = set()
    for name in roots:
        net = cells[name][1].get("D")
        while net in drivers and BUFFERS.match(cells[drivers[net]][0]):
            net = cells[drivers[net]][1].get("A")
        source = drivers.get(net)
        if source is None:
            continue
        if cells[source][0].startswith("sg13g2_tie"):
            first_stages.add(name)
        elif source in roots and roots[source] != roots[name]:
            first_stages.add(name)
    return first_stages


# ============================================================================
# Commands
# ============================================================================
def prepare(arguments):
    cells = read_netlist(arguments.netlist)
    loads = load_map(cells)
    drivers = driver_map(cells)
    roots = clock_roots(cells, drivers)
    first_stages = synchronizer_first_stages(cells, drivers, roots)
    report = read_report(arguments.chains)
    if sorted(report) != list(range(CHAINS)):
        raise SystemExit(f"scan: the chain report holds chains {sorted(report)}")

    lengths, inversions, lines = [], [], []
    for chain in range(CHAINS):
        expected = [instance_key(name) for name in report[chain]]
        traced, inverted, fault = trace_chain(chain, cells, loads)
        if fault is None and traced != expected:
            position = next((index for index, (left, right) in enumerate(zip(traced, expected))
                             if left != right), min(len(traced), len(expected)))
            fault = f"differs from the chain report at position {position}"
        foreign = [flop for flop in traced if roots.get(flop) != CHAIN_CLOCKS[chain]]
        if fault is None and foreign:
            fault = f"{len(foreign)} flops not on {CHAIN_CLOCKS[chain]} (first {foreign[0]})"
        if fault is None and traced[-1:] and traced[-1] in first_stages:
            fault = f"ends on synchronizer first stage {traced[-1]}"
        lengths.append(len(expected))
        inversions.append(inverted)
        state = "FAIL" if fault else "PASS"
        detail = f", {fault}" if fault else f", {CHAIN_CLOCKS[chain]}"
        lines.append(f"{state} chain {chain} trace: {len(traced)} flops traced, "
                     f"{len(expected)} reported{detail}")

    chained = {instance_key(name) for names in report.values() for name in names}
    outside = sorted(set(roots) - chained)
    state = "FAIL" if outside else "PASS"
    detail = f", {len(outside)} left out (first {outside[0]})" if outside else ""
    lines.append(f"{state} chains hold {len(set(roots) & chained)} of {len(roots)} scan flops, "
                 f"{len(first_stages)} of them synchronizer first stages{detail}")

    with open(os.path.join(arguments.out, "trace.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {CHAINS};\n")
        handle.write(f"localparam int PATTERN_BITS = {PATTERN_BITS};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
    print("\n".join(lines))


def verdict(arguments):
    trace = open(os.path.join(arguments.out, "trace.txt")).read().splitlines()
    log_path = os.path.join(arguments.out, "sim.log")
    status_path = os.path.join(arguments.out, "sim.status")
    log = open(log_path).read().splitlines() if os.path.exists(log_path) else []
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"

    shift = {}
    for line in log:
        match = re.match(r"(PASS|FAIL) chain (\d+) shift: ", line)
        if match:
            shift[int(match.group(2))] = line

    failed = []
    for chain in range(CHAINS):
        line = shift.get(chain, f"FAIL chain {chain} shift: no result in {log_path}")
        print(trace[chain])
        print(line)
        if trace[chain].startswith("FAIL") or line.startswith("FAIL"):
            failed.append(f"chain {chain}")
    print(trace[CHAINS])
    if trace[CHAINS].startswith("FAIL"):
        failed.append("flops left out")
    if status != "0" or not any(line.startswith("shift done") for line in log):
        print(f"FAIL simulation ended with status {status} before its last line, see {log_path}")
        failed.append("simulation")

    if failed:
        print(f"FAIL scan shift: {', '.join(failed)}")
        sys.exit(1)
    print(f"PASS scan shift: {CHAINS} chains")


def cells(arguments):
    """The kit's cell models with delayed flop outputs and no clock gate.

    The clock tree has no delay in the simulation, so a flop whose clock
    passes more buffers could take the new value of the flop before it. The
    flop outputs are therefore delayed by 0.1 ns. The clock gate's model is
    left out, because the simulator takes the testbench model in its place.
    """
    text = open(arguments.library).read()
    modules = re.split(r"(?m)^(?=`timescale)", text)
    kept = []
    for module in modules:
        name = re.search(r"(?m)^module\s+(\w+)", module)
        if name and name.group(1) == "sg13g2_slgcp_1":
            continue
        if name and re.match(r"sg13g2_s?df", name.group(1)):
            module, count = re.subn(r"(?m)^(\s*)(buf|not)\s*\((Q|Q_N),", r"\1\2 #0.1 (\3,", module)
            if count == 0:
                raise SystemExit(f"scan: no output buffer found in {name.group(1)}")
        kept.append(module)
    if len(kept) != len(modules) - 1:
        raise SystemExit("scan: the clock gate model was not found in the cell library")
    with open(arguments.out, "w") as handle:
        handle.write("".join(kept))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("verdict")
    command.add_argument("--out", required=True)
    command = commands.add_parser("cells")
    command.add_argument("--library", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "verdict": verdict, "cells": cells}[arguments.command](arguments)
    except (OSError, IndexError) as error:
        print(f"FAIL scan shift: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
