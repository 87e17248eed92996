#!/usr/bin/env python3
"""Logic patch of a functional ECO, from the patched synthesis netlist and the frozen layout's netlist.

The changed registers, whose data input computes another function in the patched netlist, are given.
Their fan-in cones are taken from the patched netlist down to register outputs and ports. A node of a cone
whose logic has the same structure as a net of the frozen layout keeps that net, found by its driving
cell's name, since equal structure over the same registers and ports is equal function. Buffers, inverter
pairs, drive strength and threshold voltage are left out of the structure, so the layout flow's sizing and
buffering do not hide a match. Only the other nodes become new cells. The patch is written as commands
that the ECO script defines and then sources.
"""

import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
DRIVE = re.compile(r"(x[0-9p]+[a-z]*)?_ASAP7_75t_[LRS]L?$")


def read_liberty(paths):
    """Output pins of every cell, with the function of each combinational output."""
    outputs = {}
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and cell and pin:
                if match.group(1) == "output":
                    outputs[cell].add(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return outputs, functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "inout"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", pins, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit.lstrip("\\").strip()
                continue
            if net.startswith("\\"):
                net = net[1:].strip()
            if net:
                connections[pin] = net
        cells[name] = (master, connections)
    return cells


class Netlist:
    def __init__(self, path, library):
        self.outputs, self.functions = library
        self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in self.outputs:
                sys.exit(f"{path}: cell {name} has master {master}, which no library holds")
            for pin, net in pins.items():
                if self.output(master, pin):
                    self.driver[net] = (name, pin)
        self.memo = {}

    def function(self, master):
        return DRIVE.sub("", master)

    def output(self, master, pin):
        return pin.split("[")[0] in self.outputs[master]

    def inverted_input(self, master, pin, inputs):
        """The input of an inverter pair that ends at this inverter, or None."""
        if self.functions.get((master, pin)) != "!A" or len(inputs) != 1:
            return None
        source = self.driver.get(inputs[0][1])
        if source is None:
            return None
        inner_master, inner_pins = self.cells[source[0]]
        if SEQUENTIAL.match(inner_master) or self.functions.get((inner_master, source[1])) != "!A":
            return None
        inner_inputs = [n for p, n in inner_pins.items() if not self.output(inner_master, p)]
        return inner_inputs[0] if len(inner_inputs) == 1 else None

    def signature(self, net):
        """Structure of the logic that drives a net, as a number shared by all netlists. Buffers and
        inverter pairs are transparent, drive strength and threshold voltage are left out, and inputs that
        the cell's function lets swap are taken in any order."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.memo[top] = intern(("port", top))
                stack.pop()
                continue
            name, pin = source
            master, pins = self.cells[name]
            if SEQUENTIAL.match(master):
                self.memo[top] = intern(("register", name, pin))
                stack.pop()
                continue
            if master.startswith("TIE"):
                self.memo[top] = intern(("constant", self.function(master)))
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if not self.output(master, p))
            inner = self.inverted_input(master, pin, inputs)
            missing = [n for _, n in inputs if n not in self.memo]
            if inner is not None and inner not in self.memo:
                missing.append(inner)
            if missing:
                stack.extend(missing)
                continue
            if self.functions.get((master, pin)) == "A" and len(inputs) == 1:
                self.memo[top] = self.memo[inputs[0][1]]
            elif inner is not None:
                self.memo[top] = self.memo[inner]
            else:
                expression = self.functions.get((master, pin), "")
                connected = {p: self.memo[n] for p, n in inputs}
                groups = symmetric_classes(expression, sorted(connected)) if expression else [[p] for p in sorted(connected)]
                self.memo[top] = intern(("cell", self.function(master), pin,
                                         tuple((group[0], tuple(sorted(connected[p] for p in group))) for group in groups)))
            stack.pop()
        return self.memo[net]


SYMMETRY = {}


def symmetric_classes(expression, pins):
    """Classes of input pins that the function lets swap, found by swapping each pair in its truth table,
    so that a pin swap of the layout flow's repair does not hide a match."""
    key = (expression, tuple(pins))
    if key in SYMMETRY:
        return SYMMETRY[key]
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
    code = compile(text, expression, "eval")

    def table(order):
        rows = []
        for row in range(1 << len(pins)):
            values = {pin: bool(row >> order.index(pin) & 1) for pin in pins}
            rows.append(eval(code, {}, values))
        return rows

    base = table(list(pins))
    classes = []
    for pin in pins:
        for group in classes:
            swapped = list(pins)
            first, second = swapped.index(group[0]), swapped.index(pin)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            if table(swapped) == base:
                group.append(pin)
                break
        else:
            classes.append([pin])
    SYMMETRY[key] = classes
    return classes


KEYS = {}


def intern(key):
    """Number of a structure key, so that keys nest as numbers."""
    return KEYS.setdefault(key, len(KEYS))


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesis netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the frozen layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="the registers whose data input changed, one a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    frozen = Netlist(args.frozen, library)
    patched = Netlist(args.patched, library)
    layout = Netlist(args.layout, library)

    # CHANGED REGISTERS
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    if not changed:
        sys.exit(f"{args.changed} lists no changed register")
    for name in changed:
        for netlist, role in ((frozen, "frozen"), (patched, "patched"), (layout, "layout")):
            cells = netlist.cells
            if name not in cells or not SEQUENTIAL.match(cells[name][0]):
                sys.exit(f"changed register {name} is not a register of the {role} netlist")

    # LAYOUT NETS BY STRUCTURE
    # A node is kept where the layout holds a net of the same structure, whatever the layout flow's repair
    # made of the logic around it, and that net is found by its driving cell's name.
    kept = {}
    for net, (name, pin) in sorted(layout.driver.items()):
        if SEQUENTIAL.match(layout.cells[name][0]):
            continue
        kept.setdefault(layout.signature(net), (name, pin))

    def handle(net):
        """The layout's handle on a patched net that needs no new cell, or None."""
        source = patched.driver.get(net)
        if source is None:
            return ("port", net)
        name, pin = source
        if SEQUENTIAL.match(patched.cells[name][0]):
            return ("pin", name, pin)
        key = patched.signature(net)
        if key in kept:
            return ("pin",) + kept[key]
        return None

    # NEW CELLS
    new_cells = {}
    new_nets = {}
    order = []
    stack = [patched.cells[name][1]["D"] for name in changed]
    while stack:
        net = stack.pop()
        if net in new_nets or handle(net) is not None:
            continue
        cell = patched.driver[net][0]
        master, pins = patched.cells[cell]
        new_cells[cell] = f"{args.prefix}{len(new_cells)}"
        order.append(cell)
        for pin, pin_net in pins.items():
            if patched.output(master, pin):
                new_nets[pin_net] = f"{args.prefix}net_{len(new_nets)}"
            else:
                stack.append(pin_net)

    def handle_text(net):
        if net in new_nets:
            return tcl_name(new_nets[net])
        place = handle(net)
        if place[0] == "port":
            return f"[dcu_port_net {tcl_name(place[1])}]"
        return f"[dcu_pin_net {tcl_name(place[1])} {place[2]}]"

    # TCL
    lines = ["# Generated by eco/cone_patch.py from the patched netlist and the frozen layout; do not edit.",
             "# Sourced by the ECO script, which defines its commands."]
    lines.append(f"# changed registers {len(changed)}, new cells {len(order)}, new nets {len(new_nets)}")
    lines.append("")
    lines.append("# NEW NETS")
    for net in sorted(new_nets.values(), key=lambda n: int(n.rsplit("_", 1)[1])):
        lines.append(f"dcu_net {tcl_name(net)}")
    lines.append("")
    lines.append("# NEW CELLS")
    for cell in order:
        lines.append(f"dcu_cell {tcl_name(new_cells[cell])} {patched.cells[cell][0]}")
    lines.append("")
    lines.append("# NEW CONNECTIONS")
    for cell in order:
        master, pins = patched.cells[cell]
        for pin, net in sorted(pins.items()):
            lines.append(f"dcu_connect {tcl_name(new_cells[cell])} {pin} {handle_text(net)}")
    lines.append("")
    lines.append("# CHANGED REGISTERS")
    for name in changed:
        lines.append(f"dcu_reconnect_data {tcl_name(name)} {handle_text(patched.cells[name][1]['D'])}")
    with open(args.tcl, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    with open(args.report, "w") as channel:
        channel.write(f"changed registers {len(changed)}\n")
        for name in changed:
            channel.write(f"  {name}\n")
        channel.write(f"new cells {len(order)}\n")
        for cell in order:
            channel.write(f"  {new_cells[cell]} {patched.cells[cell][0]} (patched netlist {cell})\n")
    print(f"changed registers {len(changed)}, new cells {len(order)}, new nets {len(new_nets)}")


if __name__ == "__main__":
    main()
