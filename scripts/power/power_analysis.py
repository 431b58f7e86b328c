#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_analysis.py
# Power by register clocking, clock network and bus
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

CLOCK_ROOTS = ("clk_core", "clk_ring")
DOMAIN_RESETS = ("core_rst_n", "ring_rst_n")
BENCH_TOP = "cassowary_agg_tb"
BENCH_DUT = f"{BENCH_TOP}.dut"
DESIGN_TOP = "cassowary_agg"

FLOP_NAME = re.compile(r"^(?P<path>.+?)(?P<bits>(?:\[\d+\])*)\$_(?P<kind>[A-Z]+)_(?P<polarity>[A-Z0-9]+)_$")
INDEX = re.compile(r"\[(\d+)\]")
HOLD_CELL = re.compile(r"^sg13g2_dlygate")
FLOP_DATA_PINS = {"D"}

CLASS_GATED = "behind a clock gate"
CLASS_ENABLE = "free-running with enable"
CLASS_EVERY = "free-running, loads every cycle"
CLASSES = (CLASS_GATED, CLASS_ENABLE, CLASS_EVERY)

TOP_ROWS = 40


def fail(message):
    raise SystemExit(f"power: {message}")


# ============================================================================
# Buses
# ============================================================================
# Each bus is named by the registers at its ends. A net belongs to a bus when
# a bus register drives it, directly or through buffers, or when all of its
# loads lead only into the data pins of the bus registers. The clock network
# is claimed first, the buses then in this order.
BUSES = [
    ("write data to the banks", [r"u_bank_arbiter\.pair_wdata", r"u_bank_arbiter\.g_pair\[\d+\]\.write_word"]),
    ("read crossbar", [r"u_bank_arbiter\.rd_data_[ab]", r"u_bank_arbiter\.g_bank\[\d+\]\.read_data"]),
    ("port data", [r"u_scheduler_[ab]\.u_lanes\.(port|skid)_data"]),
    ("prefetch FIFO", [r"u_scheduler_[ab]\.fifo_word"]),
    ("ingress data", [r"u_ingress_\d\.(input_data|s1_data|s2_data|pack_low|write_data)"]),
]
CLOCK_BUS = "clock network"
OTHER_BUS = "rest"

# Bus registers watched in the simulation, each with the valids or write
# enables that its new value carries. They are read after the same edge.
BUS_WATCH = (
    [("write data to the banks", f"u_bank_arbiter.pair_wdata[{64 * pair + 63}:{64 * pair}]",
      [f"u_bank_arbiter.bank_write[{2 * pair}]", f"u_bank_arbiter.bank_write[{2 * pair + 1}]"])
     for pair in range(4)]
    + [("read crossbar", f"u_bank_arbiter.rd_data_{port}", [f"u_bank_arbiter.rd_data_valid[{index}]"])
       for index, port in enumerate("ab")]
    + [("port data", f"u_scheduler_{port}.u_lanes.{register}_data", [f"u_scheduler_{port}.u_lanes.{register}_valid"])
       for port in "ab" for register in ("port", "skid")]
    + [("ingress data", f"u_ingress_{link}.{register}", [f"u_ingress_{link}.{valid}"])
       for link in range(4)
       for register, valid in (("s1_data", "s1_valid"), ("s2_data", "s2_valid"))]
)


# ============================================================================
# Readers
# ============================================================================
def read_table(path, columns):
    # The load list of an unbuffered clock net is longer than csv's default field limit.
    csv.field_size_limit(sys.maxsize)
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:len(columns)] != list(columns):
            fail(f"{path}: header {header} is not {list(columns)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) < len(columns):
                fail(f"{path}:{number}: {len(row)} columns, {len(columns)} expected")
            rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return rows


class Layout:
    """Cells and nets of the routed layout as the layout tool wrote them."""

    def __init__(self, facts):
        self.cells = {}
        for instance, cell, kind, clocks in read_table(os.path.join(facts, "cells.tsv"),
                                                       ("instance", "cell", "kind", "clock_pins")):
            self.cells[instance] = (cell, kind, set(filter(None, clocks.split(","))))
        self.nets = {}
        self.pin_net = {}
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        for name, wire, pins, driver, loads in read_table(os.path.join(facts, "nets.tsv"),
                                                          ("net", "wire_f", "pin_f", "driver", "loads")):
            load_pins = [self.split(pin) for pin in loads.split()]
            driver_pin = self.split(driver) if driver else None
            self.nets[name] = (float(wire), float(pins), driver_pin, load_pins)
            if driver_pin and driver_pin[0] != "port":
                self.pin_net[driver_pin] = name
                self.outputs[driver_pin[0]][driver_pin[1]] = name
            for pin in load_pins:
                if pin[0] != "port":
                    self.pin_net[pin] = name
                    self.inputs[pin[0]][pin[1]] = name

    @staticmethod
    def split(pin):
        if pin.startswith("port:"):
            return ("port", pin[5:])
        instance, _, name = pin.rpartition("/")
        if not instance:
            fail(f"pin {pin!r} has no instance")
        return (instance, name)

    def kind(self, instance):
        return self.cells[instance][1]


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    power = {}
    for instance, cell, internal, switching, leakage, total in read_table(
            path, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")):
        power[instance] = (float(internal), float(switching), float(leakage), float(total))
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                fail(f"{path}:{number}: activity line not understood")
            pin = match.group("pin").replace("\\", "")
            instance, dot, name = pin.rpartition(".")
            key = (instance, name) if dot else ("port", pin)
            activity[key] = float(match.group("rate"))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_voltage(library):
    with open(library) as stream:
        for line in stream:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"{library}: no nom_voltage")


# ============================================================================
# Registers
# ============================================================================
def trace_clock(layout, instance, pin):
    """Root port, clock gates (nearest first) and cells passed on the way."""
    gates = []
    depth = 0
    net = layout.pin_net.get((instance, pin))
    while True:
        if net is None:
            fail(f"clock pin {instance}/{pin} is not connected")
        driver = layout.nets[net][2]
        if driver is None:
            fail(f"clock net {net} of {instance} has no driver")
        if driver[0] == "port":
            if driver[1] not in CLOCK_ROOTS:
                fail(f"clock of {instance} comes from port {driver[1]}, not a clock root")
            return driver[1], gates, depth
        cell, kind, _ = layout.cells[driver[0]]
        depth += 1
        if kind in ("buffer", "inverter"):
            inputs = list(layout.inputs[driver[0]].values())
            if len(inputs) != 1:
                fail(f"clock cell {driver[0]} ({cell}) of {instance} has {len(inputs)} inputs")
            net = inputs[0]
        elif kind == "gate" and driver[1] == "GCLK":
            gates.append(driver[0])
            net = layout.inputs[driver[0]].get("CLK")
        else:
            fail(f"cannot classify {instance}: its clock comes from {driver[0]}/{driver[1]} ({cell}, {kind})")


def register_groups(layout):
    groups = {}
    for instance, (cell, kind, clocks) in sorted(layout.cells.items()):
        if kind != "sequential":
            continue
        match = FLOP_NAME.match(instance)
        if not match or not re.match(r"S?DFF", match.group("kind")):
            fail(f"cannot classify {instance} ({cell}): not a synthesized flip-flop name")
        if len(clocks) != 1:
            fail(f"cannot classify {instance} ({cell}): clock pins {sorted(clocks)}")
        root, gates, depth = trace_clock(layout, instance, next(iter(clocks)))
        path = match.group("path")
        unit = path.partition(".")[0] if "." in path else "(top)"
        group = groups.setdefault(path, {"unit": unit, "path": path, "flops": 0, "roots": set(),
                                         "classes": Counter(), "gates": Counter(), "indices": [],
                                         "members": []})
        clocking = CLASS_GATED if gates else CLASS_ENABLE if match.group("kind").endswith("E") else CLASS_EVERY
        group["flops"] += 1
        group["roots"].add(root)
        group["classes"][clocking] += 1
        if gates:
            group["gates"][gates[0]] += 1
        group["indices"].append(tuple(int(index) for index in INDEX.findall(match.group("bits"))))
        group["members"].append((instance, gates[0] if gates else "", clocking, depth))
    if not groups:
        fail("no flip-flop found in the layout")
    for group in groups.values():
        if len(group["roots"]) != 1:
            fail(f"register {group['path']} is clocked from {sorted(group['roots'])}")
        group["root"] = next(iter(group["roots"]))
    return groups


def clocking_text(group):
    """How a register is clocked, with the flop counts where its flops differ."""
    parts = []
    for name in CLASSES:
        count = group["classes"][name]
        if not count:
            continue
        text = f"behind {' and '.join(gate.rsplit('.', 1)[0] for gate in group['gates'])}" if name == CLASS_GATED else name
        parts.append(text if count == group["flops"] else f"{text} ({count} flops)")
    return ", ".join(parts)


def write_registers(groups, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["register", "unit", "root", "flops", "gated", "enable", "every_cycle", "gates", "indices"])
        for name in sorted(groups):
            group = groups[name]
            indices = ";".join(",".join(map(str, index)) for index in sorted(set(group["indices"])))
            writer.writerow([name, group["unit"], group["root"], group["flops"]]
                            + [group["classes"][clocking] for clocking in CLASSES]
                            + [" ".join(sorted(group["gates"])), indices])


def write_flops(groups, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "register", "root", "class", "gate", "clock_cells"])
        for name in sorted(groups):
            for instance, gate, clocking, depth in groups[name]["members"]:
                writer.writerow([instance, name, groups[name]["root"], clocking, gate, depth])


