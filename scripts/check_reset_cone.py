#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys
from collections import defaultdict, deque

SOURCES = ("core_reset", "apb_reset", "core_reset_apb")
ALIVE_SOURCE = "core_reset_apb"
HOLD = {"test_mode": 0, "scan_en": 0}
SHOWN = 20


class CheckError(Exception):
    pass


# THREE-VALUED LOGIC
class Logic:
    __slots__ = ("value",)

    def __init__(self, value):
        self.value = value

    def __invert__(self):
        return UNKNOWN if self is UNKNOWN else (ZERO if self is ONE else ONE)

    def __and__(self, other):
        if self is ZERO or other is ZERO:
            return ZERO
        return ONE if self is ONE and other is ONE else UNKNOWN

    def __or__(self, other):
        if self is ONE or other is ONE:
            return ONE
        return ZERO if self is ZERO and other is ZERO else UNKNOWN

    def __str__(self):
        return "X" if self.value is None else str(self.value)


ZERO, ONE, UNKNOWN = Logic(0), Logic(1), Logic(None)

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!*&+|()]))")


# The lambda takes its inputs in the order of the names returned with it
def compile_function(text, where):
    python, names, position = [], [], 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f'{where}: cannot read the function "{text}"')
        name, constant, operator = match.groups()
        if name:
            python.append(name)
            if name not in names:
                names.append(name)
        elif constant:
            python.append("ONE" if constant == "1" else "ZERO")
        else:
            python.append({"!": "~", "*": "&", "+": "|"}.get(operator, operator))
        position = match.end()
    try:
        function = eval(f"lambda {', '.join(names)}: {' '.join(python) or 'UNKNOWN'}",
                        {"ONE": ONE, "ZERO": ZERO, "UNKNOWN": UNKNOWN})
    except SyntaxError:
        raise CheckError(f'{where}: cannot read the function "{text}"')
    return names, function


# LIBERTY
GROUP = re.compile(r"\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack, cell, pins = [], None, []
        with opener(path, "rt") as handle:
            for number, line in enumerate(handle, 1):
                if "{" in line:
                    match = GROUP.match(line)
                    if not match or line.count("{") > 1:
                        raise CheckError(f"{path}:{number}: cannot read the group {line.strip()}")
                    kind, argument = match.groups()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells[argument.strip('"')] = {"pins": {}, "functions": {}, "groups": set()}
                    elif cell is not None and len(stack) == 3:
                        cell["groups"].add(kind)
                        pins = [name.strip(' "') for name in argument.split(",")] if kind in ("pin", "bus") else []
                        if kind == "ff":
                            cell["ff"] = {"state": [name.strip(' "') for name in argument.split(",")]}
                    if "}" in line:
                        raise CheckError(f"{path}:{number}: cannot read the group {line.strip()}")
                elif "}" in line:
                    for _ in range(line.count("}")):
                        stack.pop()
                    if len(stack) < 2:
                        cell = None
                elif cell is not None and len(stack) == 2 and "clock_gating_integrated_cell" in line:
                    cell["groups"].add("clock_gating_integrated_cell")
                elif cell is not None and len(stack) == 3 and ":" in line:
                    match = ATTRIBUTE.match(line)
                    if not match:
                        continue
                    name, value = match.groups()
                    if stack[-1] in ("pin", "bus") and name == "direction":
                        cell["pins"].update((pin, value) for pin in pins)
                    elif stack[-1] in ("pin", "bus") and name == "function":
                        cell["functions"].update((pin, value) for pin in pins)
                    elif stack[-1] == "ff" and name in ("next_state", "clear", "preset"):
                        cell["ff"][name] = value
    for name, cell in cells.items():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        groups = cell["groups"]
        if "clock_gating_integrated_cell" in groups:
            cell["kind"] = "clock gate"
        elif groups & {"latch", "statetable"}:
            cell["kind"] = "unsupported sequential cell"
        elif "ff" in groups:
            cell["kind"] = "flop"
        elif "memory" in groups:
            cell["kind"] = "macro"
        elif outputs and all(pin in cell["functions"] for pin in outputs):
            cell["kind"] = "logic"
            cell["compiled"] = {pin: compile_function(cell["functions"][pin], f"{name}/{pin}") for pin in outputs}
        elif not outputs:
            cell["kind"] = "physical"
        else:
            cell["kind"] = "cell without a function"
    return cells


# NETLIST
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD]\w+)|(\d+)|(\S)")


