#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_netlist.py
# Netlist edit between two synthesized netlists
# ----------------------------------------------------------------------------
"""Derive a functional ECO as an edit of the released layout.

Both netlists are flat, structural and synthesized by the same script, one
from the released RTL and one from the changed RTL. The equivalence checker
names the register inputs whose logic differs, and the new logic of each is
copied from the changed netlist down to registers, macros, ports and
constants. A net whose logic the released netlist already has in the same
structure (buffers passed through, like inputs of a gate sorted) is taken
from the released gate that drives it, so only logic that the release lacks
becomes new cells. The layout script sweeps what no longer drives anything.

The edit is written as lines of a plain text file for the layout script:

    cell NAME MASTER             new instance
    pin  NAME PIN REF            input of a new instance
    out  NAME PIN NET            output of a new instance onto a new net
    sink INSTANCE PIN REF        input of a released instance, reconnected

REF is net:NAME (a new net), old:INSTANCE:PIN (the net that a released
instance drives) or in:PORT (an input port). Constants come from new tie
cells, one for each pin.
"""

import argparse
import collections
import hashlib
import re
import sys

sys.setrecursionlimit(100000)


# ============================================================================
# Liberty
# ============================================================================
def read_liberty(paths):
    """Pin directions and sequential flag of each cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    cells[cell] = {"pins": {}, "sequential": False}
                elif cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and pin is not None:
                        cells[cell]["pins"][pin] = match.group(1)
                    if re.match(r'(ff|latch|statetable)\s*\(', text) or "clock_gating_integrated_cell" in text:
                        cells[cell]["sequential"] = True
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# ============================================================================
# Verilog netlist
# ============================================================================
TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S')


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}          # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.escaped = set()
        self.cells = cells
        self.path = path
        self.parse(path)
        self.index()

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        header = text.index(';')
        self.top = re.search(r'module\s+(\w+)', text).group(1)
        body = text[header + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            tokens = []
            for token in TOKEN.findall(statement):
                if token.startswith('\\'):
                    token = token[1:]
                    self.escaped.add(token)
                tokens.append(token)
            if not tokens:
                continue
            if tokens[0] in ('input', 'output', 'wire', 'inout'):
                self.declare(tokens)
            elif tokens[0] == 'assign':
                raise SystemExit(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
            else:
                self.instance(tokens)

    def declare(self, tokens):
        kind = tokens[0]
        width = 0
        position = 1
        if tokens[position] == '[':
            width = int(tokens[position + 1]) + 1
            position = tokens.index(']', position) + 1
        for name in tokens[position:]:
            if name == ',':
                continue
            self.widths[name] = width
            if kind == 'input':
                self.inputs.append(name)
            elif kind == 'output':
                self.outputs.append(name)

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        pins = {}
        position = tokens.index('(', 2) + 1
        while position < len(tokens):
            if tokens[position] != '.':
                position += 1
                continue
            pin = tokens[position + 1]
            close = position + 3
            level = 1
            while level:
                level += {'(': 1, ')': -1}.get(tokens[close], 0)
                close += 1
            nets = self.expression(tokens[position + 3:close - 1])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            position = close
        self.instances[name] = (master, pins)

    def expression(self, tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ('{', '}', ','):
                position += 1
            elif "'" in token:
                nets.append(f"tie:{int(token.split(chr(39))[1][1:].replace('_', ''), 2 if token.split(chr(39))[1][0] in 'bB' else 16) & 1}")
                position += 1
            elif position + 3 < len(tokens) and tokens[position + 1] == '[' and tokens[position + 3] == ']':
                nets.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            else:
                if self.widths.get(token, 0) > 1:
                    nets.extend(f"{token}[{bit}]" for bit in reversed(range(self.widths[token])))
                else:
                    nets.append(token)
                position += 1
        return nets

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return "output" if "DOUT" in pin else "input"
        return cell["pins"].get(pin.split('[')[0], "input")

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_bits = set()
        for port in self.inputs:
            for bit in self.bits(port):
                self.driver[bit] = ("in", bit)
                self.port_bits.add(bit)

    def bits(self, port):
        width = self.widths.get(port, 0)
        return [f"{port}[{bit}]" for bit in range(width)] if width > 1 else [port]

    def boundary(self, master):
        return master not in self.cells or self.cells[master]["sequential"]


    def name(self, net):
        if net.startswith("tie:"):
            raise SystemExit(f"constant {net} left on a pin")
        match = re.match(r'^([A-Za-z_]\w*)\[(\d+)\]$', net)
        if net in self.escaped or not (match and self.widths.get(match.group(1), 0) > 1) and not re.match(r'^[A-Za-z_]\w*$', net):
            return f"\\{net} "
        return net

    def write(self, path):
        ports = self.inputs + self.outputs
        nets = set()
        for master, pins in self.instances.values():
            nets.update(pins.values())
        port_bits = {bit for port in ports for bit in self.bits(port)}
        with open(path, "w") as handle:
            handle.write(f"module {self.top}({', '.join(ports)});\n")
            for kind, names in (("input", self.inputs), ("output", self.outputs)):
                for port in names:
                    width = self.widths.get(port, 0)
                    bits = f"[{width - 1}:0] " if width > 1 else ""
                    handle.write(f"  {kind} {bits}{port};\n")
            for net in sorted(nets - port_bits):
                handle.write(f"  wire {self.name(net)};\n")
            for name, (master, pins) in self.instances.items():
                buses = collections.defaultdict(dict)
                scalars = []
                for pin, net in pins.items():
                    match = re.match(r'^(\w+)\[(\d+)\]$', pin)
                    if match:
                        buses[match.group(1)][int(match.group(2))] = net
                    else:
                        scalars.append((pin, self.name(net)))
                for bus, bits in buses.items():
                    scalars.append((bus, "{ " + ", ".join(self.name(bits[bit]) for bit in sorted(bits, reverse=True)) + " }"))
                connections = ",\n".join(f"    .{pin}({net})" for pin, net in scalars)
                handle.write(f"  {master} {self.name(name)} (\n{connections}\n  );\n")
            handle.write("endmodule\n")

    def sweep(self, keep):
        """Remove gates that drive nothing, and return their names."""
        outputs = {bit for port in self.outputs for bit in self.bits(port)}
        removed = []
        while True:
            self.index()
            dead = []
            for name, (master, pins) in self.instances.items():
                if name in keep or self.boundary(master):
                    continue
                driven = [net for pin, net in pins.items() if self.direction(master, pin) == "output"]
                if driven and not any(self.loads.get(net) or net in outputs for net in driven):
                    dead.append(name)
            if not dead:
                return removed
            for name in dead:
                del self.instances[name]
            removed.extend(dead)


# ============================================================================
# Signatures
# ============================================================================
def base_master(master):
    return re.sub(r'_\d+$', '', master)


def is_buffer(master):
    return re.match(r'sg13g2_buf_\d+$', master) is not None


def register_key(name):
    return name.split('$')[0]


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net.startswith("tie:"):
            value = ("tie", net[4:])
        elif net not in netlist.driver:
            value = ("undriven", net)
        else:
            name, pin = netlist.driver[net]
            if name == "in":
                value = ("in", pin)
            else:
                master, pins = netlist.instances[name]
                if master.startswith("sg13g2_tiehi"):
                    value = ("tie", "1")
                elif master.startswith("sg13g2_tielo"):
                    value = ("tie", "0")
                elif netlist.boundary(master):
                    value = ("reg", register_key(name), pin)
                elif is_buffer(master):
                    value = self.of(pins["A"])
                else:
                    groups = collections.defaultdict(list)
                    for input_pin, input_net in sorted(pins.items()):
                        if netlist.direction(master, input_pin) == "output":
                            continue
                        letter = re.match(r'[A-Z]+', input_pin).group(0) if re.match(r'[A-Z]\d$', input_pin) else input_pin
                        groups[letter].append(self.of(input_net))
                    symmetric = re.match(r'sg13g2_(nand|nor|and|or|xor|xnor)\d_', master)
                    if symmetric:
                        inputs = (tuple(sorted(sig for group in groups.values() for sig in group)),)
                    else:
                        inputs = tuple(sorted((letter, tuple(sorted(group))) for letter, group in groups.items()))
                    digest = hashlib.sha1(repr((base_master(master), pin, inputs)).encode()).hexdigest()
                    value = ("gate", digest)
        self.memo[net] = value
        return value


# ============================================================================
# Edit
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--points", required=True, help="changed register inputs, INSTANCE PIN a line")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--edit", required=True, help="edit file to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    parser.add_argument("--patched", required=True, help="released netlist with the edit, to write")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    released = Netlist(arguments.released, cells)
    changed = Netlist(arguments.changed, cells)
    old = Signatures(released)
    new = Signatures(changed)
    released_name = {register_key(name): name for name in released.instances}

    # Changed register inputs, named as in both netlists
    changed_sinks = []
    for line in open(arguments.points):
        if not line.strip():
            continue
        name, pin = line.split()
        for netlist in (released, changed):
            if name not in netlist.instances or pin not in netlist.instances[name][1]:
                raise SystemExit(f"{name}/{pin} is not a register input of {netlist.path}")
        changed_sinks.append((name, pin))
    if not changed_sinks:
        raise SystemExit("no changed register input")

    # Released gates by the signature of their output
    released_gate = {}
    for name, (master, pins) in released.instances.items():
        if released.boundary(master) or is_buffer(master) or master.startswith("sg13g2_tie"):
            continue
        for pin, net in pins.items():
            if released.direction(master, pin) == "output":
                released_gate.setdefault(old.of(net), (name, pin))

    # New logic, built back from each changed sink
    lines = []
    made = {}
    masters = collections.Counter()
    reused = set()
    counter = [0]

    def reference(net):
        signature = new.of(net)
        if signature[0] == "tie":
            counter[0] += 1
            cell = f"{arguments.prefix}_tie_{counter[0]}"
            wire = f"{arguments.prefix}_net_{counter[0]}"
            master, pin = ("sg13g2_tiehi", "L_HI") if signature[1] == "1" else ("sg13g2_tielo", "L_LO")
            masters[master] += 1
            lines.append(f"cell {cell} {master}")
            lines.append(f"out {cell} {pin} {wire}")
            return f"net:{wire}"
        if signature[0] == "in":
            return f"in:{signature[1]}"
        if signature[0] == "reg":
            return f"old:{released_name[signature[1]]}:{signature[2]}"
        if signature[0] == "undriven":
            raise SystemExit(f"undriven net {net} in the changed netlist")
        if signature in released_gate:
            name, pin = released_gate[signature]
            reused.add(name)
            return f"old:{name}:{pin}"
        if net in made:
            return made[net]
        name, pin = changed.driver[net]
        master, pins = changed.instances[name]
        counter[0] += 1
        cell = f"{arguments.prefix}_cell_{counter[0]}"
        wire = f"{arguments.prefix}_net_{counter[0]}"
        made[net] = f"net:{wire}"
        masters[master] += 1
        lines.append(f"cell {cell} {master}")
        lines.append(f"out {cell} {pin} {wire}")
        for input_pin, input_net in sorted(pins.items()):
            if changed.direction(master, input_pin) != "output":
                lines.append(f"pin {cell} {input_pin} {reference(input_net)}")
        return made[net]

    for name, pin in changed_sinks:
        lines.append(f"sink {name} {pin} {reference(changed.instances[name][1][pin])}")

    with open(arguments.edit, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The released netlist with the edit, for the equivalence checker
    def resolve(ref):
        kind, _, rest = ref.partition(":")
        if kind == "net":
            return rest
        if kind == "in":
            return rest
        name, pin = rest.rsplit(":", 1)
        return released.instances[name][1][pin]

    new_names = set()
    for line in lines:
        fields = line.split()
        if fields[0] == "cell":
            released.instances[fields[1]] = (fields[2], {})
            new_names.add(fields[1])
        elif fields[0] == "out":
            released.instances[fields[1]][1][fields[2]] = fields[3]
        elif fields[0] in ("pin", "sink"):
            released.instances[fields[1]][1][fields[2]] = resolve(fields[3])
    removed = released.sweep(set())
    released.write(arguments.patched)
    # Summary
    registers = collections.Counter(re.sub(r'(\[\d+\])?\$.*$', '', name) for name, pin in changed_sinks)
    with open(arguments.summary, "w") as handle:
        handle.write(f"changed sinks      {len(changed_sinks)}\n")
        for register, count in sorted(registers.items()):
            handle.write(f"  {register:<40} {count}\n")
        handle.write(f"new cells          {sum(masters.values())}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master:<40} {count}\n")
        handle.write(f"released gates fed {len(reused)}\n")
        handle.write(f"released gates removed {len(removed)}\n")
    print(open(arguments.summary).read(), end="")


if __name__ == "__main__":
    main()
