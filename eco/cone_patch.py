#!/usr/bin/env python3
"""Logic patch of a functional ECO, from the patched synthesis netlist and the frozen layout's netlist.

The changed points (register data inputs and macro input pins, whose logic computes another function in
the patched netlist) and the new registers are given. A node of the patched netlist whose logic has the
same structure as a net of the frozen layout keeps that net, found by its driving cell's name, since equal
structure over the same registers and ports is equal function. Buffers, inverter pairs, drive strength
and threshold voltage are left out of the structure, so the layout flow's sizing and buffering do not hide
a match.

Where a changed point's logic keeps its structure down to some inner nets whose function changed, only
those nets are driven anew, so that the logic above them stays in place. Such a net is taken only if every
register, macro and port that it reaches then computes what the patched netlist computes. The other changed
points get their whole new cone. The patch is written as commands that the ECO script defines and then
sources.
"""

import argparse
import functools
import gzip
import hashlib
import operator
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
WIDTH = 4096                 # drawn patterns
MASK = (1 << WIDTH) - 1
INVERTER = "INVx2_ASAP7_75t_R"
MIN_ACTIVITY = 16            # ones, and zeros, that a net needs on the patterns to be matched by value
MAX_CANDIDATES = 10          # nets driven anew that one group of points may solve for together
# Pins of the layout's registers that the synthesis netlist does not have, or that the clock tree drives
LAYOUT_ONLY_PINS = {"CLK", "SE", "SI", "clk"}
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
        self.override = {}

    def reset(self, override):
        """Structures start again, with the nets in override taking the structure given there."""
        self.override = dict(override)
        self.memo = dict(override)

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

    def core(self, net):
        """The net and its driver once buffers and inverter pairs are passed, or the net and None at a port,
        a register or a constant."""
        while True:
            source = self.driver.get(net)
            if source is None:
                return net, None
            name, pin = source
            master, pins = self.cells[name]
            if SEQUENTIAL.match(master) or master.startswith("TIE"):
                return net, None
            inputs = sorted((p, n) for p, n in pins.items() if not self.output(master, p))
            if self.functions.get((master, pin)) == "A" and len(inputs) == 1:
                net = inputs[0][1]
                continue
            inner = self.inverted_input(master, pin, inputs)
            if inner is not None:
                net = inner
                continue
            return net, source

    def simulate(self, width, seed, override=None, pin_override=None):
        """Values of every net on drawn patterns, one bit a pattern. Ports, register and macro outputs and
        undriven nets take values drawn from their names, so netlists that share them see the same inputs.
        The nets in override take the values given there, and so do the cell pins in pin_override."""
        pin_override = pin_override or {}
        mask = (1 << width) - 1
        values = dict(override or {})
        stack = list(self.driver) + [net for _, pins in self.cells.values() for net in pins.values()]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if top in ("1'b0", "1'h0"):
                values[top] = 0
            elif top in ("1'b1", "1'h1"):
                values[top] = mask
            elif source is None or SEQUENTIAL.match(self.cells[source[0]][0]):
                key = f"{seed} port {top}" if source is None else f"{seed} register {source[0]} {source[1]}"
                values[top] = drawn(key, width)
            else:
                name, pin = source
                master, pins = self.cells[name]
                if master.startswith("TIEHI"):
                    values[top] = mask
                elif master.startswith("TIELO"):
                    values[top] = 0
                else:
                    inputs = {p: n for p, n in pins.items() if not self.output(master, p)}
                    missing = [n for n in inputs.values() if n not in values]
                    if missing:
                        stack.extend(missing)
                        continue
                    code = evaluator(self.functions[(master, pin)])
                    values[top] = eval(code, {}, {p: pin_override.get((name, p), values[n]) for p, n in inputs.items()}) & mask
            stack.pop()
        return values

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


EVALUATORS = {}


def evaluator(expression):
    if expression not in EVALUATORS:
        text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
        EVALUATORS[expression] = compile(text, expression, "eval")
    return EVALUATORS[expression]