def net_reference(tokens, position):
    net = tokens[position]
    if re.fullmatch(r"\d+'\w+", net):
        if net not in ("1'b0", "1'b1"):
            raise CheckError(f"constant {net} is wider than one bit")
        return net, position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{net}[{tokens[position + 2]}]", position + 4
    return net, position + 1


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    statements, current, modules = [], [], 0
    for match in NETLIST_TOKEN.finditer(text):
        token = next(group for group in match.groups() if group is not None)
        if token == ";":
            statements.append(current)
            current = []
        elif token != "endmodule":
            current.append(token)
    if current:
        raise CheckError(f"{path} ends inside a statement")

    inputs, instances, assigns = set(), [], []
    for tokens in statements:
        keyword = tokens[0]
        if keyword == "module":
            modules += 1
        elif keyword in ("input", "output", "inout", "wire"):
            bits = None
            names = tokens[1:]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            for name in names[::2]:
                if keyword == "input":
                    inputs.update([f"{name}[{bit}]" for bit in bits] if bits else [name])
        elif keyword == "assign":
            target, position = net_reference(tokens, 1)
            if tokens[position] != "=":
                raise CheckError(f"cannot read assign {' '.join(tokens)}")
            driver, position = net_reference(tokens, position + 1)
            if position != len(tokens):
                raise CheckError(f"cannot read assign {' '.join(tokens)}")
            assigns.append((target, driver))
        else:
            instances.append(read_instance(tokens))
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, where a flat netlist has one")
    return inputs, instances, assigns


def read_instance(tokens):
    cell, name = tokens[0], tokens[1]
    connections, position = {}, 3
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise CheckError(f"cannot read the statement {' '.join(tokens[:8])}")
    while position < len(tokens) - 1:
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise CheckError(f"cannot read the connections of {name}")
        pin, position = tokens[position + 1], position + 3
        nets = []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                net, position = net_reference(tokens, position)
                nets.append(net)
                position += tokens[position] == ","
            position += 1
        elif tokens[position] != ")":
            net, position = net_reference(tokens, position)
            nets.append(net)
        if tokens[position] != ")":
            raise CheckError(f"cannot read pin {pin} of {name}")
        position += 1
        position += tokens[position] == ","
        if nets:
            connections[pin] = nets
    return name, cell, connections


def register_name(instance):
    return instance if instance.startswith("$") else instance.split("$", 1)[0]