def read_flops(path):
    return {instance: {"register": register, "root": root, "class": clocking, "gate": gate}
            for instance, register, root, clocking, gate, depth in read_table(
                path, ("instance", "register", "root", "class", "gate", "clock_cells"))}


def read_registers(path):
    groups = {}
    for name, unit, root, flops, gated, enable, every, gates, indices in read_table(
            path, ("register", "unit", "root", "flops", "gated", "enable", "every_cycle", "gates", "indices")):
        groups[name] = {"path": name, "unit": unit, "root": root, "flops": int(flops),
                        "classes": Counter(dict(zip(CLASSES, map(int, (gated, enable, every))))),
                        "gates": Counter(gates.split()),
                        "indices": [tuple(int(value) for value in index.split(",") if value)
                                    for index in indices.split(";")]}
    return groups


# ============================================================================
# RTL lookup
# ============================================================================
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
KEYWORDS = {"module", "begin", "end", "if", "else", "for", "assign", "always", "always_ff", "always_comb",
            "logic", "input", "output", "case", "function", "return", "localparam", "parameter", "typedef",
            "assert", "property", "genvar", "int", "default"}


class Rtl:
    def __init__(self, file_list):
        if not os.path.isfile(file_list):
            fail(f"cannot read the RTL file list {file_list}")
        self.modules = {}
        for line in open(file_list):
            name = line.split("//")[0].strip()
            if not name:
                continue
            if not os.path.isfile(name):
                fail(f"{file_list}: cannot read {name}")
            text = COMMENT.sub("", open(name).read())
            for match in MODULE.finditer(text):
                self.modules[match.group(1)] = match.group(2)
        if DESIGN_TOP not in self.modules:
            fail(f"{file_list}: no module {DESIGN_TOP}")

    def instances(self, module):
        text = self.modules[module]
        found = {}
        pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(\w+)\s*\(")
        for match in pattern.finditer(text):
            kind, name = match.groups()
            if kind not in KEYWORDS and name not in KEYWORDS:
                found[name] = kind
        return found

    def scope(self, path):
        """Module that holds the last name of a dotted path below the design top."""
        module = DESIGN_TOP
        for part in path.split(".")[:-1]:
            name = INDEX.sub("", part)
            instances = self.instances(module)
            if name in instances:
                module = instances[name]
                if module not in self.modules:
                    fail(f"{path}: {name} is an instance of {module}, which is not in the RTL")
            elif not re.search(rf"\bbegin\s*:\s*{name}\b", self.modules[module]):
                fail(f"{path}: no instance or generate block {name} in module {module}")
        return module

    def unpacked_dimensions(self, path):
        module = self.scope(path)
        name = INDEX.sub("", path.split(".")[-1])
        declaration = re.compile(
            rf"\b(?:logic|reg|bit|wire|\w+_t)\b(?:\s*signed)?(?:\s*\[[^\]]*\])*\s+"
            rf"(?:\w+\s*(?:\[[^\]]*\]\s*)*,\s*)*\b{name}\s*((?:\[[^\]]*\]\s*)*)[;,=)]")
        match = declaration.search(self.modules[module])
        if not match:
            fail(f"register {path} is not declared in module {module} of the RTL")
        return len(re.findall(r"\[", match.group(1)))

    def cell_instance(self, path):
        module = self.scope(path)
        if path.split(".")[-1] not in self.instances(module):
            fail(f"clock gate {path} is not in module {module} of the RTL")


# ============================================================================
# Monitor
# ============================================================================
def monitor_text(groups, rtl, window):
    ordered = sorted(groups.values(), key=lambda group: (CLOCK_ROOTS.index(group["root"]), group["path"]))
    core_count = sum(group["root"] == "clk_core" for group in ordered)
    gates = sorted({gate for group in ordered for gate in group["gates"]})
    for bus, register, valids in BUS_WATCH:
        for name in [register] + valids:
            rtl.unpacked_dimensions(re.sub(r"\[\d+(:\d+)?\]$", "", name))

    lines = [
        "// ----------------------------------------------------------------------------",
        "// power_monitor.sv",
        "// Register value changes on the workload, made by power_analysis.py",
        "// ----------------------------------------------------------------------------",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module power_monitor;",
        "",
        f"  localparam int      GROUPS      = {len(ordered)};",
        f"  localparam int      CORE_GROUPS = {core_count};",
        f"  localparam int      GATES       = {len(gates)};",
        f"  localparam int      WATCHES     = {len(BUS_WATCH)};",
        f"  localparam realtime WINDOW_FROM = {window[0]:.3f};",
        f"  localparam realtime WINDOW_TO   = {window[1]:.3f};",
        "",
        "  bit          changed        [GROUPS];",
        "  int unsigned changes_whole  [GROUPS];",
        "  int unsigned changes_window [GROUPS];",
        "  int unsigned opens_whole    [GATES];",
        "  int unsigned opens_window   [GATES];",
        "  bit          bus_changed    [WATCHES];",
        "  wire         bus_valid      [WATCHES];",
        "  int unsigned bus_whole      [WATCHES];",
        "  int unsigned bus_window     [WATCHES];",
        "  int unsigned idle_whole     [WATCHES];",
        "  int unsigned idle_window    [WATCHES];",
        "  int unsigned cycles_whole   [2];",
        "  int unsigned cycles_window  [2];",
        "  realtime     edge_time      [2];",
        "",
        "  function automatic bit inside_window(realtime moment);",
        "    return moment > WINDOW_FROM && moment <= WINDOW_TO;",
        "  endfunction",
        "",
        "  // ==========================================================================",
        "  // Register groups",
        "  // ==========================================================================",
    ]
    for index, group in enumerate(ordered):
        dimensions = rtl.unpacked_dimensions(group["path"])
        reference = f"{BENCH_DUT}.{group['path']}"
        if dimensions:
            elements = sorted({tuple(index_tuple[:dimensions]) for index_tuple in group["indices"]})
            if any(len(element) != dimensions for element in elements):
                fail(f"register {group['path']}: flop names carry fewer indices than its {dimensions} unpacked dimensions")
            terms = [reference + "".join(f"[{value}]" for value in element) for element in elements]
        else:
            terms = [reference]
        lines.append(f"  always @({' or '.join(terms)}) changed[{index}] = 1'b1;")

    lines += ["", "  // ==========================================================================",
              "  // Clock gates", "  // =========================================================================="]
    for index, gate in enumerate(gates):
        rtl.cell_instance(gate)
        roots = {group["root"] for group in ordered if gate in group["gates"]}
        if len(roots) != 1:
            fail(f"clock gate {gate} serves registers of clocks {sorted(roots)}")
        reset = DOMAIN_RESETS[CLOCK_ROOTS.index(roots.pop())]
        lines += [f"  always @(posedge {BENCH_DUT}.{gate}.GCLK) begin",
                  f"    if ({BENCH_DUT}.{reset} === 1'b1) begin",
                  f"      opens_whole[{index}]++;",
                  f"      if (inside_window($realtime)) opens_window[{index}]++;",
                  "    end",
                  "  end"]

    lines += ["", "  // ==========================================================================",
              "  // Bus registers", "  // =========================================================================="]
    for index, (bus, register, valids) in enumerate(BUS_WATCH):
        lines.append(f"  always @({BENCH_DUT}.{register}) bus_changed[{index}] = 1'b1;")
        lines.append(f"  assign bus_valid[{index}] = {' | '.join(f'{BENCH_DUT}.{valid}' for valid in valids)};")

    lines += ["", "  // ==========================================================================",
              "  // Cycles", "  // =========================================================================="]
    lines.append("  // Values are taken at the falling edge, after every register of the rising")
    lines.append("  // edge has settled. The window test uses the time of that rising edge. Cycles")
    lines.append("  // in which the domain's reset is asserted are left out.")
    for domain, root in enumerate(CLOCK_ROOTS):
        rtl.unpacked_dimensions(DOMAIN_RESETS[domain])
        first, last = (0, "CORE_GROUPS") if domain == 0 else ("CORE_GROUPS", "GROUPS")
        lines += [
            f"  always @(posedge {BENCH_DUT}.{root}) edge_time[{domain}] = $realtime;",
            "",
            f"  always @(negedge {BENCH_DUT}.{root}) begin",
            f"    automatic bit counted   = {BENCH_DUT}.{DOMAIN_RESETS[domain]} === 1'b1;",
            f"    automatic bit in_window = counted && inside_window(edge_time[{domain}]);",
            f"    if (counted) cycles_whole[{domain}]++;",
            f"    if (in_window) cycles_window[{domain}]++;",
            f"    for (int i = {first}; i < {last}; i++) begin",
            "      if (changed[i] && counted) changes_whole[i]++;",
            "      if (changed[i] && in_window) changes_window[i]++;",
            "      changed[i] = 1'b0;",
            "    end",
        ]
        if domain == 0:
            lines += [
                "    for (int i = 0; i < WATCHES; i++) begin",
                "      if (bus_changed[i] && counted) begin",
                "        bus_whole[i]++;",
                "        if (in_window) bus_window[i]++;",
                "        if (!bus_valid[i]) idle_whole[i]++;",
                "        if (!bus_valid[i] && in_window) idle_window[i]++;",
                "      end",
                "      bus_changed[i] = 1'b0;",
                "    end",
            ]
        lines += ["  end", ""]

    lines += ["  // ==========================================================================",
              "  // Report", "  // ==========================================================================",
              "  final begin"]
    for domain, root in enumerate(CLOCK_ROOTS):
        lines.append(f'    $display("POWER_MONITOR cycles {root} %0d %0d", cycles_whole[{domain}], cycles_window[{domain}]);')
    for index, group in enumerate(ordered):
        lines.append(f'    $display("POWER_MONITOR register {group["path"]} %0d %0d", '
                     f"changes_whole[{index}], changes_window[{index}]);")
    for index, gate in enumerate(gates):
        lines.append(f'    $display("POWER_MONITOR gate {gate} %0d %0d", opens_whole[{index}], opens_window[{index}]);')
    for index, (bus, register, valids) in enumerate(BUS_WATCH):
        lines.append(f'    $display("POWER_MONITOR bus {register} %0d %0d %0d %0d", '
                     f"bus_whole[{index}], idle_whole[{index}], bus_window[{index}], idle_window[{index}]);")
    lines += ["  end", "", "endmodule", "", f"bind {BENCH_TOP} power_monitor u_power_monitor ();", ""]
    return "\n".join(lines)


def monitor(arguments):
    groups = read_registers(arguments.registers)
    rtl = Rtl(arguments.rtl)
    os.makedirs(arguments.out, exist_ok=True)
    text = monitor_text(groups, rtl, (arguments.window_from, arguments.window_to))
    with open(os.path.join(arguments.out, "power_monitor.sv"), "w") as stream:
        stream.write(text)

    # The bench's own list, with the revision's RTL in place of the one it names.
    bench = []
    replaced = 0
    for line in open(arguments.bench):
        if re.match(r"\s*-f\s+\S*rtl/files\.f\s*$", line):
            line = f"-f {arguments.rtl}\n"
            replaced += 1
        bench.append(line)
    if replaced != 1:
        fail(f"{arguments.bench}: {replaced} RTL file lists found, one expected")
    with open(os.path.join(arguments.out, "files.f"), "w") as stream:
        stream.writelines(bench)
        stream.write(os.path.join(arguments.out, "power_monitor.sv") + "\n")
    print(f"monitor: {len(groups)} register groups, {len(BUS_WATCH)} bus registers")


MONITOR_LINE = re.compile(r"^POWER_MONITOR (\w+) (\S+) ([\d ]+)$")


def read_monitor(path, groups):
    if not os.path.isfile(path):
        fail(f"cannot read the simulation log {path}")
    text = open(path).read()
    if "BENCH PASS" not in text:
        fail(f"{path}: the workload did not pass (no BENCH PASS)")
    counts = defaultdict(dict)
    for line in text.splitlines():
        match = MONITOR_LINE.match(line.strip())
        if match:
            counts[match.group(1)][match.group(2)] = [int(value) for value in match.group(3).split()]
    for root in CLOCK_ROOTS:
        if root not in counts["cycles"] or min(counts["cycles"][root]) == 0:
            fail(f"{path}: no {root} cycles counted")
    missing = [name for name in groups if name not in counts["register"]]
    if missing:
        fail(f"{path}: no count of {len(missing)} register groups, first {missing[0]}")
    return counts


# ============================================================================
# Clock network
# ============================================================================
def clock_network(layout):
    """Levels of every clock tree, from the root port's net down to the sinks."""
    trees = {}
    net_level = {}
    for root in CLOCK_ROOTS:
        start = [name for name, net in layout.nets.items() if net[2] == ("port", root)]
        if len(start) != 1:
            fail(f"root port {root} drives {len(start)} nets")
        levels = defaultdict(lambda: {"cells": Counter(), "instances": [], "nets": [], "sinks": Counter()})
        frontier = [(start[0], 0)]
        while frontier:
            name, level = frontier.pop()
            if name in net_level:
                fail(f"clock net {name} is reached twice")
            net_level[name] = (root, level)
            levels[level]["nets"].append(name)
            for instance, pin in layout.nets[name][3]:
                if instance == "port":
                    levels[level]["sinks"]["output port"] += 1
                    continue
                cell, kind, clocks = layout.cells[instance]
                if kind in ("buffer", "inverter") or (kind == "gate" and pin == "CLK"):
                    levels[level + 1]["cells"][cell] += 1
                    levels[level + 1]["instances"].append(instance)
                    if kind == "gate":
                        levels[level]["sinks"]["clock gate"] += 1
                    for output in layout.outputs[instance].values():
                        frontier.append((output, level + 1))
                elif kind == "sequential" and pin in clocks:
                    levels[level]["sinks"]["flip-flop"] += 1
                elif kind == "macro" and pin in clocks:
                    levels[level]["sinks"]["SRAM clock pin"] += 1
                else:
                    levels[level]["sinks"][f"other pin ({cell}/{pin})"] += 1
        trees[root] = dict(sorted(levels.items()))
    return trees, net_level


def hold_cells(layout):
    """Delay cells by the SRAM pin that they lead to."""
    found = {}
    for instance, (cell, kind, _) in layout.cells.items():
        if not HOLD_CELL.match(cell):
            continue
        pins = set()
        frontier = list(layout.outputs[instance].values())
        seen = set()
        while frontier:
            name = frontier.pop()
            if name in seen:
                continue
            seen.add(name)
            for load, pin in layout.nets[name][3]:
                if load == "port":
                    continue
                load_kind = layout.kind(load)
                if load_kind == "macro":
                    pins.add(re.sub(r"\[\d+\]$", "", pin))
                elif load_kind in ("buffer", "inverter"):
                    frontier.extend(layout.outputs[load].values())
        if not pins:
            place = "not at an SRAM pin"
        elif any(pin.endswith("CLK") for pin in pins):
            place = "SRAM clock pins"
        elif pins <= {"A_DIN", "B_DIN"}:
            place = "SRAM data pins (D)"
        elif pins <= {"A_ADDR", "B_ADDR"}:
            place = "SRAM address pins"
        elif pins <= {"A_MEN", "A_WEN", "A_REN", "B_MEN", "B_REN"}:
            place = "SRAM enable pins"
        else:
            place = "SRAM pins " + ", ".join(sorted(pins))
        found[instance] = place
    return found


# ============================================================================
# Nets and buses
# ============================================================================
def net_switching(layout, power, activity, voltage):
    """Switching power of each net, as the sign-off booked it on the driver."""
    switching = {}
    by_driver = defaultdict(list)
    for name, (wire, pins, driver, _) in layout.nets.items():
        if driver is not None and driver[0] != "port":
            by_driver[driver[0]].append(name)
    for instance, names in by_driver.items():
        if instance not in power:
            fail(f"instance {instance} is missing from the power table")
        total = power[instance][1]
        if len(names) == 1:
            switching[names[0]] = total
            continue
        # A driver with several output nets is split by capacitance times rate.
        shares = {}
        for name in names:
            wire, pins, driver, _ = layout.nets[name]
            if driver not in activity:
                fail(f"no activity for {driver[0]}/{driver[1]}")
            shares[name] = (wire + pins) * activity[driver]
        weight = sum(shares.values())
        for name in names:
            switching[name] = total * shares[name] / weight if weight else 0.0
    for name, (wire, pins, driver, _) in layout.nets.items():
        if driver is not None and driver[0] == "port":
            rate = activity.get(driver, 0.0)
            switching[name] = 0.5 * (wire + pins) * voltage * voltage * rate
    return switching


def net_source(layout, name, groups_of_flop):
    """Register, macro or logic behind a net, looking back through buffers."""
    while True:
        driver = layout.nets[name][2]
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return f"port {driver[1]}"
        kind = layout.kind(driver[0])
        if kind == "sequential":
            return groups_of_flop[driver[0]]
        if kind not in ("buffer", "inverter"):
            return f"{driver[0]} ({kind})" if kind in ("macro", "gate") else "logic"
        inputs = list(layout.inputs[driver[0]].values())
        if len(inputs) != 1:
            return "logic"
        name = inputs[0]


def bus_of_nets(layout, groups_of_flop, net_level):
    patterns = [(bus, [re.compile(pattern + "$") for pattern in registers]) for bus, registers in BUSES]
    bus_of_register = {}
    for register in set(groups_of_flop.values()):
        for bus, compiled in patterns:
            if any(pattern.match(register) for pattern in compiled):
                bus_of_register[register] = bus
                break
    for bus, _ in BUSES:
        if bus not in bus_of_register.values():
            fail(f"bus {bus} matches no register of the layout")
    claimed = {name: CLOCK_BUS for name in net_level}

    # Nets driven by bus registers, and the buffers after them
    for bus, _ in BUSES:
        frontier = []
        for name, (_, _, driver, _) in layout.nets.items():
            if driver and driver[0] in groups_of_flop and bus_of_register.get(groups_of_flop[driver[0]]) == bus:
                frontier.append(name)
        while frontier:
            name = frontier.pop()
            if name in claimed:
                continue
            claimed[name] = bus
            for load, pin in layout.nets[name][3]:
                if load != "port" and layout.kind(load) in ("buffer", "inverter"):
                    frontier.extend(layout.outputs[load].values())

    # Logic whose every load leads into the data pins of one bus
    for bus, _ in BUSES:
        def into_bus(load, pin):
            if load == "port":
                return False
            kind = layout.kind(load)
            if kind == "sequential":
                return pin in FLOP_DATA_PINS and bus_of_register.get(groups_of_flop.get(load)) == bus
            if kind in ("logic", "buffer", "inverter"):
                outputs = layout.outputs[load].values()
                return bool(outputs) and all(claimed.get(output) == bus for output in outputs)
            return False

        frontier = [layout.pin_net[(flop, pin)] for flop, register in groups_of_flop.items()
                    if bus_of_register.get(register) == bus for pin in FLOP_DATA_PINS
                    if (flop, pin) in layout.pin_net]
        while frontier:
            name = frontier.pop()
            if name in claimed:
                continue
            wire, pins, driver, loads = layout.nets[name]
            if driver is None or driver[0] == "port":
                continue
            driver_kind = layout.kind(driver[0])
            if driver_kind not in ("logic", "buffer", "inverter", "macro"):
                continue
            if not all(into_bus(load, pin) for load, pin in loads):
                continue
            claimed[name] = bus
            if driver_kind != "macro":
                frontier.extend(layout.inputs[driver[0]].values())
    return claimed


# ============================================================================
# Tables
# ============================================================================
def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(count, cycles):
    return f"{100.0 * count / cycles:.1f} %" if cycles else "n/a"


def rst_table(header, rows, aligns=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)

    def line(cells):
        return "  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(cells, aligns, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def write_csv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def wrap(item):
    """Paragraphs are filled, headings and tables are kept as they are."""
    if re.search(r"^[=-]{3,}", item, re.M):
        return item
    return textwrap.fill(item.strip(), width=100, break_on_hyphens=False) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def tables(arguments):
    layout = Layout(arguments.facts)
    groups = read_registers(arguments.registers)
    counts = read_monitor(arguments.sim_log, groups)
    voltage = read_voltage(arguments.library)
    runs = {"whole": arguments.whole}
    if arguments.window:
        runs["window"] = arguments.window
    power = {run: read_power(folder) for run, folder in runs.items()}
    activity = {run: read_activity(folder) for run, folder in runs.items()}
    for run in runs:
        missing = [instance for instance in layout.cells if layout.kind(instance) != "physical"
                   and instance not in power[run]]
        if missing:
            fail(f"{runs[run]}: {len(missing)} instances of the layout have no power, first {missing[0]}")
    names = list(runs)
    total = {run: sum(values[3] for values in power[run].values()) for run in names}
    cycles = counts["cycles"]
    os.makedirs(arguments.out, exist_ok=True)

    flops = read_flops(arguments.flops)
    groups_of_flop = {instance: flop["register"] for instance, flop in flops.items()}
    unknown = [instance for instance, (cell, kind, _) in layout.cells.items()
               if kind == "sequential" and instance not in flops]
    if unknown:
        fail(f"{len(unknown)} flops of the layout are missing from {arguments.flops}, first {unknown[0]}")
    flops_of_group = defaultdict(list)
    for instance, register in groups_of_flop.items():
        flops_of_group[register].append(instance)

    document = [heading(f"Power analysis of {arguments.revision}", "=")]
    document.append(
        f"The tables break down the power of revision ``{arguments.revision}`` as the sign-off command's power "
        f"check computed it on the workload at the typical corner in mode func. The whole run "
        f"({arguments.whole}) draws {total['whole'] * 1e3:.2f} mW"
        + (f", and the sustained-traffic window from {arguments.window_from:,.0f} to {arguments.window_to:,.0f} ns "
           f"({arguments.window}) draws {total['window'] * 1e3:.2f} mW" if "window" in total else
           ", and no window power was given")
        + f". The layout facts come from ``{arguments.facts}`` and the register value changes from the "
        f"simulation in ``{arguments.sim_log}``"
        + (f", all of run {arguments.run}" if arguments.run else "") + ".\n")

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    rows = []
    for name, group in groups.items():
        members = flops_of_group[name]
        changes = counts["register"][name]
        gates = list(group["gates"])
        opens = None
        if len(gates) == 1:
            if gates[0] not in counts["gate"]:
                fail(f"{arguments.sim_log}: no count of clock gate {gates[0]}")
            opens = [counts["gate"][gates[0]][index] / cycles[group["root"]][index] for index in (0, 1)]
        rows.append({
            "group": group, "power": {run: sum(power[run][flop][3] for flop in members) for run in names},
            "changes": [changes[index] / cycles[group["root"]][index] for index in (0, 1)], "opens": opens})
    rows.sort(key=lambda row: -row["power"]["whole"])

    def register_cells(row, digits, percent):
        group = row["group"]
        return ([group["unit"], group["path"].partition(".")[2] or group["path"], group["flops"]]
                + ([group["root"]] if digits > 3 else []) + [clocking_text(group)]
                + [f"{row['power'][run] * 1e3:.{digits}f}" for run in names]
                + [f"{100 * value:.{digits - 2}f}{percent}" for value in row["changes"]]
                + ([f"{100 * value:.{digits - 2}f}{percent}" for value in row["opens"]] if row["opens"] else ["", ""]))

    write_csv(os.path.join(arguments.out, "registers.csv"),
              ["unit", "register", "flops", "clock", "clocking"] + [f"power_mw_{run}" for run in names]
              + ["changes_pct_whole", "changes_pct_window", "gate_opens_pct_whole", "gate_opens_pct_window"],
              [register_cells(row, 4, "") for row in rows])

    header = ["Unit", "Register", "Flops", "Clocking"] + [f"mW {run}" for run in names] + \
             ["Changes whole", "Changes window", "Gate opens whole", "Gate opens window"]
    flop_count = len(flops)
    flop_power = {run: sum(row["power"][run] for row in rows) for run in names}
    document.append(heading("1 Registers by clocking", "-"))
    document.append(
        f"The routed netlist holds {flop_count:,} flip-flops in {len(groups)} registers. The clock pin of each "
        "flip-flop was traced back through buffers and inverters to a clock gate or to the root port. A "
        "flip-flop that is not behind a gate is counted with enable when its synthesized name marks a register "
        "with enable (DFFE), which has a hold multiplexer in front, and as loading every cycle otherwise. The "
        "power of a register is the sum of the total power of its flip-flops, which holds their clock pin power "
        "and the switching of their output nets. The changes columns give the share of cycles of the register's "
        "clock in which its value changed in the RTL simulation of the workload, a lower bound on the share of "
        "cycles in which it loads. For a register behind one clock gate, the gate columns give the share of "
        f"cycles in which the gate opened. The table lists the {TOP_ROWS} registers of highest power over the "
        "whole run, and ``registers.csv`` lists all of them.\n")
    document.append(rst_table(header, [register_cells(row, 3, " %") for row in rows[:TOP_ROWS]],
                              ["<", "<", ">", "<"] + [">"] * (len(header) - 4)) + "\n")

    document.append("The totals by clocking are given below, counted by flip-flop.\n")
    summary = []
    for clocking_class in CLASSES + ("all flip-flops",):
        members = [instance for instance, flop in flops.items()
                   if clocking_class == "all flip-flops" or flop["class"] == clocking_class]
        figures = {run: sum(power[run][instance][3] for instance in members) for run in names}
        summary.append([clocking_class, len({groups_of_flop[instance] for instance in members}), len(members)]
                       + [milliwatts(figures[run]) for run in names]
                       + [f"{100 * figures['whole'] / total['whole']:.1f} %"])
    class_header = ["Clocking", "Registers", "Flops"] + [f"mW {run}" for run in names] + ["Share of whole run"]
    document.append(rst_table(class_header, summary) + "\n")
    write_csv(os.path.join(arguments.out, "registers_by_clocking.csv"),
              ["clocking", "registers", "flops"] + [f"power_mw_{run}" for run in names] + ["share_pct_whole"],
              [row[:-1] + [row[-1].rstrip(" %")] for row in summary])

    document.append("The totals by unit are given below.\n")
    units = defaultdict(list)
    for row in rows:
        units[row["group"]["unit"]].append(row)
    unit_rows = []
    for unit, members in sorted(units.items(), key=lambda item: -sum(row["power"]["whole"] for row in item[1])):
        unit_rows.append([unit, len(members), sum(row["group"]["flops"] for row in members)]
                         + [sum(row["group"]["classes"][name] for row in members) for name in CLASSES]
                         + [milliwatts(sum(row["power"][run] for row in members)) for run in names])
    unit_header = ["Unit", "Registers", "Flops", "Gated", "Enable", "Every cycle"] + [f"mW {run}" for run in names]
    document.append(rst_table(unit_header, unit_rows) + "\n")
    write_csv(os.path.join(arguments.out, "registers_by_unit.csv"),
              ["unit", "registers", "flops", "flops_gated", "flops_enable", "flops_every_cycle"]
              + [f"power_mw_{run}" for run in names], unit_rows)

    # ------------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------------
    trees, net_level = clock_network(layout)
    switching = {run: net_switching(layout, power[run], activity[run], voltage) for run in names}
    document.append(heading("2 Clock network", "-"))
    document.append(
        f"Each clock tree was walked from its root port through buffers, inverters and clock gates to the "
        f"clock pins of the flip-flops, SRAMs and clock gates. Level 0 is the net of the root port, and level "
        f"n holds the cells driven from level n - 1 with the nets that they drive. Capacitances come from "
        f"{'the parasitics ' + arguments.parasitics if arguments.parasitics else 'the database estimate'}. The "
        f"power of a level is the total power of its cells, which holds the switching of their output nets. "
        f"The root net has no driving cell in the power table, so its switching is computed as "
        f"C V\N{SUPERSCRIPT TWO} f / 2 at {voltage:.2f} V from the activity of the root port and is not part "
        f"of the sign-off total. The clock pin power inside the sinks is booked on the sinks.\n")
    clock_rows = []
    clock_csv = []
    for root, levels in trees.items():
        for level, content in levels.items():
            wire = sum(layout.nets[name][0] for name in content["nets"])
            pins = sum(layout.nets[name][1] for name in content["nets"])
            if level == 0:
                figures = [sum(switching[run][name] for name in content["nets"]) for run in names]
            else:
                figures = [sum(power[run][instance][3] for instance in content["instances"]) for run in names]
            cells = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in content["cells"].most_common())
            sinks = ", ".join(f"{count} {kind}" for kind, count in sorted(content["sinks"].items()))
            clock_rows.append([root, level, cells or "root port", len(content["nets"]), f"{wire * 1e12:.2f}",
                               f"{pins * 1e12:.2f}"] + [milliwatts(value) + ("*" if level == 0 else "")
                                                        for value in figures] + [sinks])
            clock_csv.append([root, level, cells or "root port", len(content["nets"]), f"{wire * 1e12:.4f}",
                              f"{pins * 1e12:.4f}"] + [f"{value * 1e3:.4f}" for value in figures]
                             + [sinks, int(level == 0)])
    clock_header = ["Clock", "Level", "Cells", "Nets", "Wire pF", "Pin pF"] + [f"mW {run}" for run in names] + ["Sinks"]
    document.append(rst_table(clock_header, clock_rows, ["<", ">", "<", ">", ">", ">"] + [">"] * len(names) + ["<"]))
    document.append("\nThe figures marked with * are computed and lie outside the sign-off total.\n")
    write_csv(os.path.join(arguments.out, "clock_levels.csv"),
              ["clock", "level", "cells", "nets", "wire_pf", "pin_pf"] + [f"power_mw_{run}" for run in names]
              + ["sinks", "computed"], clock_csv)

    tree_cells = [instance for levels in trees.values() for content in levels.values()
                  for instance in content["instances"]]
    tree_power = {run: sum(power[run][instance][3] for instance in tree_cells) for run in names}
    gates = sorted(instance for instance in tree_cells if layout.kind(instance) == "gate")
    sink_power = {run: sum(power[run][flop][0] for flop in groups_of_flop) for run in names}
    document.append(
        f"The {len(tree_cells):,} cells of the trees, {len(gates)} clock gates among them, draw "
        + " and ".join(f"{tree_power[run] * 1e3:.2f} mW over the whole run" if run == "whole" else
                       f"{tree_power[run] * 1e3:.2f} mW over the window" for run in names)
        + f", {100 * tree_power['whole'] / total['whole']:.1f} % of the whole run. The internal power of the "
        "flip-flops, most of which their clock pins draw, adds "
        + " and ".join(f"{sink_power[run] * 1e3:.2f} mW" for run in names) + ".\n")

    document.append("The clock gates are listed below. The power of a gate is that of its own cell, and the "
                    "tree behind it is the buffers between the gate and its flip-flops.\n")
    below = defaultdict(list)
    for instance in tree_cells:
        gate = None
        net = next(iter(layout.inputs[instance].values()), None) if layout.kind(instance) != "gate" else None
        while net is not None:
            driver = layout.nets[net][2]
            if driver is None or driver[0] == "port":
                break
            if layout.kind(driver[0]) == "gate":
                gate = driver[0]
                break
            net = next(iter(layout.inputs[driver[0]].values()), None)
        if gate:
            below[gate].append(instance)
    gate_rows = []
    for gate in gates:
        behind = [instance for instance, flop in flops.items() if flop["gate"] == gate]
        count = counts["gate"].get(gate)
        if count is None:
            fail(f"{arguments.sim_log}: no count of clock gate {gate}")
        root = flops[behind[0]]["root"] if behind else "clk_core"
        gate_rows.append([gate.rsplit(".", 1)[0], len(behind), len(below[gate])]
                         + [milliwatts(value) for run in names
                            for value in (power[run][gate][3], sum(power[run][cell][3] for cell in below[gate]))]
                         + [share(count[0], cycles[root][0]), share(count[1], cycles[root][1])])
    gate_rows.append(["all clock gates", sum(row[1] for row in gate_rows), sum(row[2] for row in gate_rows)]
                     + [milliwatts(value) for run in names
                        for value in (sum(power[run][gate][3] for gate in gates),
                                      sum(power[run][cell][3] for gate in gates for cell in below[gate]))]
                     + ["", ""])
    gate_header = ["Clock gate", "Flops", "Tree cells behind"] \
        + [f"mW {part} {run}" for run in names for part in ("gate", "tree behind")] + ["Opens whole", "Opens window"]
    document.append(rst_table(gate_header, gate_rows) + "\n")
    write_csv(os.path.join(arguments.out, "clock_gates.csv"),
              ["gate", "flops", "tree_cells_behind"]
              + [f"{part}_mw_{run}" for run in names for part in ("gate", "tree_behind")]
              + ["opens_pct_whole", "opens_pct_window"],
              [row[:-2] + [row[-2].rstrip(" %"), row[-1].rstrip(" %")] for row in gate_rows])

    holds = hold_cells(layout)
    document.append(
        f"The delay cells (sg13g2_dlygate) are listed below by the pins that they lead to. Their power holds "
        f"the switching of the nets that they drive.\n")
    hold_rows = []
    for place in sorted(set(holds.values())):
        members = [instance for instance, where in holds.items() if where == place]
        kinds = Counter(layout.cells[instance][0].replace("sg13g2_", "") for instance in members)
        hold_rows.append([place, len(members), ", ".join(f"{count} {cell}" for cell, count in kinds.most_common())]
                         + [milliwatts(sum(power[run][instance][3] for instance in members)) for run in names])
    hold_rows.append(["all delay cells", len(holds), ""]
                     + [milliwatts(sum(power[run][instance][3] for instance in holds)) for run in names])
    document.append(rst_table(["Leads to", "Cells", "Kinds"] + [f"mW {run}" for run in names], hold_rows) + "\n")
    write_csv(os.path.join(arguments.out, "hold_cells.csv"), ["instance", "cell", "leads_to"]
              + [f"power_mw_{run}" for run in names],
              [[instance, layout.cells[instance][0], place] + [f"{power[run][instance][3] * 1e3:.5f}" for run in names]
               for instance, place in sorted(holds.items())])

    # ------------------------------------------------------------------------
    # Buses
    # ------------------------------------------------------------------------
    claimed = bus_of_nets(layout, groups_of_flop, net_level)
    clock_hz = {root: activity["whole"].get(("port", root), 0.0) / 2 for root in CLOCK_ROOTS}
    if not clock_hz["clk_core"]:
        fail("no activity for the root port clk_core")
    bus_names = [CLOCK_BUS] + [bus for bus, _ in BUSES] + [OTHER_BUS]
    net_rows = []
    for name, (wire, pins, driver, loads) in layout.nets.items():
        if driver is None or driver[0] == "port":
            continue
        bus = claimed.get(name, OTHER_BUS)
        rate = activity["whole"].get(driver)
        net_rows.append([name, bus, f"{driver[0]}/{driver[1]}", len(loads), wire + pins, rate]
                        + [switching[run][name] for run in names] + [net_source(layout, name, groups_of_flop)])
    net_rows.sort(key=lambda row: -row[6])
    bus_rows = []
    switching_total = {run: sum(row[6 + index] for row in net_rows) for index, run in enumerate(names)}
    for bus in bus_names:
        members = [row for row in net_rows if row[1] == bus]
        rates = [row[5] for row in members if row[5] is not None]
        watches = [(register, counts["bus"].get(register)) for watched, register, _ in BUS_WATCH if watched == bus]
        for register, count in watches:
            if count is None:
                fail(f"{arguments.sim_log}: no count of bus register {register}")
        changed_whole = sum(count[0] for _, count in watches)
        idle_whole = sum(count[1] for _, count in watches)
        changed_window = sum(count[2] for _, count in watches)
        idle_window = sum(count[3] for _, count in watches)
        bus_rows.append([bus, len(members)]
                        + [milliwatts(sum(row[6 + index] for row in members)) for index, run in enumerate(names)]
                        + [f"{100 * sum(row[6] for row in members) / switching_total['whole']:.1f} %",
                           f"{sum(rates) / len(rates) / clock_hz['clk_core']:.3f}" if rates else "",
                           f"{idle_whole} of {changed_whole}" if watches else "",
                           f"{idle_window} of {changed_window}" if watches else ""])
    document.append(heading("3 Switching by bus", "-"))
    document.append(
        "Every net with a driving cell is booked to one bus. A net belongs to a bus when a register of the bus "
        "drives it, directly or through buffers and delay cells, or when all of its loads lead through logic "
        "only into the data pins of the bus's registers, which takes in the crossbars and the SRAM outputs. "
        "The buses are named by these registers: write data is ``u_bank_arbiter.pair_wdata`` with the SRAM D "
        "pins behind it, the read crossbar the bank read data registers and ``rd_data_a`` and ``rd_data_b``, "
        "port data the lane distributors' ``port_data`` and ``skid_data``, the prefetch FIFO the schedulers' "
        "``fifo_word``, and ingress data each ingress's ``input_data``, ``s1_data``, ``s2_data``, ``pack_low`` "
        "and ``write_data``. Switching is the power of the driving cell's output net as the sign-off booked it. "
        "The toggle column gives the mean toggles of the bus's nets per clk_core cycle over the whole run. The "
        "last two columns give, from the RTL simulation, the cycles in which a bus register changed while the "
        "valid or write enable loaded with it was low, against all cycles in which it changed.\n")
    bus_header = ["Bus", "Nets"] + [f"mW {run}" for run in names] + ["Share", "Toggles per cycle",
                                                                      "Changes without data, whole",
                                                                      "Changes without data, window"]
    document.append(rst_table(bus_header, bus_rows) + "\n")
    write_csv(os.path.join(arguments.out, "buses.csv"),
              ["bus", "nets"] + [f"switching_mw_{run}" for run in names]
              + ["share_pct_whole", "toggles_per_cycle", "changes_without_data_whole", "changes_without_data_window"],
              [row[:-4] + [row[-4].rstrip(" %")] + row[-3:] for row in bus_rows])

    watch_rows = []
    for bus, register, valids in BUS_WATCH:
        count = counts["bus"][register]
        watch_rows.append([bus, register, " | ".join(valids), count[0], count[1], count[2], count[3]])
    document.append("The bus registers of the last two columns are listed below, each with the valid that it "
                    "was checked against.\n")
    document.append(rst_table(["Bus", "Register", "Valid", "Changes whole", "Without data", "Changes window",
                               "Without data"], watch_rows, ["<", "<", "<", ">", ">", ">", ">"]) + "\n")
    write_csv(os.path.join(arguments.out, "bus_registers.csv"),
              ["bus", "register", "valid", "changes_whole", "without_data_whole", "changes_window",
               "without_data_window"], watch_rows)

    document.append(f"The {TOP_ROWS} nets of highest switching power over the whole run outside the clock "
                    "network are listed below with their source, the register or macro that drives them through "
                    "buffers, or logic. ``nets.csv`` lists every net.\n")
    top_rows = [[row[0], row[1], row[-1], row[3], f"{row[4] * 1e15:.1f}",
                 f"{row[5] / clock_hz['clk_core']:.3f}" if row[5] is not None else ""]
                + [f"{row[6 + index] * 1e6:.2f}" for index, run in enumerate(names)]
                for row in [row for row in net_rows if row[1] != CLOCK_BUS][:TOP_ROWS]]
    document.append(rst_table(["Net", "Bus", "Source", "Loads", "fF", "Toggles per cycle"]
                              + [f"uW {run}" for run in names], top_rows,
                              ["<", "<", "<", ">", ">", ">"] + [">"] * len(names)) + "\n")
    write_csv(os.path.join(arguments.out, "nets.csv"),
              ["net", "bus", "source", "driver", "loads", "capacitance_ff", "toggles_per_cycle"]
              + [f"switching_uw_{run}" for run in names],
              [[row[0], row[1], row[-1], row[2], row[3], f"{row[4] * 1e15:.3f}",
                f"{row[5] / clock_hz['clk_core']:.4f}" if row[5] is not None else ""]
               + [f"{row[6 + index] * 1e6:.4f}" for index, run in enumerate(names)] for row in net_rows])

    with open(os.path.join(arguments.out, "power_analysis.rst"), "w") as stream:
        stream.write("\n".join(wrap(item) for item in document))
    print(f"tables: {arguments.out}/power_analysis.rst, whole run {total['whole'] * 1e3:.2f} mW"
          + (f", window {total['window'] * 1e3:.2f} mW" if "window" in total else ""))