def drawn(key, width):
    """Patterns in eight blocks, in which a one is drawn with the chances 1/2, 1/2, 1/8, 7/8, 1/32, 31/32,
    1/128 and 127/128, so that the rare states of control logic, such as all zeros, are met as well."""
    source = random.Random(hashlib.sha256(key.encode()).digest())
    block = width // 8
    value = 0
    for index, (count, invert) in enumerate(((1, 0), (1, 0), (3, 0), (3, 1), (5, 0), (5, 1), (7, 0), (7, 1))):
        bits = (1 << block) - 1
        for _ in range(count):
            bits &= source.getrandbits(block)
        if invert:
            bits ^= (1 << block) - 1
        value |= bits << (index * block)
    return value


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


def output_ports(path):
    """Bits of the top's output ports, as the netlist names them."""
    bits = []
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", open(path).read(), re.M):
        for name in (n.strip().lstrip("\\") for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width.strip("[]").split(":"))
                bits.extend(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                bits.append(name)
    return bits


def compare_points(netlist, ports):
    """Input pins of registers, clock gates and macros, and output ports, each with the net on it."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in pins.items():
            if not netlist.output(master, pin) and pin.split("[")[0] not in LAYOUT_ONLY_PINS:
                points[(name, pin)] = net
    for port in ports:
        points[("port", port)] = port
    return points


def read_changed(path):
    """Changed points as (cell, pin): a register's data input, or a macro's pin."""
    changed = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 2:
            changed.append((words[1], "D"))
        elif words[0] == "pin" and len(words) == 3:
            changed.append((words[1], words[2]))
        else:
            sys.exit(f"{path}: unread line {line.strip()}")
    return changed


def loads_map(netlist):
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if not netlist.output(master, pin):
                loads.setdefault(net, []).append((name, pin))
    return loads


def reach(netlist, loads, net, points_by_net):
    """Compare points that a net reaches through logic."""
    found = set()
    seen = {net}
    stack = [net]
    while stack:
        top = stack.pop()
        found.update(points_by_net.get(top, ()))
        for name, pin in loads.get(top, ()):
            master, pins = netlist.cells[name]
            if SEQUENTIAL.match(master):
                continue
            for out_pin, out_net in pins.items():
                if netlist.output(master, out_pin) and out_net not in seen:
                    seen.add(out_net)
                    stack.append(out_net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesis netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the frozen layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="changed points, one a line: 'register NAME' or 'pin CELL PIN'")
    parser.add_argument("--new", required=True, help="the registers that the patched netlist adds, one a line")
    parser.add_argument("--whole", help="changed points to patch whole, as the proof of an earlier patch found them wrong")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    frozen = Netlist(args.frozen, library)
    patched = Netlist(args.patched, library)
    layout = Netlist(args.layout, library)

    # POINTS
    changed = read_changed(args.changed)
    whole = set(read_changed(args.whole)) if args.whole else set()
    new_registers = [line.strip() for line in open(args.new) if line.strip()]
    if not changed and not new_registers:
        sys.exit(f"{args.changed} and {args.new} list no change")
    for name in new_registers:
        if name in layout.cells or name not in patched.cells or not SEQUENTIAL.match(patched.cells[name][0]):
            sys.exit(f"new register {name} is not a register of the patched netlist alone")
    layout_points = compare_points(layout, output_ports(args.layout))
    patched_points = compare_points(patched, output_ports(args.patched))
    for point in changed:
        if point[0] in new_registers:
            continue
        if point not in layout_points or point not in patched_points:
            sys.exit(f"changed point {point[0]}/{point[1]} is not a compare point of both the layout and the patched netlist")
        if point[0] not in frozen.cells:
            sys.exit(f"changed point {point[0]} is not in the frozen netlist")
    changed_set = set(changed)
    for point in patched_points:
        if point not in layout_points and point[0] not in new_registers:
            sys.exit(f"the patched netlist's point {point[0]}/{point[1]} has no place in the layout")

    # INNER NETS DRIVEN ANEW
    # Each changed point's layout logic is followed down to nets that also feed other changed points, as long
    # as no unchanged point reads them. Those shared nets are the candidates to drive anew. Where that does
    # not serve, the pins of the point's logic on a register or on a net that other logic needs may move to
    # a new net instead. On drawn patterns the values that the candidates must take for the point to compute
    # what the patched netlist computes are found by trying each combination, and a net of the patched
    # netlist with those values, or their complement, gives each its new function. A second set of patterns
    # checks the result. A point that can't be so solved gets its whole new cone.
    layout_values = layout.simulate(WIDTH, 1)
    patched_values = patched.simulate(WIDTH, 1)
    loads = loads_map(layout)
    points_by_net = {}
    for point, net in layout_points.items():
        points_by_net.setdefault(net, []).append(point)
    reach_memo = {}

    def point_reach(net):
        if net not in reach_memo:
            reach_memo[net] = frozenset(reach(layout, loads, net, points_by_net))
        return reach_memo[net]

    def exclusive(net):
        return point_reach(net) <= changed_set

    def upper_logic(point, by_pin):
        """Cells between a point and its candidates, and the candidates: nets, or ('pins', net, point) for
        the point's pins on a net."""
        cells = []
        candidates = set()
        seen = set()
        stack = [layout_points[point]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = layout.driver.get(net)
            fixed = (source is None or SEQUENTIAL.match(layout.cells[source[0]][0])
                     or layout.cells[source[0]][0].startswith("TIE") or not exclusive(net))
            if fixed:
                if by_pin and net != layout_points[point] and source is not None \
                        and not layout.cells[source[0]][0].startswith("TIE"):
                    candidates.add(("pins", net, point))
                continue
            if net != layout_points[point] and len(point_reach(net)) >= 2:
                # Copies of a net through buffers and inverter pairs are one candidate, driven at their root
                root = layout.core(net)[0]
                if root == net or root not in layout.driver or not exclusive(root):
                    candidates.add(net)
                    continue
                candidates.add(root)
                while net != root:
                    name = layout.driver[net][0]
                    cells.append(name)
                    master, pins = layout.cells[name]
                    net = [n for p, n in pins.items() if not layout.output(master, p)][0]
                continue
            cells.append(source[0])
            master, pins = layout.cells[source[0]]
            stack.extend(n for p, n in pins.items() if not layout.output(master, p))
        return list(dict.fromkeys(cells)), candidates

    def evaluate(cells, values, base):
        """Values of the cells' outputs over given values, in an order in which each input is known. A value
        keyed ('pins', net, ...) takes the place of the net on the cells' pins."""
        values = dict(values)
        by_pin = {key[1]: value for key, value in values.items() if isinstance(key, tuple)}
        produced = {n for cell in cells for p, n in layout.cells[cell][1].items() if layout.output(layout.cells[cell][0], p)}
        pending = list(cells)
        while pending:
            waiting = []
            for name in pending:
                master, pins = layout.cells[name]
                inputs = {p: n for p, n in pins.items() if not layout.output(master, p)}
                if any(n in produced and n not in values for n in inputs.values()):
                    waiting.append(name)
                    continue
                known = {p: by_pin[n] if n in by_pin else values[n] if n in values else base.get(n, 0)
                         for p, n in inputs.items()}
                for pin, net in pins.items():
                    if layout.output(master, pin):
                        values[net] = eval(evaluator(layout.functions[(master, pin)]), {}, known) & MASK
            if len(waiting) == len(pending):
                sys.exit("the upper logic of a changed point has a loop")
            pending = waiting
        return values

    def key_text(key):
        return key if isinstance(key, str) else f"{key[1]} at {key[2][0]}/{key[2][1]}"

    # Each point's combinations of its candidates' values, with the patterns in which each serves
    point_logic = {}
    tables = {}
    for point in changed:
        if point[0] in new_registers or point in whole:
            continue
        target = patched_values[patched_points[point]]
        for by_pin in (False, True):
            cells, candidates = upper_logic(point, by_pin)
            candidates = sorted(candidates, key=str)
            if not candidates or len(candidates) > MAX_CANDIDATES:
                continue
            valid = {}
            for assignment in range(1 << len(candidates)):
                fixed = {key: MASK if assignment >> index & 1 else 0 for index, key in enumerate(candidates)}
                values = evaluate(cells, fixed, layout_values)
                valid[assignment] = ~(values[layout_points[point]] ^ target) & MASK
            if functools.reduce(operator.or_, valid.values()) == MASK:
                point_logic[point] = (cells, candidates)
                tables[point] = (candidates, valid)
                break
    patched_cone_nets = {}

    def patched_cone(net):
        if net not in patched_cone_nets:
            order = []
            seen = {net}
            queue = [net]
            while queue:
                top = queue.pop(0)
                order.append(top)
                source = patched.driver.get(top)
                if source is None or SEQUENTIAL.match(patched.cells[source[0]][0]):
                    continue
                master, pins = patched.cells[source[0]]
                for p, n in sorted(pins.items()):
                    if not patched.output(master, p) and n not in seen:
                        seen.add(n)
                        queue.append(n)
            patched_cone_nets[net] = order
        return patched_cone_nets[net]

    # The candidates take their new functions one at a time, the most constrained first. A candidate keeps
    # its old function where that serves.
    def allowed(point, key, bit):
        candidates, valid = tables[point]
        index = candidates.index(key)
        return functools.reduce(operator.or_, (v for a, v in valid.items() if (a >> index & 1) == bit), 0)

    def narrow(point, key, value):
        candidates, valid = tables[point]
        index = candidates.index(key)
        narrowed = {}
        for assignment, v in valid.items():
            other = assignment ^ (1 << index)
            if assignment >> index & 1:
                narrowed[assignment] = (v & value) | (valid[other] & ~value & MASK)
            else:
                narrowed[assignment] = (v & ~value & MASK) | (valid[other] & value)
        tables[point] = (candidates, narrowed)

    def old_value(key):
        return layout_values[key if isinstance(key, str) else key[1]]

    # The cheapest of the patched nets that serve is taken: the one whose cone needs the fewest new cells,
    # counting the nets that the layout already holds in the same structure as free.
    layout.reset({})
    present = {}
    for net, (name, pin) in layout.driver.items():
        if not SEQUENTIAL.match(layout.cells[name][0]):
            present.setdefault(layout.signature(net), net)

    def new_cell_cost(net):
        cells = set()
        stack = [net]
        while stack and len(cells) < 400:
            top = stack.pop()
            source = patched.driver.get(top)
            if source is None or SEQUENTIAL.match(patched.cells[source[0]][0]) or source[0] in cells:
                continue
            if patched.signature(top) in present:
                continue
            cells.add(source[0])
            master, pins = patched.cells[source[0]]
            stack.extend(n for p, n in pins.items() if not patched.output(master, p))
        return len(cells)

    cuts = {}

    def settle(pending):
        while pending:
            best = None
            for key, points in pending.items():
                live = [point for point in points if point in tables]
                ones = functools.reduce(operator.and_, (allowed(p, key, 1) for p in live), MASK)
                zeros = functools.reduce(operator.and_, (allowed(p, key, 0) for p in live), MASK)
                care = bin(ones ^ zeros).count("1")
                if best is None or (care, str(key)) > (best[0], str(best[1])):
                    best = (care, key, live, ones, zeros)
            care, key, live, ones, zeros = best
            del pending[key]
            if not live:
                continue
            care_mask = ones ^ zeros
            wanted = ones & ~zeros & MASK
            function = None
            if (ones | zeros) != MASK:
                # The points disagree in some patterns: the side with fewer points is patched whole, and the
                # candidate is taken again for the rest.
                conflict = MASK & ~(ones | zeros)
                need_one = [p for p in live if ~allowed(p, key, 0) & conflict]
                need_zero = [p for p in live if ~allowed(p, key, 1) & conflict]
                for point in min(need_one, need_zero, key=len):
                    del tables[point]
                if any(point in tables for point in live):
                    pending[key] = set(point for point in live if point in tables)
                continue
            elif (old_value(key) ^ wanted) & care_mask == 0:
                function = (None, False, old_value(key))
            else:
                search = list(dict.fromkeys(net for point in sorted(live) for net in patched_cone(patched_points[point])))
                matches = []
                for target in search:
                    value = patched_values[target]
                    if (value ^ wanted) & care_mask == 0:
                        matches.append((target, False, value))
                    elif (~value ^ wanted) & care_mask & MASK == 0:
                        matches.append((target, True, ~value & MASK))
                if matches:
                    function = min(matches, key=lambda match: (new_cell_cost(match[0]) + match[1], search.index(match[0])))
            if function is None:
                for point in live:
                    del tables[point]
                continue
            if function[0] is not None:
                cuts[key] = function[:2]
            for point in live:
                narrow(point, key, function[2])

    pending = {}
    for point, (candidates, _) in tables.items():
        for key in candidates:
            pending.setdefault(key, set()).add(point)
    settle(pending)

    # A point that the shared candidates could not serve tries again with its own pins alone, the shared
    # nets now holding the functions chosen for them.
    pending = {}
    for point in changed:
        if point[0] in new_registers or point in tables or point in whole:
            continue
        cells, candidates = upper_logic(point, True)
        free = sorted((key for key in candidates if not isinstance(key, str)), key=str)
        if not free or len(free) > MAX_CANDIDATES:
            continue
        shared = {key: (patched_values[cuts[key][0]] ^ (MASK if cuts[key][1] else 0)) if key in cuts else layout_values[key]
                  for key in candidates if isinstance(key, str)}
        target = patched_values[patched_points[point]]
        valid = {}
        for assignment in range(1 << len(free)):
            fixed = dict(shared)
            fixed.update({key: MASK if assignment >> index & 1 else 0 for index, key in enumerate(free)})
            values = evaluate(cells, fixed, layout_values)
            valid[assignment] = ~(values[layout_points[point]] ^ target) & MASK
        if functools.reduce(operator.or_, valid.values()) != MASK:
            continue
        point_logic[point] = (cells, candidates)
        tables[point] = (free, valid)
        for key in free:
            pending.setdefault(key, set()).add(point)
    settle(pending)

    solved = {point for point, (_, valid) in tables.items() if all(v == MASK for v in valid.values())}

    # CHECK ON OTHER PATTERNS
    # The whole layout is simulated anew with the nets and pins driven anew, and every point must equal the
    # patched netlist. A point that does not is patched whole, and a net cut that upsets an unchanged point is
    # dropped. Points that differ with no change made, such as the scan outputs, which the synthesis netlist
    # ties low, are left out.
    layout_check = layout.simulate(WIDTH, 2)
    patched_check = patched.simulate(WIDTH, 2)
    baseline = {point for point, net in layout_points.items()
                if point in patched_points and point not in changed_set
                and layout_check[net] != patched_check[patched_points[point]]}
    while True:
        def function(target, inverted):
            return ~patched_check[target] & MASK if inverted else patched_check[target]

        net_values = {key: function(*cut) for key, cut in cuts.items() if isinstance(key, str)}
        pin_values = {}
        for key, cut in cuts.items():
            if isinstance(key, tuple) and key[2] in solved:
                for cell in point_logic[key[2]][0]:
                    for pin, net in layout.cells[cell][1].items():
                        if net == key[1] and not layout.output(layout.cells[cell][0], pin):
                            pin_values[(cell, pin)] = function(*cut)
        checked = layout.simulate(WIDTH, 2, net_values, pin_values)
        wrong = set()
        dropped = set()
        for point, net in layout_points.items():
            if point not in patched_points or point in baseline or checked[net] == patched_check[patched_points[point]]:
                continue
            if point in changed_set:
                if point in solved:
                    wrong.add(point)
            else:
                dropped.update(key for key in cuts if isinstance(key, str) and point in point_reach(key))
        if not wrong and not dropped:
            break
        solved -= wrong
        for key in dropped:
            del cuts[key]
            solved -= point_reach(key)
    # Only the cuts that a solved point needs are made.
    needed = {key for point in solved for key in point_logic[point][1]}
    cuts = {key: cut for key, cut in cuts.items() if key in needed}

    direct = [point for point in changed if point[0] not in new_registers and point not in solved]

    # LAYOUT NETS BY STRUCTURE AND BY VALUE
    # A node is kept where the layout holds a net of the same structure, whatever the layout flow's repair
    # made of the logic around it, or one with the same values on both sets of drawn patterns, and that net
    # is found by its driving cell's name. Nets that the nets and pins driven anew reach are left out, since
    # their function changes, and so are nets that are almost constant on the patterns, whose values tell
    # little.
    changed_nets = set()
    stack = [key for key in cuts if isinstance(key, str)]
    for key in cuts:
        if not isinstance(key, str):
            for cell in point_logic[key[2]][0]:
                master, pins = layout.cells[cell]
                if key[1] in pins.values():
                    stack.extend(n for p, n in pins.items() if layout.output(master, p))
    while stack:
        net = stack.pop()
        if net in changed_nets:
            continue
        changed_nets.add(net)
        for name, pin in loads.get(net, ()):
            master, pins = layout.cells[name]
            if not SEQUENTIAL.match(master):
                stack.extend(n for p, n in pins.items() if layout.output(master, p))
    layout.reset({})
    kept = {}
    kept_values = {}
    for net, (name, pin) in sorted(layout.driver.items()):
        if SEQUENTIAL.match(layout.cells[name][0]) or layout.cells[name][0].startswith("TIE") or net in changed_nets:
            continue
        kept.setdefault(layout.signature(net), (name, pin))
        ones = bin(layout_values[net]).count("1")
        if MIN_ACTIVITY <= ones <= WIDTH - MIN_ACTIVITY:
            kept_values.setdefault((layout_values[net], layout_check[net]), (name, pin))

    # The cones of the points that an earlier proof found wrong are matched by structure alone.
    exact = set()
    for point in whole:
        if point in patched_points:
            exact.update(patched_cone(patched_points[point]))

    cut_of = {}

    def handle(net, cut_nets=True):
        """The layout's handle on a patched net that needs no new cell, or None."""
        if cut_nets and net in cut_of:
            return cut_of[net]
        source = patched.driver.get(net)
        if source is None:
            return ("port", net)
        name, pin = source
        if SEQUENTIAL.match(patched.cells[name][0]):
            return None if name in new_registers else ("pin", name, pin)
        key = patched.signature(net)
        if key in kept:
            return ("pin",) + kept[key]
        key = (patched_values[net], patched_check[net])
        if key in kept_values and net not in exact:
            return ("pin",) + kept_values[key]
        return None

    # A net driven anew takes a new cone, or an inverter of one, or its loads move to a net that already
    # computes its function.
    roots = {}
    moves = {}
    inverters = []
    inverted_of = {}
    pin_moves = []
    for key, (target, inverted) in sorted(cuts.items(), key=lambda item: (not isinstance(item[0], str), str(item[0]))):
        if not isinstance(key, str):
            if inverted and target not in inverted_of:
                inverters.append((None, target))
                inverted_of[target] = ("inverter", len(inverters) - 1)
            pin_moves.append((key, target, inverted))
            continue
        if inverted:
            if target in inverted_of:
                moves[key] = inverted_of[target]
            else:
                inverters.append((key, target))
                inverted_of[target] = ("cut", key)
            continue
        place = handle(target, cut_nets=False)
        if target in cut_of:
            moves[key] = cut_of[target]
        elif place is not None:
            moves[key] = place
        else:
            roots[target] = key
            cut_of[target] = ("cut", key)

    # NEW CELLS
    new_cells = {}
    new_nets = {}
    order = []
    for name in new_registers:
        new_cells[name] = name
        for pin, net in patched.cells[name][1].items():
            if patched.output(patched.cells[name][0], pin):
                new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
    stack = [patched_points[point] for point in direct]
    stack += [patched.cells[name][1]["D"] for name in new_registers]
    stack += sorted(roots) + [target for _, target in inverters] + [target for _, target, _ in pin_moves]
    while stack:
        net = stack.pop()
        if net in new_nets:
            continue
        if net not in roots and handle(net) is not None:
            continue
        cell = patched.driver[net][0]
        master, pins = patched.cells[cell]
        new_cells[cell] = f"{args.prefix}{len(order)}"
        order.append(cell)
        for pin, pin_net in pins.items():
            if not patched.output(master, pin):
                stack.append(pin_net)
            elif pin_net not in roots:
                new_nets[pin_net] = f"{args.prefix}net_{len(new_nets)}"

    cut_index = {net: index for index, net in enumerate(sorted(key for key in cuts if isinstance(key, str)))}

    def place_text(place):
        if place[0] == "cut":
            return f"$cut({cut_index[place[1]]})"
        if place[0] == "inverter":
            return tcl_name(f"{args.prefix}inverter_net_{place[1]}")
        if place[0] == "port":
            return f"[dcu_port_net {tcl_name(place[1])}]"
        return f"[dcu_pin_net {tcl_name(place[1])} {place[2]}]"

    def handle_text(net):
        if net in roots:
            return f"$cut({cut_index[roots[net]]})"
        if net in new_nets:
            return tcl_name(new_nets[net])
        return place_text(handle(net))

    # REFERENCE REGISTERS OF THE NEW ONES
    # A new register takes its clock, scan enable and place in a scan chain from a register of its own
    # module that the ungated tree clocks. The new registers of a module spread over its registers.
    def gated(net):
        while True:
            source = layout.driver.get(net)
            if source is None:
                return False
            master, pins = layout.cells[source[0]]
            if master.startswith("ICG"):
                return True
            if not re.match(r"^(BUF|CKINVDC|INV|HB)", master):
                return False
            net = pins.get("A")

    references = {}
    by_module = {}
    for name in new_registers:
        by_module.setdefault(name.rsplit(".", 1)[0] if "." in name else "", []).append(name)
    for module, names in sorted(by_module.items()):
        candidates = sorted(cell for cell, (master, pins) in layout.cells.items()
                            if master.startswith("SDFH") and (cell.rsplit(".", 1)[0] if "." in cell else "") == module
                            and "CLK" in pins and not gated(pins["CLK"]))
        if not candidates:
            sys.exit(f"no register of the ungated tree in module {module} for the new registers")
        for index, name in enumerate(sorted(names)):
            references[name] = candidates[index * len(candidates) // len(names)]

    # TCL
    lines = ["# Generated by eco/cone_patch.py from the patched netlist and the frozen layout; do not edit.",
             "# Sourced by the ECO script, which defines its commands."]
    lines.append(f"# changed points {len(changed)}, new registers {len(new_registers)}, inner nets driven anew "
                 f"{len(cuts)} ({len(moves)} by moving their loads), points patched whole {len(direct)}, new cells {len(order) + len(inverters)}, new nets {len(new_nets)}")
    lines.append("")
    lines.append("# NEW NETS")
    for net in sorted(new_nets.values(), key=lambda n: int(n.rsplit("_", 1)[1])):
        lines.append(f"dcu_net {tcl_name(net)}")
    for index, (net, _) in enumerate(inverters):
        if net is None:
            lines.append(f"dcu_net {tcl_name(f'{args.prefix}inverter_net_{index}')}")
    lines.append("")
    lines.append("# NEW REGISTERS")
    for name in new_registers:
        master, pins = patched.cells[name]
        scan_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        lines.append(f"dcu_register {tcl_name(name)} {scan_master} {tcl_name(references[name])} {tcl_name(new_nets[pins['QN']])}")
    lines.append("")
    lines.append("# NEW CELLS")
    for cell in order:
        lines.append(f"dcu_cell {tcl_name(new_cells[cell])} {patched.cells[cell][0]}")
    for index, _ in enumerate(inverters):
        lines.append(f"dcu_cell {tcl_name(f'{args.prefix}inverter_{index}')} {INVERTER}")
    lines.append("")
    lines.append("# INNER NETS DRIVEN ANEW")
    for net in sorted(key for key in cuts if isinstance(key, str)):
        source = layout.driver[net]
        lines.append(f"set cut({cut_index[net]}) [dcu_cut_net {tcl_name(source[0])} {source[1]}]  ;# {net}")
    lines.append("")
    lines.append("# NEW CONNECTIONS")
    for cell in list(new_registers) + order:
        master, pins = patched.cells[cell]
        for pin, net in sorted(pins.items()):
            if pin in ("CLK", "QN") and cell in new_registers:
                continue
            lines.append(f"dcu_connect {tcl_name(new_cells[cell])} {pin} {handle_text(net)}")
    for index, (net, target) in enumerate(inverters):
        output = f"$cut({cut_index[net]})" if net is not None else tcl_name(f"{args.prefix}inverter_net_{index}")
        lines.append(f"dcu_connect {tcl_name(f'{args.prefix}inverter_{index}')} A {handle_text(target)}")
        lines.append(f"dcu_connect {tcl_name(f'{args.prefix}inverter_{index}')} Y {output}")
    lines.append("")
    lines.append("# PINS MOVED TO A NEW FUNCTION")
    for (_, net, point), target, inverted in pin_moves:
        source = place_text(inverted_of[target]) if inverted else handle_text(target)
        for cell in point_logic[point][0]:
            master, pins = layout.cells[cell]
            for pin, pin_net in sorted(pins.items()):
                if pin_net == net and not layout.output(master, pin):
                    lines.append(f"dcu_reconnect_pin {tcl_name(cell)} {pin} {source}")
    for net, place in sorted(moves.items()):
        lines.append(f"dcu_move_loads $cut({cut_index[net]}) {place_text(place)}")
    lines.append("")
    lines.append("# CHANGED POINTS PATCHED WHOLE")
    for cell, pin in direct:
        if pin == "D":
            lines.append(f"dcu_reconnect_data {tcl_name(cell)} {handle_text(patched_points[(cell, pin)])}")
        else:
            lines.append(f"dcu_reconnect_pin {tcl_name(cell)} {tcl_name(pin)} {handle_text(patched_points[(cell, pin)])}")
    with open(args.tcl, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    with open(args.report, "w") as channel:
        channel.write(f"changed points {len(changed)}\n")
        for cell, pin in changed:
            channel.write(f"  {cell}/{pin}\n")
        channel.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            channel.write(f"  {name} (clock, scan enable and chain place from {references[name]})\n")
        channel.write(f"inner nets driven anew {len(cuts)}\n")
        for key, (target, inverted) in sorted(cuts.items(), key=lambda item: str(item[0])):
            where = f"layout driver {layout.driver[key][0]}" if isinstance(key, str) else f"pins of {key[2][0]}/{key[2][1]}"
            channel.write(f"  {key_text(key)} ({where}, patched net {'!' if inverted else ''}{target})\n")
        channel.write(f"changed points patched whole {len(direct)}\n")
        for cell, pin in direct:
            channel.write(f"  {cell}/{pin}\n")
        channel.write(f"new cells {len(order) + len(inverters)}\n")
        for cell in order:
            channel.write(f"  {new_cells[cell]} {patched.cells[cell][0]} (patched netlist {cell})\n")
    print(f"changed points {len(changed)}, new registers {len(new_registers)}, inner nets driven anew {len(cuts)}, "
          f"points patched whole {len(direct)}, new cells {len(order) + len(inverters)}")


if __name__ == "__main__":
    main()