# DESIGN
class Design:
    def __init__(self, netlist, cells):
        inputs, instances, assigns = netlist
        self.cells = cells
        self.flops = {}
        self.readers = defaultdict(list)
        self.physical = 0
        drivers = {net: "input port" for net in inputs}
        drivers.update({"1'b0": "constant", "1'b1": "constant"})
        gates = []

        def drive(net, instance):
            if net in drivers:
                raise CheckError(f"net {net} has two drivers: {drivers[net]} and {instance}")
            drivers[net] = instance

        for name, cell_name, connections in instances:
            cell = cells.get(cell_name)
            if cell is None:
                if connections:
                    raise CheckError(f"cell {cell_name} of {name} is in no Liberty file")
                self.physical += 1
                continue
            kind = cell["kind"]
            if kind not in ("logic", "flop", "clock gate", "macro", "physical"):
                raise CheckError(f"{name} is a {kind} ({cell_name})")
            for pin, nets in connections.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{name} connects pin {pin}, which {cell_name} does not have")
                for net in nets:
                    if direction == "output":
                        drive(net, name)
                    else:
                        self.readers[net].append((name, pin))
            if kind == "flop":
                self.flops[name] = (cell_name, connections)
            elif kind == "logic":
                for pin, (names, function) in cell["compiled"].items():
                    if pin in connections:
                        inputs_of = [connections.get(item, [None])[0] for item in names]
                        gates.append((name, connections[pin][0], function, inputs_of))
        for target, source in assigns:
            drive(target, f"assign {target}")
            self.readers[source].append((f"assign {target}", "A"))
            gates.append((f"assign {target}", target, lambda value: value, [source]))
        self.undriven = sorted(net for net in self.readers if net not in drivers)
        self.gates = self.order(gates)
        self.gate_outputs = defaultdict(list)
        for name, output, _, _ in self.gates:
            self.gate_outputs[name].append(output)

    @staticmethod
    def order(gates):
        by_output = {gate[1]: index for index, gate in enumerate(gates)}
        users, waiting = defaultdict(list), []
        for index, (_, _, _, inputs) in enumerate(gates):
            sources = {by_output[net] for net in inputs if net in by_output}
            waiting.append(len(sources))
            for source in sources:
                users[source].append(index)
        ready = deque(index for index, count in enumerate(waiting) if count == 0)
        ordered = []
        while ready:
            index = ready.popleft()
            ordered.append(gates[index])
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ordered) != len(gates):
            stuck = sorted({gates[index][0] for index, count in enumerate(waiting) if count})
            raise CheckError(f"combinational loop through {len(stuck)} gates, among them {', '.join(stuck[:5])}")
        return ordered

    def simulate(self, fixed):
        value = {"1'b0": ZERO, "1'b1": ONE}
        value.update(fixed)
        for _, output, function, inputs in self.gates:
            value[output] = function(*[value.get(net, UNKNOWN) for net in inputs])
        return value

    # Output net of a synchronizer's last flop, and its value while the flop is cleared
    def source(self, register, base):
        found = [name for name in self.flops if register_name(name) == register]
        if len(found) != 1:
            raise CheckError(f"source register {register} found {len(found)} times in the netlist")
        cell_name, connections = self.flops[found[0]]
        cell = self.cells[cell_name]
        outputs = [pin for pin in connections if cell["pins"][pin] == "output"]
        if len(outputs) != 1:
            raise CheckError(f"{found[0]} drives {len(outputs)} nets, where one is expected")
        flop = cell["ff"]
        clear_names, clear = compile_function(flop.get("clear", "0"), f"{cell_name} clear")
        preset_names, preset = compile_function(flop.get("preset", "0"), f"{cell_name} preset")
        output_names, output = compile_function(cell["functions"][outputs[0]], f"{cell_name}/{outputs[0]}")

        # The asynchronous pins that no constant holds are tried at 0 and 1. The kit's set/reset flop keeps its
        # state inverted (IQN), so its preset clears Q, and the value is taken from the functions, not the pin names.
        pins = {pin: base.get(connections[pin][0], UNKNOWN) if pin in connections else UNKNOWN
                for pin in clear_names + preset_names}
        free = [pin for pin, value in pins.items() if value is UNKNOWN]
        results = set()
        for trial in itertools.product((ZERO, ONE), repeat=len(free)):
            pins.update(zip(free, trial))
            cleared = clear(*[pins[pin] for pin in clear_names])
            preset_now = preset(*[pins[pin] for pin in preset_names])
            if (cleared is ONE) == (preset_now is ONE):
                continue
            state = {flop["state"][0]: preset_now, flop["state"][1]: ~preset_now}
            results.add(output(*[state[name] for name in output_names]))
        if len(results) != 1 or UNKNOWN in results:
            raise CheckError(f"{found[0]} has no single value under its asynchronous clear")
        return connections[outputs[0]][0], results.pop()

    # A gate that is constant under the case analysis ends the cone
    def cone(self, source_net, base):
        reached, seen, pending = set(), {source_net}, [source_net]
        while pending:
            net = pending.pop()
            for name, pin in self.readers.get(net, []):
                if name in self.flops:
                    if pin == "D":
                        reached.add(name)
                    continue
                for output in self.gate_outputs.get(name, []):
                    if base[output] is UNKNOWN and output not in seen:
                        seen.add(output)
                        pending.append(output)
        return reached