# ============================================================================
# Commands
# ============================================================================
def registers(arguments):
    layout = Layout(arguments.facts)
    groups = register_groups(layout)
    write_registers(groups, os.path.join(arguments.out, "registers.tsv"))
    write_flops(groups, os.path.join(arguments.out, "flops.tsv"))
    classes = Counter()
    for group in groups.values():
        classes.update(group["classes"])
    print(f"registers: {sum(classes.values())} flip-flops in {len(groups)} registers: "
          + ", ".join(f"{classes[name]} {name}" for name in CLASSES))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("registers")
    command.add_argument("--facts", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("monitor")
    command.add_argument("--registers", required=True)
    command.add_argument("--rtl", required=True)
    command.add_argument("--bench", required=True)
    command.add_argument("--window-from", type=float, required=True)
    command.add_argument("--window-to", type=float, required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("tables")
    command.add_argument("--revision", required=True)
    command.add_argument("--flops", required=True)
    command.add_argument("--run", default="")
    command.add_argument("--facts", required=True)
    command.add_argument("--parasitics", default="")
    command.add_argument("--registers", required=True)
    command.add_argument("--sim-log", required=True)
    command.add_argument("--library", required=True)
    command.add_argument("--whole", required=True)
    command.add_argument("--window", default="")
    command.add_argument("--window-from", type=float, required=True)
    command.add_argument("--window-to", type=float, required=True)
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"registers": registers, "monitor": monitor, "tables": tables}[arguments.command](arguments)


if __name__ == "__main__":
    main()