def listed(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    return text + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def rule(passed, text, names=(), verb=""):
    if not passed and names:
        text += f": {len(names)} {verb}: {listed(names)}"
    print(f"{'PASS' if passed else 'MISS'}  {text}")
    rule.misses += not passed


rule.misses = 0


def run(arguments):
    cells = read_liberty(arguments.liberty)
    design = Design(read_netlist(arguments.netlist), cells)
    holds = {port: (ONE if value else ZERO) for port, value in HOLD.items()}
    missing = [port for port in holds if port not in design.readers]
    if missing:
        raise CheckError(f"case analysis ports {', '.join(missing)} drive nothing in the netlist")
    base = design.simulate(holds)
    print(f"netlist {arguments.netlist}: {len(design.flops)} flops, {len(design.gates)} gate outputs, "
          f"{design.physical} physical cells, {len(design.undriven)} undriven nets read")
    print(f"case analysis {' '.join(f'{port}={value}' for port, value in HOLD.items())}")

    # SCAN ENABLE
    shifting = [name for name, (_, connections) in design.flops.items()
                if "SE" in connections and base.get(connections["SE"][0], UNKNOWN) is not ZERO]
    rule(not shifting, "every scan flop has SE at 0 under the case analysis, so D is its only data pin",
         {register_name(name) for name in shifting}, "not at 0")

    # CONES AND CLASSES
    classes = {}
    print(f"{'source':<16} {'net':<24} {'cleared':>7} {'reset':>6} {'data':>6}")
    for source in SOURCES:
        net, cleared = design.source(f"{source}.stage2", base)
        value = design.simulate({**holds, net: cleared})
        reset, data = set(), set()
        for name in design.cone(net, base):
            _, connections = design.flops[name]
            (data if value.get(connections["D"][0], UNKNOWN) is UNKNOWN else reset).add(register_name(name))
        reset -= data
        classes[source] = (reset, data)
        print(f"{source:<16} {net:<24} {str(cleared):>7} {len(reset):>6} {len(data):>6}")

    # RULES
    for source in SOURCES:
        reset, data = classes[source]
        rule(reset or data, f"{source}.stage2 reaches the D pin of {len(reset) + len(data)} registers")
    for source in SOURCES:
        if source != ALIVE_SOURCE:
            data = classes[source][1]
            rule(not data, f"no register takes {source}.stage2 as data", data, "data readers")
    allowed = set(arguments.alive_readers)
    reset, data = classes[ALIVE_SOURCE]
    rule(data <= allowed, f"every register that takes {ALIVE_SOURCE}.stage2 as data is allowed",
         data - allowed, "not allowed")
    rule(allowed <= data, f"each of the {len(allowed)} allowed registers takes {ALIVE_SOURCE}.stage2 as data",
         allowed - data, "not data readers")

    if arguments.lists:
        os.makedirs(arguments.lists, exist_ok=True)
        for source, (reset, data) in classes.items():
            for kind, names in (("reset", reset), ("data", data)):
                with open(os.path.join(arguments.lists, f"{source}_{kind}.txt"), "w") as handle:
                    handle.writelines(f"{name}\n" for name in sorted(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--alive-readers", nargs="*", default=[])
    parser.add_argument("--lists")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (CheckError, OSError) as error:
        print(f"MISS  the check could not run: {error}")
        sys.exit(1)
    sys.exit(1 if rule.misses else 0)


if __name__ == "__main__":
    main()
